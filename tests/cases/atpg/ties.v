module atpg_ties (clk,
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
 wire first_n;
 wire second_n;
 wire third_n;
 wire passed_n;
 wire merged_n;
 wire tie_low;
 wire tie_high;
 wire mixed;
 wire blocked;
 wire merged;
 wire passed;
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
 SDFHx1_ASAP7_75t_R u_third (.CLK(clk),
    .QN(third_n),
    .D(din[2]),
    .SE(scan_en_buffered),
    .SI(second_n));
 SDFHx1_ASAP7_75t_R u_passed (.CLK(clk),
    .QN(passed_n),
    .D(passed),
    .SE(scan_en_buffered),
    .SI(third_n));
 SDFHx1_ASAP7_75t_R u_merged (.CLK(clk),
    .QN(merged_n),
    .D(merged),
    .SE(scan_en_buffered),
    .SI(passed_n));
 TIELOx1_ASAP7_75t_R u_tie_low (.L(tie_low));
 TIEHIx1_ASAP7_75t_R u_tie_high (.H(tie_high));
 XOR2x2_ASAP7_75t_R u_mix (.A(first_n),
    .B(second_n),
    .Y(mixed));
 AND2x2_ASAP7_75t_R u_blocked (.A(tie_low),
    .B(mixed),
    .Y(blocked));
 OR2x2_ASAP7_75t_R u_merge (.A(blocked),
    .B(third_n),
    .Y(merged));
 AND2x2_ASAP7_75t_R u_pass (.A(tie_high),
    .B(first_n),
    .Y(passed));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(merged_n),
    .B(test_mode),
    .Y(scan_out_gated_0));
 BUFx2_ASAP7_75t_R scan_out_port_buffer_0 (.A(scan_out_gated_0),
    .Y(scan_out[0]));
endmodule
