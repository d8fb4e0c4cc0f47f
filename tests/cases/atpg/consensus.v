module atpg_consensus (clk,
    scan_en,
    test_mode,
    din,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [2:0] din;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire scan_en_buffered;
 wire select_n;
 wire left_n;
 wire right_n;
 wire result_n;
 wire select;
 wire term_left;
 wire term_right;
 wire term_consensus;
 wire result;
 wire scan_out_gated_0;

 BUFx2_ASAP7_75t_R scan_en_port_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 SDFHx1_ASAP7_75t_R u_select (.CLK(clk),
    .QN(select_n),
    .D(din[0]),
    .SE(scan_en_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R u_left (.CLK(clk),
    .QN(left_n),
    .D(din[1]),
    .SE(scan_en_buffered),
    .SI(select_n));
 SDFHx1_ASAP7_75t_R u_right (.CLK(clk),
    .QN(right_n),
    .D(din[2]),
    .SE(scan_en_buffered),
    .SI(left_n));
 SDFHx1_ASAP7_75t_R u_result (.CLK(clk),
    .QN(result_n),
    .D(result),
    .SE(scan_en_buffered),
    .SI(right_n));
 INVx1_ASAP7_75t_R u_select_inv (.A(select_n),
    .Y(select));
 AND2x2_ASAP7_75t_R u_term_left (.A(select_n),
    .B(left_n),
    .Y(term_left));
 AND2x2_ASAP7_75t_R u_term_right (.A(select),
    .B(right_n),
    .Y(term_right));
 AND2x2_ASAP7_75t_R u_term_consensus (.A(left_n),
    .B(right_n),
    .Y(term_consensus));
 OR3x1_ASAP7_75t_R u_sum (.A(term_left),
    .B(term_right),
    .C(term_consensus),
    .Y(result));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(result_n),
    .B(test_mode),
    .Y(scan_out_gated_0));
 BUFx2_ASAP7_75t_R scan_out_port_buffer_0 (.A(scan_out_gated_0),
    .Y(scan_out[0]));
endmodule
