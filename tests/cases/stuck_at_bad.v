// =============================================================================
// stuck_at_bad.v           Scan case with logic that capture cannot test
// =============================================================================

// Flop r1 takes its D through an AND with the inverse of test_mode, so in
// capture its D is held low. The address logic reaches only the macro, whose
// inputs no capture observes. Both cones are untestable in capture and keep
// the test coverage far under 95 %.

module stuck_at_case (clk_core, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
  input clk_core;
  input scan_en;
  input test_mode;
  input scan_in;
  output scan_out;
  input [7:0] data_in;
  output data_out;
  wire q0;
  wire q1;
  wire q2;
  wire product;
  wire mix;
  wire not_test;
  wire masked;
  wire [5:0] address;
  wire enable;

  // Observed capture
  AND2x2_ASAP7_75t_L u_and (.A(data_in[0]), .B(data_in[1]), .Y(product));
  SDFHx1_ASAP7_75t_L r0 (.CLK(clk_core), .D(product), .SE(scan_en), .SI(scan_in), .QN(q0));

  // Capture held low by test_mode
  XOR2x2_ASAP7_75t_L u_mix (.A(data_in[2]), .B(data_in[3]), .Y(mix));
  INVx1_ASAP7_75t_L u_not_test (.A(test_mode), .Y(not_test));
  AND2x2_ASAP7_75t_L u_mask (.A(mix), .B(not_test), .Y(masked));
  SDFHx1_ASAP7_75t_L r1 (.CLK(clk_core), .D(masked), .SE(scan_en), .SI(q0), .QN(q1));

  SDFHx1_ASAP7_75t_L r2 (.CLK(clk_core), .D(q0), .SE(scan_en), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_L u_scan_out (.A(q2), .Y(scan_out));
  NOR2x1_ASAP7_75t_L u_out (.A(q0), .B(q2), .Y(data_out));

  // Address and enable seen only by the macro
  XOR2x2_ASAP7_75t_L u_address0 (.A(data_in[4]), .B(data_in[5]), .Y(address[0]));
  XNOR2x2_ASAP7_75t_L u_address1 (.A(data_in[6]), .B(data_in[7]), .Y(address[1]));
  AND2x2_ASAP7_75t_L u_address2 (.A(data_in[4]), .B(data_in[6]), .Y(address[2]));
  OR2x2_ASAP7_75t_L u_address3 (.A(data_in[5]), .B(data_in[7]), .Y(address[3]));
  NAND2x1_ASAP7_75t_L u_address4 (.A(data_in[4]), .B(data_in[7]), .Y(address[4]));
  NOR2x1_ASAP7_75t_L u_address5 (.A(data_in[5]), .B(data_in[6]), .Y(address[5]));
  AO21x1_ASAP7_75t_L u_enable (.A1(data_in[0]), .A2(data_in[7]), .B(data_in[3]), .Y(enable));
  fakeram7_64x256 u_macro (.clk(clk_core), .ce_in(enable), .we_in(enable),
    .addr_in({address[5], address[4], address[3], address[2], address[1], address[0]}));
endmodule
