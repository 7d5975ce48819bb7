// =============================================================================
// rce_tap_flop.sv          TAP flop cleared by TRST
// =============================================================================

module rce_tap_flop #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic trst_n,
  input  logic d,
  output logic q
);

  logic flop_qn;

  // IEEE 1149.1 needs the TAP reset while TCK may be stopped, so this flop
  // is cleared asynchronously and kept off the scan chains.
  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .CLK    (clk),
    .D      (d),
    .RESETN (RESET_VALUE ? 1'b1 : trst_n),
    .SETN   (RESET_VALUE ? trst_n : 1'b1),
    .QN     (flop_qn)
  );

  assign q = ~flop_qn;

endmodule
