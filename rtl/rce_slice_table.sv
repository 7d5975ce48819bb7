// =============================================================================
// rce_slice_table.sv       In-flight address table and issue control
// =============================================================================

module rce_slice_table (
  input  logic         clk_core,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         candidate_valid,
  input  logic [42:0]  candidate_address,
  output logic         head_consume,

  input  logic         hold_valid,
  input  logic [5:0]   hold_tag,
  input  logic         hold_burst,
  input  logic [3:0]   hold_need,
  input  logic [2:0]   hold_count,
  output logic         fill_accept,
  output logic [63:0]  parked0,
  output logic [63:0]  parked1,
  output logic [63:0]  pick_parked0,
  output logic [63:0]  pick_parked1,
  output logic [15:0]  pick_head,

  output logic         read_push,
  output logic [5:0]   read_push_tag,
  input  logic         read_queue_full,
  input  logic [5:0]   read_tag,
  output logic [40:0]  read_line,
  output logic         read_wait,

  input  logic         result_release,
  input  logic         writeback_accept,
  input  logic [3:0]   writeback_sequence,
  input  logic [3:0]   writeback_entry,
  input  logic         writeback_stalled,
  output logic [40:0]  writeback_line,

  output logic         linebuf_read_enable,
  output logic [6:0]   linebuf_read_row,
  output logic         linebuf_write_enable,
  output logic [6:0]   linebuf_write_row,

  output logic         operand_valid,
  output logic         operand_forward,
  output logic         operand_replay,
  output logic [2:0]   issue_buffer_index,
  output logic [2:0]   operand_result_index,
  output logic [3:0]   operand_entry,
  output logic [1:0]   operand_sector,

  output logic         result_valid,
  output logic [2:0]   result_index
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Table entries
  logic [15:0] entry_valid;
  logic [40:0] entry_line [16];

  // Sector state, indexed by {entry, sector}
  logic [63:0] readable;
  logic [63:0] writeback_busy;
  logic [3:0]  sequence_number [64];

  // FIFO head
  logic        head_valid;
  logic [42:0] head_address;
  logic [15:0] head_match;
  logic [3:0]  head_entry;
  logic [40:0] head_line;
  logic [1:0]  head_sector;

  assign head_line   = head_address[42:2];
  assign head_sector = head_address[1:0];

  // Issue pipeline, stage k holds the ALU issue of k cycles ago
  logic [6:1]      stage_valid;
  logic [5:1][3:0] stage_entry;
  logic [5:1][1:0] stage_sector;
  logic [5:1]      stage_follows;
  logic [6:1][2:0] stage_index;

  // Result entries allocated or reserved, and the next allocation
  logic [3:0] occupied;
  logic [3:0] allocate_pointer;

  // ---------------------------------------------------------------------------
  // Result entry room
  // ---------------------------------------------------------------------------

  logic free_one;
  logic free_two;
  logic free_three;
  logic slot1_due;
  logic hold_parked1;
  logic hold_room;
  logic burst_room;
  logic burst_port;
  logic accept_possible;
  logic dependent_room;

  assign free_one   = occupied <= 4'd7;
  assign free_two   = occupied <= 4'd6;
  assign free_three = occupied <= 4'd5;

  assign slot1_due       = stage_valid[5] && stage_follows[5];
  assign hold_parked1    = parked1[hold_tag];
  assign hold_room       = hold_parked1 ? free_two : free_one;
  assign accept_possible = hold_valid && hold_room && !slot1_due && (!hold_burst || (burst_room && burst_port));

  // A burst replay goes only when the result buffer has room for the whole
  // burst and no slot-1 replay falls due in its remaining cycles, so the
  // burst takes consecutive cycles of the ALU port. The head stalls on the
  // burst's line, so no dependent comes between.
  assign burst_room = {1'b0, occupied} + {1'b0, hold_need} <= 5'd8;
  assign burst_port = !(hold_count >= 3'd2 && stage_valid[4] && stage_follows[4]) &&
                      !(hold_count >= 3'd3 && stage_valid[3] && stage_follows[3]) &&
                      !(hold_count >= 3'd4 && stage_valid[2] && stage_follows[2]);

  // While L2 holds writebacks back, a dependent leaves room for a held fill,
  // so that the fill is not starved by updates that each take the last free
  // entry. The room asked for is the largest a fill can need, which keeps
  // the parked1 lookup of the held fill off the path to head_consume. While
  // L2 takes writebacks, entries come free within seven cycles of their
  // allocation, and a dependent needs one free entry.
  assign dependent_room = (hold_valid && writeback_stalled) ? free_three : free_one;

  // ---------------------------------------------------------------------------
  // Head sector state in every entry
  // ---------------------------------------------------------------------------

  logic [15:0] here_parked0;
  logic [15:0] here_parked1;
  logic [15:0] here_readable;
  logic [15:0] here_busy;
  logic [15:0] here_due;
  logic [15:0] here_accept;
  logic [2:0]  here_index [16];

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      here_parked0[e]  = parked0[{4'(e), head_sector}];
      here_parked1[e]  = parked1[{4'(e), head_sector}];
      here_readable[e] = readable[{4'(e), head_sector}];
      here_index[e]    = sequence_number[{4'(e), head_sector}][2:0];
      here_busy[e]     = 1'b0;
      for (int k = 1; k <= 4; k++) begin
        here_busy[e] = here_busy[e] || (stage_valid[k] && stage_entry[k] == 4'(e) && stage_sector[k] == head_sector);
      end
      here_due[e]    = stage_valid[5] && stage_entry[5] == 4'(e) && stage_sector[5] == head_sector;
      here_accept[e] = hold_valid && !slot1_due && hold_tag == {4'(e), head_sector};
    end
  end

  // ---------------------------------------------------------------------------
  // Match select and decode
  // ---------------------------------------------------------------------------

  logic       head_hit;
  logic       selected_parked0;
  logic       selected_parked1;
  logic       selected_readable;
  logic       selected_busy;
  logic       selected_due;
  logic       selected_accept;
  logic [2:0] selected_index;

  assign head_hit          = |head_match;
  assign selected_parked0  = |(head_match & here_parked0);
  assign selected_parked1  = |(head_match & here_parked1);
  assign selected_readable = |(head_match & here_readable);
  assign selected_busy     = |(head_match & here_busy);
  assign selected_due      = |(head_match & here_due);
  assign selected_accept   = |(head_match & here_accept);

  always_comb begin
    selected_index = 3'd0;
    for (int e = 0; e < 16; e++) begin
      selected_index = selected_index | (head_match[e] ? here_index[e] : 3'd0);
    end
  end

  // Free table entry
  logic [15:0] allocate_onehot;
  logic [3:0]  allocate_entry;
  logic        table_full;

  always_comb begin
    allocate_onehot = 16'd0;
    allocate_entry  = 4'd0;
    for (int e = 15; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        allocate_onehot = 16'd1 << e;
        allocate_entry  = 4'(e);
      end
    end
  end

  assign table_full = &entry_valid;

  // ALU port: reserved dependents, then slot-0 replays, then live issues
  logic issue_slot1;
  logic issue_dependent;
  logic issue_fill;
  logic issue_live;
  logic issue_any;

  assign issue_slot1     = slot1_due;
  assign issue_dependent = head_valid && selected_due && !stage_follows[5] && dependent_room;
  assign issue_fill      = accept_possible && !issue_dependent;
  assign issue_live      = head_valid && selected_readable && !selected_busy && !selected_due && !hold_valid && !slot1_due && free_one;
  assign issue_any       = issue_slot1 || issue_dependent || issue_fill || issue_live;

  // Park port
  // Slot 1 stays closed while the sector's fill is the picked one and
  // no slot-1 replay is due, which covers the cycle the fill is accepted.
  // The fill's reservation count is taken from the state before this cycle.
  logic park_new;
  logic park_slot0;
  logic park_slot1;
  logic park_any;
  logic [3:0] park_entry;

  assign park_new   = head_valid && !head_hit && !table_full && !read_queue_full;
  assign park_slot0 = head_valid && head_hit && !selected_busy && !selected_due && !selected_readable && !selected_parked0 && !read_queue_full;
  assign park_slot1 = head_valid && selected_parked0 && !selected_parked1 && !selected_accept;
  assign park_any   = park_new || park_slot0 || park_slot1;
  assign park_entry = park_new ? allocate_entry : head_entry;

  assign head_consume  = park_any || issue_dependent || issue_live;
  assign fill_accept   = issue_fill;
  assign read_push     = park_new || park_slot0;
  assign read_push_tag = {park_entry, head_sector};

  // ---------------------------------------------------------------------------
  // Table entries
  // ---------------------------------------------------------------------------

  logic [15:0] entry_idle;
  logic [15:0] retire;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      entry_idle[e] = !(|parked0[4*e +: 4]) && !(|parked1[4*e +: 4]) && !(|writeback_busy[4*e +: 4]);
    end
  end

  // An entry the head matches stays, since the head is about to use it
  assign retire = entry_valid & entry_idle & ~head_match;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      entry_valid <= 16'd0;
    end else begin
      entry_valid <= (entry_valid & ~retire) | (park_new ? allocate_onehot : 16'd0);
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        line_clock;
    logic [40:0] stored_line;

    rce_clock_gate u_line_gate (
      .clk         (clk_core),
      .enable      (park_new && allocate_onehot[e]),
      .test_enable (scan_en),
      .gated_clk   (line_clock)
    );

    always_ff @(posedge line_clock) begin
      stored_line <= head_line;
    end

    assign entry_line[e] = stored_line;
  end

  // ---------------------------------------------------------------------------
  // Sector state
  // ---------------------------------------------------------------------------

  logic [63:0] new_entry;
  logic [63:0] set_parked0;
  logic [63:0] set_parked1;
  logic [63:0] clear_parked0;
  logic [63:0] clear_parked1;
  logic [63:0] issue_here;
  logic [63:0] overwritten;
  logic [63:0] accepted;

  always_comb begin
    for (int x = 0; x < 64; x++) begin
      new_entry[x]     = park_new && allocate_onehot[x / 4];
      set_parked0[x]   = head_sector == 2'(x) && (new_entry[x] || (park_slot0 && head_match[x / 4]));
      set_parked1[x]   = head_sector == 2'(x) && park_slot1 && head_match[x / 4];
      clear_parked0[x] = issue_fill && hold_tag == 6'(x);
      clear_parked1[x] = issue_slot1 && {stage_entry[5], stage_sector[5]} == 6'(x);
      issue_here[x]    = clear_parked0[x] || clear_parked1[x] || ((issue_dependent || issue_live) && head_sector == 2'(x) && head_match[x / 4]);
      overwritten[x]   = issue_any && sequence_number[x][2:0] == allocate_pointer[2:0];
      accepted[x]      = writeback_accept && sequence_number[x] == writeback_sequence;
    end
  end

  // The fill pick is registered, so it reads the parked bits together with
  // the parks of its own cycle, as they stand when the picked fill replays
  assign pick_parked0 = parked0 | set_parked0;
  assign pick_parked1 = parked1 | set_parked1;

  // The pick serves the line of the FIFO head first
  assign pick_head = head_match;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      parked0        <= 64'd0;
      parked1        <= 64'd0;
      readable       <= 64'd0;
      writeback_busy <= 64'd0;
    end else begin
      parked0        <= (parked0 & ~clear_parked0 & ~new_entry) | set_parked0;
      parked1        <= (parked1 & ~clear_parked1 & ~new_entry) | set_parked1;
      readable       <= (readable & ~overwritten & ~new_entry) | issue_here;
      writeback_busy <= (writeback_busy & ~accepted & ~new_entry) | issue_here;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int x = 0; x < 64; x++) begin
      if (issue_here[x]) begin
        sequence_number[x] <= allocate_pointer;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO head
  // ---------------------------------------------------------------------------

  // The next head is matched one cycle ahead against the registered table,
  // then corrected for this cycle's allocation and retirement, so the issue
  // cycle starts from a registered match vector.
  logic [15:0] candidate_equal;
  logic [15:0] candidate_match;
  logic [3:0]  candidate_entry;
  logic        candidate_same_line;
  logic        head_load;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      candidate_equal[e] = entry_valid[e] && entry_line[e] == candidate_address[42:2];
    end
  end

  assign candidate_same_line = candidate_address[42:2] == head_line;
  assign candidate_match     = (candidate_equal & ~retire) | ((park_new && candidate_same_line) ? allocate_onehot : 16'd0);
  assign head_load           = !head_valid || head_consume;

  // The index is encoded from the compare alone. When retirement clears the
  // match, the index is not used.
  logic [3:0] candidate_equal_entry;

  always_comb begin
    candidate_equal_entry = 4'd0;
    for (int e = 0; e < 16; e++) begin
      candidate_equal_entry = candidate_equal_entry | (candidate_equal[e] ? 4'(e) : 4'd0);
    end
  end

  assign candidate_entry = (park_new && candidate_same_line) ? allocate_entry : candidate_equal_entry;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_match <= 16'd0;
    end else if (head_load) begin
      head_valid <= candidate_valid;
      head_match <= candidate_valid ? candidate_match : 16'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_load) begin
      head_address <= candidate_address;
      head_entry   <= candidate_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue pipeline and result entries
  // ---------------------------------------------------------------------------

  logic [3:0] issue_entry;
  logic [1:0] issue_sector;
  logic [3:0] occupied_increment;

  always_comb begin
    if (issue_slot1) begin
      issue_entry  = stage_entry[5];
      issue_sector = stage_sector[5];
    end else if (issue_fill) begin
      issue_entry  = hold_tag[5:2];
      issue_sector = hold_tag[1:0];
    end else begin
      issue_entry  = head_entry;
      issue_sector = head_sector;
    end
  end

  // A slot-0 replay also reserves the entry of its slot-1 dependent. The
  // slot-1 replay then turns that reservation into its allocation.
  always_comb begin
    if (issue_fill) begin
      occupied_increment = hold_parked1 ? 4'd2 : 4'd1;
    end else if (issue_dependent || issue_live) begin
      occupied_increment = 4'd1;
    end else begin
      occupied_increment = 4'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      stage_valid      <= 6'd0;
      occupied         <= 4'd0;
      allocate_pointer <= 4'd0;
      operand_forward  <= 1'b0;
      operand_replay   <= 1'b0;
    end else begin
      stage_valid      <= {stage_valid[5:1], issue_any};
      occupied         <= occupied + occupied_increment - 4'(result_release);
      allocate_pointer <= allocate_pointer + 4'(issue_any);
      operand_forward  <= issue_slot1 || issue_dependent;
      operand_replay   <= issue_slot1 || issue_fill;
    end
  end

  always_ff @(posedge clk_core) begin
    stage_entry          <= {stage_entry[4:1], issue_entry};
    stage_sector         <= {stage_sector[4:1], issue_sector};
    stage_follows        <= {stage_follows[4:1], issue_fill && hold_parked1};
    stage_index          <= {stage_index[5:1], allocate_pointer[2:0]};
  end

  assign issue_buffer_index   = selected_index;
  assign operand_valid        = stage_valid[1];
  assign operand_entry        = stage_entry[1];
  assign operand_sector       = stage_sector[1];
  assign operand_result_index = stage_index[1];
  assign result_valid         = stage_valid[6];
  assign result_index         = stage_index[6];

  // ---------------------------------------------------------------------------
  // Line buffer
  // ---------------------------------------------------------------------------

  // The read is made whenever a replay may be chosen, which keeps the macro
  // address and enable off the match path.
  assign linebuf_read_enable = slot1_due || hold_valid;
  assign linebuf_read_row    = slot1_due ? {stage_entry[5], stage_sector[5], 1'b1} : {hold_tag, 1'b0};

  // The park is written in the cycle after issue, together with the data
  // that the FIFO reads out then.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      linebuf_write_enable <= 1'b0;
    end else begin
      linebuf_write_enable <= park_any;
    end
  end

  always_ff @(posedge clk_core) begin
    linebuf_write_row <= {park_entry, head_sector, park_slot1};
  end

  // ---------------------------------------------------------------------------
  // Lookups for the L2 port
  // ---------------------------------------------------------------------------

  assign read_line      = entry_line[read_tag[5:2]];
  assign read_wait      = writeback_busy[read_tag];
  assign writeback_line = entry_line[writeback_entry];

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

  // Every allocation, reserved ones included, has a free result entry
  always_ff @(posedge clk_core) begin
    if (checks_armed && !reset) begin
      assert (occupied <= 4'd8);
    end
  end

endmodule
