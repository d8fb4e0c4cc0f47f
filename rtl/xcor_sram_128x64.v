// 128x64 register file wrapper
module xcor_sram_128x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data
);

    wire read_clock;
    wire write_clock;

    // Gate each port clock by its access
    xcor_clock_gate u_rclk_gate (
        .clk         (clk),
        .enable      (read_enable),
        .scan_enable (scan_en),
        .gated_clk   (read_clock)
    );

    xcor_clock_gate u_wclk_gate (
        .clk         (clk),
        .enable      (write_enable),
        .scan_enable (scan_en),
        .gated_clk   (write_clock)
    );

    // Macro
    fakeregfile_128x64 u_macro (
        .rclk      (read_clock),
        .wclk      (write_clock),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
