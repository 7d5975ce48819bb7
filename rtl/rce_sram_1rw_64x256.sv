// =============================================================================
// rce_sram_1rw_64x256.sv   64x256 single-port macro with BIST and test point
// =============================================================================

module rce_sram_1rw_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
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
  logic [255:0] macro_read_data;
  logic         test_capture;
  logic         test_clk;
  logic [7:0]   test_fold;
  logic [255:0] test_point;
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
    .rd_out  (macro_read_data)
  );

  // Test point
  // While test_mode is 1 the register takes the macro inputs of every
  // function write and stands in for the read data, so that scan capture
  // observes the logic in front of the macro and controls the logic behind
  // it. The write data come from the register clock domain and are held
  // only while a push is possible, so the register captures only with a
  // write. Address and enables fold into bits 14:7, the line address bits
  // of a descriptor's base.
  assign test_capture = test_mode & enable & write_enable;

  rce_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (test_capture),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  assign test_fold = {macro_write_enable, macro_enable, macro_address};

  always_ff @(posedge test_clk) begin
    test_point <= {macro_write_data[255:15], macro_write_data[14:7] ^ test_fold, macro_write_data[6:0]};
  end

  assign read_data = test_mode ? test_point : macro_read_data;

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
