module atpg_scanports (clk,
    din,
    dout,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input din;
 output dout;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_en_root;
 wire scan_en_0;
 wire scan_en_1;
 wire test_mode_buffered;
 wire chain0_n0;
 wire chain0_n1;
 wire chain0_n2;
 wire chain1_n0;
 wire chain1_n1;
 wire next_chain0_1;
 wire next_chain1_0;
 wire next_chain1_1;
 wire scan_out_gated_0;
 wire scan_out_gated_1;

 BUFx2_ASAP7_75t_SL scan_en_port_buffer (.A(scan_en),
    .Y(scan_en_root));
 BUFx2_ASAP7_75t_R scan_en_buffer_0 (.A(scan_en_root),
    .Y(scan_en_0));
 BUFx2_ASAP7_75t_L scan_en_buffer_1 (.A(scan_en_root),
    .Y(scan_en_1));
 BUFx2_ASAP7_75t_R test_mode_buffer (.A(test_mode),
    .Y(test_mode_buffered));
 SDFHx1_ASAP7_75t_R \chain0_bit[0]$_DFF_P_  (.CLK(clk),
    .QN(chain0_n0),
    .D(din),
    .SE(scan_en_0),
    .SI(scan_in[0]));
 SDFHx2_ASAP7_75t_R \chain0_bit[1]$_DFF_P_  (.CLK(clk),
    .QN(chain0_n1),
    .D(next_chain0_1),
    .SE(scan_en_0),
    .SI(chain0_n0));
 SDFHx1_ASAP7_75t_L \chain0_bit[2]$_DFF_P_  (.CLK(clk),
    .QN(chain0_n2),
    .D(dout),
    .SE(scan_en_0),
    .SI(chain0_n1));
 SDFHx1_ASAP7_75t_R \chain1_bit[0]$_DFF_P_  (.CLK(clk),
    .QN(chain1_n0),
    .D(next_chain1_0),
    .SE(scan_en_1),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_SL \chain1_bit[1]$_DFF_P_  (.CLK(clk),
    .QN(chain1_n1),
    .D(next_chain1_1),
    .SE(scan_en_1),
    .SI(chain1_n0));
 NAND2xp33_ASAP7_75t_L u_nand (.A(chain0_n0),
    .B(chain1_n0),
    .Y(next_chain0_1));
 NOR2xp33_ASAP7_75t_R u_nor (.A(chain0_n1),
    .B(din),
    .Y(next_chain1_0));
 INVx1_ASAP7_75t_R u_inv (.A(chain0_n2),
    .Y(next_chain1_1));
 AND2x2_ASAP7_75t_R u_out (.A(chain1_n1),
    .B(chain0_n0),
    .Y(dout));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(chain0_n2),
    .B(test_mode_buffered),
    .Y(scan_out_gated_0));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(chain1_n1),
    .B(test_mode_buffered),
    .Y(scan_out_gated_1));
 BUFx2_ASAP7_75t_R scan_out_port_buffer_0 (.A(scan_out_gated_0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_out_port_buffer_1 (.A(scan_out_gated_1),
    .Y(scan_out[1]));
endmodule
