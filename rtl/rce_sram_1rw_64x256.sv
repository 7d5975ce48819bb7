// =============================================================================
// rce_sram_1rw_64x256.sv   64x256 single-port macro with BIST access
// =============================================================================

module rce_sram_1rw_64x256 (
  input  logic         clk,
  input  logic         scan_en,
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

  logic         local_mode;
  logic         local_read;
  logic         local_write;
  logic [5:0]   local_address;
  logic         local_data;
  logic         local_expect;
  logic         local_clear;
  logic         macro_enable;
  logic         macro_write_enable;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;
  logic         compare_enable;
  logic         compare_expect;
  logic         mismatch;

  // BIST controls
  // Registered beside the macro, so that the select does not cross the strip
  // to the 256 data muxes in one cycle. The sequence reaches the macro one
  // cycle later.
  always_ff @(posedge clk) begin
    local_mode    <= bist_mode;
    local_read    <= bist_read;
    local_write   <= bist_write;
    local_address <= bist_address;
    local_data    <= bist_data;
    local_expect  <= bist_expect;
    local_clear   <= bist_clear;
  end

  // BIST input mux
  // The enable is held low during scan shift, so the macro is idle while the
  // chains shift and its address, data and write-enable pins are left untimed
  // in shift mode.
  assign macro_enable       = ~scan_en & (local_mode ? (local_read | local_write) : enable);
  assign macro_write_enable = local_mode ? local_write : write_enable;
  assign macro_address      = local_mode ? local_address : address;
  assign macro_write_data   = local_mode ? {256{local_data}} : write_data;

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
    compare_enable <= local_mode & local_read;
    compare_expect <= local_expect;
  end

  assign mismatch = compare_enable & (|(read_data ^ {256{compare_expect}}));

  // Sticky fail flag
  always_ff @(posedge clk) begin
    bist_fail <= ~local_clear & (bist_fail | mismatch);
  end

endmodule
