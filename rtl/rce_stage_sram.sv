// =============================================================================
// rce_stage_sram.sv        Staging macro with BIST access and test point
// =============================================================================

module rce_stage_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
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

  logic        local_mode;
  logic        local_read;
  logic        local_write;
  logic [6:0]  local_address;
  logic        local_data;
  logic        local_expect;
  logic        local_clear;
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        test_clk;
  logic [15:0] test_fold;
  logic [63:0] test_point;
  logic        compare_enable;
  logic        compare_expect;
  logic        mismatch;

  // BIST controls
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
  // Both enables are held low during scan shift, so the macro neither reads
  // nor writes while the chains shift and its address and data pins are left
  // untimed in shift mode.
  assign macro_read_enable   = ~scan_en & (local_mode ? local_read : read_enable);
  assign macro_read_address  = local_mode ? local_address : read_address;
  assign macro_write_enable  = ~scan_en & (local_mode ? local_write : write_enable);
  assign macro_write_address = local_mode ? local_address : write_address;
  assign macro_write_data    = local_mode ? {64{local_data}} : write_data;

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
    .rdata_out (macro_read_data)
  );

  // Test point
  // While test_mode is 1 the register takes every macro input at each edge
  // and stands in for the read data, so that scan capture observes the
  // logic in front of the macro and controls the logic behind it. Addresses
  // and enables fold into the low 16 bits of the write data.
  rce_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  assign test_fold = {macro_write_enable, macro_write_address, macro_read_enable, macro_read_address};

  always_ff @(posedge test_clk) begin
    test_point <= {macro_write_data[63:16], macro_write_data[15:0] ^ test_fold};
  end

  assign read_data = test_mode ? test_point : macro_read_data;

  // Comparator
  always_ff @(posedge clk) begin
    compare_enable <= local_mode & local_read;
    compare_expect <= local_expect;
  end

  assign mismatch = compare_enable & (|(read_data ^ {64{compare_expect}}));

  // Sticky fail flag
  always_ff @(posedge clk) begin
    bist_fail <= ~local_clear & (bist_fail | mismatch);
  end

endmodule
