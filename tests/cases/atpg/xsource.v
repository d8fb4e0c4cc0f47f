module atpg_xsource (clk,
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
 wire hold_d;
 wire hold_q;
 wire spare_q;
 wire x_merged;
 wire test_mode_n;
 wire bypass_out;
 wire scan_out_gated_0;

 BUFx2_ASAP7_75t_R scan_en_port_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 SDFHx1_ASAP7_75t_R u_first (.CLK(clk),
    .QN(first_n),
    .D(din[1]),
    .SE(scan_en_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R u_second (.CLK(clk),
    .QN(second_n),
    .D(din[0]),
    .SE(scan_en_buffered),
    .SI(first_n));
 SDFHx1_ASAP7_75t_R u_result (.CLK(clk),
    .QN(result_n),
    .D(bypass_out),
    .SE(scan_en_buffered),
    .SI(second_n));
 AND2x2_ASAP7_75t_R u_hold_d (.A(second_n),
    .B(din[0]),
    .Y(hold_d));
 DFFHQNx1_ASAP7_75t_R u_hold (.CLK(clk),
    .D(hold_d),
    .QN(hold_q));
 SDFHx1_ASAP7_75t_R u_spare (.CLK(clk),
    .QN(spare_q),
    .D(din[1]),
    .SE(scan_en_buffered),
    .SI(first_n));
 AND2x2_ASAP7_75t_R u_x_merge (.A(hold_q),
    .B(spare_q),
    .Y(x_merged));
 INVx1_ASAP7_75t_R u_test_mode_inv (.A(test_mode),
    .Y(test_mode_n));
 AO22x1_ASAP7_75t_R u_bypass (.A1(x_merged),
    .A2(test_mode_n),
    .B1(first_n),
    .B2(test_mode),
    .Y(bypass_out));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(result_n),
    .B(test_mode),
    .Y(scan_out_gated_0));
 BUFx2_ASAP7_75t_R scan_out_port_buffer_0 (.A(scan_out_gated_0),
    .Y(scan_out[0]));
endmodule
