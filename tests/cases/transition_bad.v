// =============================================================================
// transition_bad.v         Scan case with logic that launch on capture misses
// =============================================================================

// Only the pair a0 and a1 launches and captures in clk_core. The AND into
// r0 is seen only by a clk_reg flop, and the XOR into b1 reads that flop
// and an input, which both hold across the two pulses. Flop g0 sits behind
// a clock gate whose enable test_mode holds low, so its D cone is never
// captured and its output never changes. The test coverage stays far under
// the stuck-at coverage of the same netlist.

module transition_case (clk_core, clk_reg, scan_en, test_mode, scan_in, scan_out, data_in);
  input clk_core;
  input clk_reg;
  input scan_en;
  input test_mode;
  input scan_in;
  output scan_out;
  input [1:0] data_in;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire q5;
  wire flipped;
  wire product;
  wire mix;
  wire not_test;
  wire gated_clk;
  wire gated_d;
  wire merged;

  // Launch and capture in clk_core
  SDFHx1_ASAP7_75t_L a0 (.CLK(clk_core), .D(q1), .SE(scan_en), .SI(scan_in), .QN(q0));
  INVx1_ASAP7_75t_L u_flip (.A(q0), .Y(flipped));
  SDFHx1_ASAP7_75t_L a1 (.CLK(clk_core), .D(flipped), .SE(scan_en), .SI(q0), .QN(q1));

  // Seen only by clk_reg, launched only from clk_reg and an input
  AND2x2_ASAP7_75t_L u_product (.A(q0), .B(q1), .Y(product));
  SDFHx1_ASAP7_75t_L r0 (.CLK(clk_reg), .D(product), .SE(scan_en), .SI(q1), .QN(q2));
  XOR2x2_ASAP7_75t_L u_mix (.A(q2), .B(data_in[0]), .Y(mix));
  SDFHx1_ASAP7_75t_L b1 (.CLK(clk_core), .D(mix), .SE(scan_en), .SI(q2), .QN(q3));

  // Behind a clock gate held off by test_mode
  INVx1_ASAP7_75t_L u_not_test (.A(test_mode), .Y(not_test));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_core), .ENA(not_test), .SE(scan_en), .GCLK(gated_clk));
  NAND2x1_ASAP7_75t_L u_gated_d (.A(q0), .B(data_in[1]), .Y(gated_d));
  SDFHx1_ASAP7_75t_L g0 (.CLK(gated_clk), .D(gated_d), .SE(scan_en), .SI(q3), .QN(q4));
  OR2x2_ASAP7_75t_L u_merge (.A(q4), .B(q1), .Y(merged));
  SDFHx1_ASAP7_75t_L c0 (.CLK(clk_core), .D(merged), .SE(scan_en), .SI(q4), .QN(q5));
  BUFx2_ASAP7_75t_L u_scan_out (.A(q5), .Y(scan_out));
endmodule
