// =============================================================================
// rce_rst_sync.sv          Reset synchronizer with test bypass
// =============================================================================

module rce_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_early,
  output logic rst_n_out
);

  logic [2:0] stages;

  // Both edges of the reset are synchronous, because no ASAP7 scan flop has
  // an asynchronous reset. The specified minimum reset length covers the
  // delay at assertion.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n_in};
  end

  // The early copy leads the domain reset by one cycle, so that port
  // handshake flops are already clear in the first cycle of the reset
  // without a gate between the flop and the pin.
  assign rst_n_early = test_mode ? rst_n_in : stages[1];
  assign rst_n_out   = test_mode ? rst_n_in : stages[2];

endmodule
