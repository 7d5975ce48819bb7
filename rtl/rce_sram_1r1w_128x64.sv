// =============================================================================
// rce_sram_1r1w_128x64.sv  128x64 1R1W macro with BIST access
// =============================================================================

module rce_sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        bist_mode,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        compare_enable;
  logic        compare_expect;
  logic        mismatch;

  // BIST input mux
  assign macro_read_enable   = bist_mode ? bist_read : read_enable;
  assign macro_read_address  = bist_mode ? bist_address : read_address;
  assign macro_write_enable  = bist_mode ? bist_write : write_enable;
  assign macro_write_address = bist_mode ? bist_address : write_address;
  assign macro_write_data    = bist_mode ? {64{bist_data}} : write_data;

  // Macro
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read_enable),
    .wen_in    (macro_write_enable),
    .raddr_in  (macro_read_address),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

  // Comparator
  always_ff @(posedge clk) begin
    compare_enable <= bist_mode & bist_read;
    compare_expect <= bist_expect;
  end

  assign mismatch = compare_enable & (|(read_data ^ {64{compare_expect}}));

  // Sticky fail flag
  always_ff @(posedge clk) begin
    bist_fail <= ~bist_clear & (bist_fail | mismatch);
  end

endmodule
