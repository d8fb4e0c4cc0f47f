module atpg_cone (clk,
    dout,
    scan_en,
    test_mode,
    din,
    scan_in,
    scan_out);
 input clk;
 output dout;
 input scan_en;
 input test_mode;
 input [1:0] din;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire scan_en_buffered;
 wire state_a_n;
 wire state_b_n;
 wire state_c_n;
 wire state_d_n;
 wire cone_nand;
 wire cone_xor;
 wire cone_ao;

 BUFx2_ASAP7_75t_R scan_en_port_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 SDFHx1_ASAP7_75t_R \state_a$_DFF_P_  (.CLK(clk),
    .QN(state_a_n),
    .D(din[1]),
    .SE(scan_en_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \state_b$_DFF_P_  (.CLK(clk),
    .QN(state_b_n),
    .D(cone_xor),
    .SE(scan_en_buffered),
    .SI(state_a_n));
 SDFHx1_ASAP7_75t_R \state_c$_DFF_P_  (.CLK(clk),
    .QN(state_c_n),
    .D(cone_ao),
    .SE(scan_en_buffered),
    .SI(state_b_n));
 SDFHx1_ASAP7_75t_R \state_d$_DFF_P_  (.CLK(clk),
    .QN(state_d_n),
    .D(dout),
    .SE(scan_en_buffered),
    .SI(state_c_n));
 NAND2xp33_ASAP7_75t_R u_nand (.A(state_a_n),
    .B(state_b_n),
    .Y(cone_nand));
 XOR2x2_ASAP7_75t_R u_xor (.A(cone_nand),
    .B(state_c_n),
    .Y(cone_xor));
 AO21x1_ASAP7_75t_R u_ao (.A1(cone_xor),
    .A2(din[0]),
    .B(state_d_n),
    .Y(cone_ao));
 INVx1_ASAP7_75t_R u_inv (.A(cone_ao),
    .Y(dout));
 BUFx2_ASAP7_75t_R scan_out_port_buffer_0 (.A(state_d_n),
    .Y(scan_out[0]));
endmodule
