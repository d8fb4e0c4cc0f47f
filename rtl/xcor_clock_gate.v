// Integrated clock gate
module xcor_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_enable,
    output wire gated_clk
);

    // Use the x4 cell, because the macro clock pin is 25 fF and an x1 gate
    // would give it about 400 ps of slew at the slow corner.
    ICGx4_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_enable),
        .GCLK (gated_clk)
    );

endmodule
