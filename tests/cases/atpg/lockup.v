module atpg_lockup (clk,
    din,
    reg_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input din;
 input reg_clk;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire scan_en_buffered;
 wire core_first_n;
 wire core_second_n;
 wire lockup_q;
 wire reg_first_n;
 wire reg_second_n;
 wire copied;
 wire mixed;
 wire flipped;
 wire scan_out_gated_0;

 BUFx2_ASAP7_75t_R scan_en_port_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 SDFHx1_ASAP7_75t_R u_core_first (.CLK(clk),
    .QN(core_first_n),
    .D(din),
    .SE(scan_en_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R u_core_second (.CLK(clk),
    .QN(core_second_n),
    .D(copied),
    .SE(scan_en_buffered),
    .SI(core_first_n));
 DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(clk),
    .D(core_second_n),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_R u_reg_first (.CLK(reg_clk),
    .QN(reg_first_n),
    .D(mixed),
    .SE(scan_en_buffered),
    .SI(lockup_q));
 SDFHx1_ASAP7_75t_R u_reg_second (.CLK(reg_clk),
    .QN(reg_second_n),
    .D(flipped),
    .SE(scan_en_buffered),
    .SI(reg_first_n));
 BUFx2_ASAP7_75t_R u_copy (.A(core_first_n),
    .Y(copied));
 XOR2x2_ASAP7_75t_R u_mix (.A(core_first_n),
    .B(core_second_n),
    .Y(mixed));
 INVx1_ASAP7_75t_R u_flip (.A(reg_first_n),
    .Y(flipped));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(reg_second_n),
    .B(test_mode),
    .Y(scan_out_gated_0));
 BUFx2_ASAP7_75t_R scan_out_port_buffer_0 (.A(scan_out_gated_0),
    .Y(scan_out[0]));
endmodule
