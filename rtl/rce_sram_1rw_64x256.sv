// =============================================================================
// rce_sram_1rw_64x256.sv   64x256 single-port macro with BIST access
// =============================================================================

module rce_sram_1rw_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  input  logic         bist_mode,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         macro_enable;
  logic         macro_write_enable;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  logic         compare_enable;
  logic         compare_expect;
  logic         mismatch;

  // BIST input mux
  assign macro_enable       = bist_mode ? (bist_read | bist_write) : enable;
  assign macro_write_enable = bist_mode ? bist_write : write_enable;
  assign macro_address      = bist_mode ? bist_address : address;
  assign macro_write_data   = bist_mode ? {256{bist_data}} : write_data;

  // Macro
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

  // Comparator
  always_ff @(posedge clk) begin
    compare_enable <= bist_mode & bist_read;
    compare_expect <= bist_expect;
  end

  assign mismatch = compare_enable & (|(read_data ^ {256{compare_expect}}));

  // Sticky fail flag
  always_ff @(posedge clk) begin
    bist_fail <= ~bist_clear & (bist_fail | mismatch);
  end

endmodule
