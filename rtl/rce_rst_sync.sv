// =============================================================================
// rce_rst_sync.sv          Reset synchronizer with test bypass
// =============================================================================

module rce_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  // Both edges of the reset are synchronous, because no ASAP7 scan flop has
  // an asynchronous reset. The specified minimum reset length covers the
  // two-cycle delay at assertion.
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n_in};
  end

  // In test mode the pin drives the domain reset, so scan controls it
  assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule
