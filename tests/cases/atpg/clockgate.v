module atpg_clockgate (clk,
    scan_en,
    test_mode,
    din,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [1:0] din;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clk_buffered;
 wire clk_gated;
 wire scan_en_buffered;
 wire enable_n;
 wire low_n;
 wire high_n;
 wire last_n;
 wire next_low;
 wire next_high;
 wire next_last;
 wire scan_out_gated_0;

 BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk),
    .Y(clk_buffered));
 BUFx2_ASAP7_75t_R scan_en_port_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 ICGx2_ASAP7_75t_R \clockgate$_1  (.ENA(enable_n),
    .GCLK(clk_gated),
    .SE(scan_en_buffered),
    .CLK(clk_buffered));
 SDFHx1_ASAP7_75t_R u_enable (.CLK(clk_buffered),
    .QN(enable_n),
    .D(din[1]),
    .SE(scan_en_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R u_low (.CLK(clk_gated),
    .QN(low_n),
    .D(next_low),
    .SE(scan_en_buffered),
    .SI(enable_n));
 SDFHx1_ASAP7_75t_R u_high (.CLK(clk_gated),
    .QN(high_n),
    .D(next_high),
    .SE(scan_en_buffered),
    .SI(low_n));
 SDFHx1_ASAP7_75t_R u_last (.CLK(clk_buffered),
    .QN(last_n),
    .D(next_last),
    .SE(scan_en_buffered),
    .SI(high_n));
 NAND2xp33_ASAP7_75t_R u_nand (.A(last_n),
    .B(din[0]),
    .Y(next_low));
 XOR2x2_ASAP7_75t_R u_xor (.A(low_n),
    .B(din[1]),
    .Y(next_high));
 INVx1_ASAP7_75t_R u_inv (.A(high_n),
    .Y(next_last));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(last_n),
    .B(test_mode),
    .Y(scan_out_gated_0));
 BUFx2_ASAP7_75t_R scan_out_port_buffer_0 (.A(scan_out_gated_0),
    .Y(scan_out[0]));
endmodule
