module atpg_unused (clk,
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

 wire scan_en_buffered;
 wire first_n;
 wire second_n;
 wire result_n;
 wire result;
 wire dead_inverted;
 wire dead_out;
 wire spare_g00_low;
 wire scan_out_gated_0;

 BUFx2_ASAP7_75t_R scan_en_port_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 SDFHx1_ASAP7_75t_R u_first (.CLK(clk),
    .QN(first_n),
    .D(din[0]),
    .SE(scan_en_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R u_second (.CLK(clk),
    .QN(second_n),
    .D(din[1]),
    .SE(scan_en_buffered),
    .SI(first_n));
 SDFHx1_ASAP7_75t_R u_result (.CLK(clk),
    .QN(result_n),
    .D(result),
    .SE(scan_en_buffered),
    .SI(second_n));
 NOR2xp33_ASAP7_75t_R u_nor (.A(first_n),
    .B(second_n),
    .Y(result));
 INVx1_ASAP7_75t_R u_dead_inv (.A(first_n),
    .Y(dead_inverted));
 NAND2xp33_ASAP7_75t_R u_dead_nand (.A(dead_inverted),
    .B(second_n),
    .Y(dead_out));
 TIELOx1_ASAP7_75t_R spare_g00_tielo (.L(spare_g00_low));
 SDFHx1_ASAP7_75t_R spare_g00_flop0 (.CLK(clk),
    .D(spare_g00_low),
    .SE(spare_g00_low),
    .SI(spare_g00_low));
 INVx1_ASAP7_75t_R spare_g00_inv0 (.A(spare_g00_low));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(result_n),
    .B(test_mode),
    .Y(scan_out_gated_0));
 BUFx2_ASAP7_75t_R scan_out_port_buffer_0 (.A(scan_out_gated_0),
    .Y(scan_out[0]));
endmodule
