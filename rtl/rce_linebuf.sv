// =============================================================================
// rce_linebuf.sv           Line buffer for parked updates
// =============================================================================

module rce_linebuf (
  input  logic         clk_core,
  input  logic         scan_en,

  input  logic         read_enable,
  input  logic [6:0]   read_row,
  output logic [255:0] read_data,
  output logic         read_op,
  output logic         read_fmt,
  output logic [2:0]   read_tag,

  input  logic         write_enable,
  input  logic [6:0]   write_row,
  input  logic [255:0] write_data,
  input  logic         write_op,
  input  logic         write_fmt,
  input  logic [2:0]   write_tag,

  input  logic         bist_mode,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [6:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail
);

  // Data macros, 64 bits each
  for (genvar k = 0; k < 4; k++) begin : g_bank
    rce_sram_1r1w_128x64 u_sram (
      .clk           (clk_core),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (read_data[64*k +: 64]),
      .write_enable  (write_enable),
      .write_address (write_row),
      .write_data    (write_data[64*k +: 64]),
      .bist_mode     (bist_mode),
      .bist_read     (bist_read),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[k])
    );
  end

  // Operation, format and tag of each parked update
  // Kept in flops beside the macros, with the same one-cycle read.
  logic [4:0] attribute [128];
  logic [4:0] attribute_read;

  for (genvar r = 0; r < 128; r++) begin : g_row
    logic       row_clock;
    logic [4:0] stored_attribute;

    rce_clock_gate u_row_gate (
      .clk         (clk_core),
      .enable      (write_enable && write_row == 7'(r)),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored_attribute <= {write_op, write_fmt, write_tag};
    end

    assign attribute[r] = stored_attribute;
  end

  always_ff @(posedge clk_core) begin
    attribute_read <= attribute[read_row];
  end

  assign read_op  = attribute_read[4];
  assign read_fmt = attribute_read[3];
  assign read_tag = attribute_read[2:0];

endmodule
