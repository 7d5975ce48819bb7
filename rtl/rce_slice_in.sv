// =============================================================================
// rce_slice_in.sv          Link input register and update FIFO
// =============================================================================

module rce_slice_in (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         lnk_valid,
  input  logic [42:0]  lnk_addr,
  input  logic         lnk_op,
  input  logic         lnk_fmt,
  input  logic [2:0]   lnk_tag,
  input  logic [255:0] lnk_data,
  output logic         lnk_credit,

  input  logic         head_consume,
  output logic         candidate_valid,
  output logic [42:0]  candidate_address,

  output logic [255:0] update_data,
  output logic         update_op,
  output logic         update_fmt,
  output logic [2:0]   update_tag
);

  // Link input register
  logic         input_valid;
  logic         input_clock;
  logic [42:0]  input_address;
  logic         input_op;
  logic         input_fmt;
  logic [2:0]   input_tag;
  logic [255:0] input_data;

  // The valid flop takes the pin reset so that an update sent in the first
  // cycle after reset is kept while the rest of the slice leaves reset.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lnk_valid;
    end
  end

  rce_clock_gate u_input_gate (
    .clk         (clk_core),
    .enable      (lnk_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_address <= lnk_addr;
    input_op      <= lnk_op;
    input_fmt     <= lnk_fmt;
    input_tag     <= lnk_tag;
    input_data    <= lnk_data;
  end

  // FIFO pointers
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;
  logic [2:0] consumed_index;
  logic [3:0] count_kept;
  logic [3:0] count_popped;

  // Both counts are formed ahead of the late head_consume
  assign count_kept   = count + 4'(input_valid);
  assign count_popped = count_kept - 4'd1;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      count         <= 4'd0;
    end else begin
      read_pointer  <= read_pointer + 3'(head_consume);
      write_pointer <= write_pointer + 3'(input_valid);
      count         <= head_consume ? count_popped : count_kept;
    end
  end

  always_ff @(posedge clk_core) begin
    consumed_index <= read_pointer;
  end

  // FIFO storage
  logic [42:0]  entry_address [8];
  logic         entry_op      [8];
  logic         entry_fmt     [8];
  logic [2:0]   entry_tag     [8];
  logic [255:0] entry_data    [8];

  for (genvar j = 0; j < 8; j++) begin : g_entry
    logic         entry_clock;
    logic [42:0]  stored_address;
    logic         stored_op;
    logic         stored_fmt;
    logic [2:0]   stored_tag;
    logic [255:0] stored_data;

    rce_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (input_valid && write_pointer == 3'(j)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_address <= input_address;
      stored_op      <= input_op;
      stored_fmt     <= input_fmt;
      stored_tag     <= input_tag;
      stored_data    <= input_data;
    end

    assign entry_address[j] = stored_address;
    assign entry_op[j]      = stored_op;
    assign entry_fmt[j]     = stored_fmt;
    assign entry_tag[j]     = stored_tag;
    assign entry_data[j]    = stored_data;
  end

  // Next head for the table
  // With two or more entries stored, the entry behind the head is next.
  // Otherwise the update in the input register, which is written this cycle.
  logic two_stored;

  assign two_stored        = count >= 4'd2;
  assign candidate_valid   = two_stored || input_valid;
  assign candidate_address = two_stored ? entry_address[read_pointer + 3'd1] : input_address;

  // Consumed update, read in the cycle after issue
  // The storage entry is still intact then, because a returned credit takes
  // at least four cycles to bring a new update into the FIFO.
  assign update_data = entry_data[consumed_index];
  assign update_op   = entry_op[consumed_index];
  assign update_fmt  = entry_fmt[consumed_index];
  assign update_tag  = entry_tag[consumed_index];

  // Credit return
  always_ff @(posedge clk_core) begin
    if (rst_core || reset) begin
      lnk_credit <= 1'b0;
    end else begin
      lnk_credit <= head_consume;
    end
  end

endmodule
