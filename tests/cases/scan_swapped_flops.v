// Eight scan chains of three flops, with scan inputs swapped between the second flop of chain 2 and the third of chain 5.
module dtlb (clk, rst_n, reg_clk, reg_rst_n, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input reg_clk;
  input reg_rst_n;
  input scan_en;
  input scan_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire zero;
  wire [2:0] q0, q1, q2, q3, q4, q5, q6, q7;

  TIELOx1_ASAP7_75t_L tie (.L(zero));

  // chain 0
  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(q0[0]));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q0[0]), .QN(q0[1]));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q0[1]), .QN(q0[2]));
  BUFx2_ASAP7_75t_L chain0_out (.A(q0[2]), .Y(scan_out[0]));

  // chain 1
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(q1[0]));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q1[0]), .QN(q1[1]));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q1[1]), .QN(q1[2]));
  BUFx2_ASAP7_75t_L chain1_out (.A(q1[2]), .Y(scan_out[1]));

  // chain 2
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(q2[0]));
  SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q5[1]), .QN(q2[1]));
  SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q2[1]), .QN(q2[2]));
  BUFx2_ASAP7_75t_L chain2_out (.A(q2[2]), .Y(scan_out[2]));

  // chain 3
  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(q3[0]));
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q3[0]), .QN(q3[1]));
  SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q3[1]), .QN(q3[2]));
  BUFx2_ASAP7_75t_L chain3_out (.A(q3[2]), .Y(scan_out[3]));

  // chain 4
  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(q4[0]));
  SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q4[0]), .QN(q4[1]));
  SDFHx1_ASAP7_75t_L chain4_flop2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q4[1]), .QN(q4[2]));
  BUFx2_ASAP7_75t_L chain4_out (.A(q4[2]), .Y(scan_out[4]));

  // chain 5
  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(q5[0]));
  SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q5[0]), .QN(q5[1]));
  SDFHx1_ASAP7_75t_L chain5_flop2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q2[0]), .QN(q5[2]));
  BUFx2_ASAP7_75t_L chain5_out (.A(q5[2]), .Y(scan_out[5]));

  // chain 6
  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(q6[0]));
  SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q6[0]), .QN(q6[1]));
  SDFHx1_ASAP7_75t_L chain6_flop2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(q6[1]), .QN(q6[2]));
  BUFx2_ASAP7_75t_L chain6_out (.A(q6[2]), .Y(scan_out[6]));

  // chain 7
  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(reg_clk), .D(zero), .SE(scan_en), .SI(scan_in[7]), .QN(q7[0]));
  SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(reg_clk), .D(zero), .SE(scan_en), .SI(q7[0]), .QN(q7[1]));
  SDFHx1_ASAP7_75t_L chain7_flop2 (.CLK(reg_clk), .D(zero), .SE(scan_en), .SI(q7[1]), .QN(q7[2]));
  BUFx2_ASAP7_75t_L chain7_out (.A(q7[2]), .Y(scan_out[7]));
endmodule
