// =============================================================================
// scan_shift_break.v       Scan chains with a break in chain 5
// =============================================================================

// The chains of the small scan case, except that the scan input of the
// fourth flop of chain 5 is tied low, so no pattern reaches scan_out[5].

module scan_case (clk_core, rst_core, test_mode, scan_en, scan_in, scan_out, data_in);
  input clk_core;
  input rst_core;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input [7:0] data_in;
  wire low;
  wire gated_clk;
  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q2;
  wire chain1_q0;
  wire chain1_q1;
  wire chain1_q2;
  wire chain1_q3;
  wire chain2_q0;
  wire chain2_q1;
  wire chain2_q2;
  wire chain2_q3;
  wire chain2_q4;
  wire chain3_q0;
  wire chain3_q1;
  wire chain3_inv;
  wire chain3_q2;
  wire chain3_q3;
  wire chain3_q4;
  wire chain3_q5;
  wire chain4_q0;
  wire chain4_q1;
  wire chain4_q2;
  wire chain4_q3;
  wire chain4_q4;
  wire chain4_q5;
  wire chain4_q6;
  wire chain5_q0;
  wire chain5_q1;
  wire chain5_q2;
  wire chain5_q3;
  wire chain5_q4;
  wire chain5_q5;
  wire chain5_q6;
  wire chain5_q7;
  wire chain6_q0;
  wire chain6_q1;
  wire chain6_q2;
  wire chain6_q3;
  wire chain6_q4;
  wire chain6_q5;
  wire chain6_q6;
  wire chain6_q7;
  wire chain6_q8;
  wire chain7_q0;
  wire chain7_q1;
  wire chain7_q2;
  wire chain7_q3;
  wire chain7_q4;
  wire chain7_mid;
  wire chain7_q5;
  wire chain7_q6;
  wire chain7_q7;
  wire chain7_q8;
  wire chain7_q9;

  TIELOx1_ASAP7_75t_L u_low (.L(low));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L \chain0_reg[0]  (.CLK(clk_core), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_L \chain0_reg[1]  (.CLK(clk_core), .D(data_in[0]), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_L \chain0_reg[2]  (.CLK(clk_core), .D(data_in[0]), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  DLLx1_ASAP7_75t_L u_chain0_lockup (.CLK(clk_core), .D(chain0_q2), .Q(scan_out[0]));

  SDFHx1_ASAP7_75t_L \chain1_reg[0]  (.CLK(clk_core), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_L \chain1_reg[1]  (.CLK(clk_core), .D(data_in[1]), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_L \chain1_reg[2]  (.CLK(clk_core), .D(data_in[1]), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  SDFHx1_ASAP7_75t_L \chain1_reg[3]  (.CLK(clk_core), .D(data_in[1]), .SE(scan_en), .SI(chain1_q2), .QN(chain1_q3));
  BUFx2_ASAP7_75t_L u_chain1_out (.A(chain1_q3), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_L \chain2_reg[0]  (.CLK(clk_core), .D(data_in[2]), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_L \chain2_reg[1]  (.CLK(clk_core), .D(data_in[2]), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  SDFHx1_ASAP7_75t_L \chain2_reg[2]  (.CLK(clk_core), .D(data_in[2]), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  SDFHx1_ASAP7_75t_L \chain2_reg[3]  (.CLK(clk_core), .D(data_in[2]), .SE(scan_en), .SI(chain2_q2), .QN(chain2_q3));
  SDFHx1_ASAP7_75t_L \chain2_reg[4]  (.CLK(clk_core), .D(data_in[2]), .SE(scan_en), .SI(chain2_q3), .QN(chain2_q4));
  BUFx2_ASAP7_75t_L u_chain2_out (.A(chain2_q4), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_L \chain3_reg[0]  (.CLK(clk_core), .D(data_in[3]), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_L \chain3_reg[1]  (.CLK(clk_core), .D(data_in[3]), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  INVx1_ASAP7_75t_L u_chain3_inv (.A(chain3_q1), .Y(chain3_inv));
  SDFHx1_ASAP7_75t_L \chain3_reg[2]  (.CLK(clk_core), .D(data_in[3]), .SE(scan_en), .SI(chain3_inv), .QN(chain3_q2));
  SDFHx1_ASAP7_75t_L \chain3_reg[3]  (.CLK(clk_core), .D(data_in[3]), .SE(scan_en), .SI(chain3_q2), .QN(chain3_q3));
  SDFHx1_ASAP7_75t_L \chain3_reg[4]  (.CLK(clk_core), .D(data_in[3]), .SE(scan_en), .SI(chain3_q3), .QN(chain3_q4));
  SDFHx1_ASAP7_75t_L \chain3_reg[5]  (.CLK(clk_core), .D(data_in[3]), .SE(scan_en), .SI(chain3_q4), .QN(chain3_q5));
  BUFx2_ASAP7_75t_L u_chain3_out (.A(chain3_q5), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_L \chain4_reg[0]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_L \chain4_reg[1]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  SDFHx1_ASAP7_75t_L \chain4_reg[2]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  SDFHx1_ASAP7_75t_L \chain4_reg[3]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(chain4_q2), .QN(chain4_q3));
  SDFHx1_ASAP7_75t_L \chain4_reg[4]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(chain4_q3), .QN(chain4_q4));
  SDFHx1_ASAP7_75t_L \chain4_reg[5]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(chain4_q4), .QN(chain4_q5));
  SDFHx1_ASAP7_75t_L \chain4_reg[6]  (.CLK(clk_core), .D(data_in[4]), .SE(scan_en), .SI(chain4_q5), .QN(chain4_q6));
  DLLx1_ASAP7_75t_L u_chain4_lockup (.CLK(clk_core), .D(chain4_q6), .Q(scan_out[4]));

  SDFHx1_ASAP7_75t_L \chain5_reg[0]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_L \chain5_reg[1]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  SDFHx1_ASAP7_75t_L \chain5_reg[2]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  SDFHx1_ASAP7_75t_L \chain5_reg[3]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(low), .QN(chain5_q3));
  SDFHx1_ASAP7_75t_L \chain5_reg[4]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(chain5_q3), .QN(chain5_q4));
  SDFHx1_ASAP7_75t_L \chain5_reg[5]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(chain5_q4), .QN(chain5_q5));
  SDFHx1_ASAP7_75t_L \chain5_reg[6]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(chain5_q5), .QN(chain5_q6));
  SDFHx1_ASAP7_75t_L \chain5_reg[7]  (.CLK(clk_core), .D(data_in[5]), .SE(scan_en), .SI(chain5_q6), .QN(chain5_q7));
  BUFx2_ASAP7_75t_L u_chain5_out (.A(chain5_q7), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_L \chain6_reg[0]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_L \chain6_reg[1]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  SDFHx1_ASAP7_75t_L \chain6_reg[2]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  SDFHx1_ASAP7_75t_L \chain6_reg[3]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q2), .QN(chain6_q3));
  SDFHx1_ASAP7_75t_L \chain6_reg[4]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q3), .QN(chain6_q4));
  SDFHx1_ASAP7_75t_L \chain6_reg[5]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q4), .QN(chain6_q5));
  SDFHx1_ASAP7_75t_L \chain6_reg[6]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q5), .QN(chain6_q6));
  SDFHx1_ASAP7_75t_L \chain6_reg[7]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q6), .QN(chain6_q7));
  SDFHx1_ASAP7_75t_L \chain6_reg[8]  (.CLK(gated_clk), .D(data_in[6]), .SE(scan_en), .SI(chain6_q7), .QN(chain6_q8));
  BUFx2_ASAP7_75t_L u_chain6_out (.A(chain6_q8), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_L \chain7_reg[0]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_L \chain7_reg[1]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  SDFHx1_ASAP7_75t_L \chain7_reg[2]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  SDFHx1_ASAP7_75t_L \chain7_reg[3]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q2), .QN(chain7_q3));
  SDFHx1_ASAP7_75t_L \chain7_reg[4]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q3), .QN(chain7_q4));
  DLLx1_ASAP7_75t_L u_chain7_lockup (.CLK(clk_core), .D(chain7_q4), .Q(chain7_mid));
  SDFHx1_ASAP7_75t_L \chain7_reg[5]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_mid), .QN(chain7_q5));
  SDFHx1_ASAP7_75t_L \chain7_reg[6]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q5), .QN(chain7_q6));
  SDFHx1_ASAP7_75t_L \chain7_reg[7]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q6), .QN(chain7_q7));
  SDFHx1_ASAP7_75t_L \chain7_reg[8]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q7), .QN(chain7_q8));
  SDFHx1_ASAP7_75t_L \chain7_reg[9]  (.CLK(clk_core), .D(data_in[7]), .SE(scan_en), .SI(chain7_q8), .QN(chain7_q9));
  BUFx2_ASAP7_75t_L u_chain7_out (.A(chain7_q9), .Y(scan_out[7]));

endmodule
