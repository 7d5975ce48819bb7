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
  // Ten entries cover the credit loop of a line start, whose four credits
  // come back seven to ten cycles after it, so one slice can take a sector
  // in every cycle.
  localparam int DEPTH = 10;

  logic [3:0] read_pointer;
  logic [3:0] next_pointer;
  logic [3:0] write_pointer;
  logic [3:0] write_next;
  logic [3:0] write_after;
  logic [3:0] count;
  logic [3:0] count_kept;
  logic [3:0] count_popped;

  // Sector order
  // A line comes as sectors 0, 1, 2, 3 or 1, 0, 3, 2, by the staging bank
  // of its first read. The odd sector that opens a pair is written one entry
  // ahead and shown only with its partner, so every line leaves the FIFO in
  // sector order. Visits to one line then meet the issue stage in one order,
  // which the dependent slot five cycles after each issue needs.
  logic pair_second;
  logic pair_ahead;
  logic input_ahead;
  logic input_partner;
  logic [3:0] input_count;

  assign input_ahead   = input_valid && !pair_second && input_address[0];
  assign input_partner = input_valid && pair_ahead;
  assign input_count   = input_partner ? 4'd2 : 4'(input_valid && !input_ahead);

  // Both counts are formed ahead of the late head_consume
  assign count_kept   = count + input_count;
  assign count_popped = count_kept - 4'd1;

  assign write_after = (write_next == 4'(DEPTH - 1)) ? 4'd0 : write_next + 4'd1;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      read_pointer  <= 4'd0;
      next_pointer  <= 4'd1;
      write_pointer <= 4'd0;
      write_next    <= 4'd1;
      pair_second   <= 1'b0;
      pair_ahead    <= 1'b0;
      count         <= 4'd0;
    end else begin
      if (head_consume) begin
        read_pointer <= next_pointer;
        next_pointer <= (next_pointer == 4'(DEPTH - 1)) ? 4'd0 : next_pointer + 4'd1;
      end
      if (input_partner) begin
        write_pointer <= write_after;
        write_next    <= (write_after == 4'(DEPTH - 1)) ? 4'd0 : write_after + 4'd1;
      end else if (input_valid && !input_ahead) begin
        write_pointer <= write_next;
        write_next    <= write_after;
      end
      if (input_valid) begin
        pair_second <= !pair_second;
        pair_ahead  <= input_ahead;
      end
      count <= head_consume ? count_popped : count_kept;
    end
  end

  logic [3:0] write_entry;

  assign write_entry = input_ahead ? write_next : write_pointer;

  // FIFO storage
  logic [42:0]  entry_address [DEPTH];
  logic         entry_op      [DEPTH];
  logic         entry_fmt     [DEPTH];
  logic [2:0]   entry_tag     [DEPTH];
  logic [255:0] entry_data    [DEPTH];

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic         entry_clock;
    logic [42:0]  stored_address;
    logic         stored_op;
    logic         stored_fmt;
    logic [2:0]   stored_tag;
    logic [255:0] stored_data;

    rce_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (input_valid && write_entry == 4'(j)),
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
  assign candidate_valid   = two_stored || (input_valid && !input_ahead);
  assign candidate_address = two_stored ? entry_address[next_pointer] : input_address;

  // Consumed update register
  // The head is loaded in every cycle in which one is stored, so that the
  // update consumed in this cycle leaves a register in the next. Its line
  // buffer write and ALU operand then start from flops, not from the head
  // select.
  logic         head_clock;
  logic [255:0] head_data;
  logic         head_op;
  logic         head_fmt;
  logic [2:0]   head_tag;

  rce_clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (count != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  // One-hot copy of the read pointer, so that the head select is a flat
  // AND-OR whose select bits each drive one gate per payload bit
  logic [DEPTH-1:0] read_select;
  logic [255:0]     select_data;
  logic             select_op;
  logic             select_fmt;
  logic [2:0]       select_tag;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      read_select <= DEPTH'(1);
    end else if (head_consume) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  always_comb begin
    select_data = '0;
    select_op   = 1'b0;
    select_fmt  = 1'b0;
    select_tag  = '0;
    for (int j = 0; j < DEPTH; j++) begin
      select_data = select_data | ({256{read_select[j]}} & entry_data[j]);
      select_op   = select_op | (read_select[j] & entry_op[j]);
      select_fmt  = select_fmt | (read_select[j] & entry_fmt[j]);
      select_tag  = select_tag | ({3{read_select[j]}} & entry_tag[j]);
    end
  end

  always_ff @(posedge head_clock) begin
    head_data <= select_data;
    head_op   <= select_op;
    head_fmt  <= select_fmt;
    head_tag  <= select_tag;
  end

  assign update_data = head_data;
  assign update_op   = head_op;
  assign update_fmt  = head_fmt;
  assign update_tag  = head_tag;

  // Credit return
  always_ff @(posedge clk_core) begin
    if (rst_core || reset) begin
      lnk_credit <= 1'b0;
    end else begin
      lnk_credit <= head_consume;
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // Checked only after a reset of eight cycles or more. A simulation may
  // start from any state, and random synchronizer flops at the top can give
  // a shorter reset pulse, after which the link still carries random state.
  bit [3:0] reset_run    = 4'd0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk_core) begin
    reset_run <= reset ? reset_run + 4'(!reset_run[3]) : 4'd0;
    if (reset_run[3]) checks_armed <= 1'b1;
  end

  // The one-hot select follows the read pointer, only a stored head is
  // consumed, and an odd sector written ahead is followed by its even partner
  always_ff @(posedge clk_core) begin
    if (checks_armed && !reset) begin
      assert (read_select == DEPTH'(1) << read_pointer);
      assert (!head_consume || count != 4'd0);
      assert (!input_partner || !input_address[0]);
    end
  end

endmodule
