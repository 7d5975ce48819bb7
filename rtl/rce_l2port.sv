// =============================================================================
// rce_l2port.sv            L2 read, fill and writeback channels
// =============================================================================

module rce_l2port (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         reset,
  input  logic         scan_en,

  output logic         l2_rd_valid,
  input  logic         l2_rd_ready,
  output logic [42:0]  l2_rd_addr,
  output logic [5:0]   l2_rd_tag,
  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [5:0]   l2_fill_tag,
  input  logic [255:0] l2_fill_data,
  output logic         l2_wb_valid,
  input  logic         l2_wb_ready,
  output logic [42:0]  l2_wb_addr,
  output logic [255:0] l2_wb_data,
  output logic         lnk_retire,
  output logic [2:0]   lnk_retire_tag,

  input  logic         read_push,
  input  logic [5:0]   read_push_tag,
  output logic         read_queue_full,
  output logic [5:0]   read_tag,
  input  logic [40:0]  read_line,
  input  logic         read_wait,

  input  logic [63:0]  pick_parked0,
  input  logic [63:0]  pick_parked1,
  input  logic [15:0]  pick_head,
  output logic         hold_valid,
  output logic [5:0]   hold_tag,
  output logic [3:0]   hold_pick,
  output logic         hold_burst,
  output logic [3:0]   hold_need,
  output logic [2:0]   hold_count,
  input  logic         fill_accept,
  output logic [255:0] hold_values [4],
  output logic [255:0] buffer_values [8],

  input  logic         meta_valid,
  input  logic [2:0]   meta_index,
  input  logic [3:0]   meta_entry,
  input  logic [1:0]   meta_sector,
  input  logic [2:0]   meta_tag,

  input  logic         result_valid,
  input  logic [2:0]   result_index,
  input  logic [255:0] result_data,

  output logic [3:0]   writeback_entry,
  output logic         writeback_stalled,
  input  logic [40:0]  writeback_line,
  output logic         result_release,
  output logic         writeback_accept,
  output logic [3:0]   writeback_sequence
);

  // The L2 ready inputs are flopped for the control logic, and also hold the
  // output registers of their channel in the same cycle. A valid/ready
  // sender cannot keep both the transfer rate and the rule that valid and
  // data stay until accepted without this.

  // ---------------------------------------------------------------------------
  // Read request queue
  // ---------------------------------------------------------------------------

  logic [5:0] queue_tag [8];
  logic [2:0] queue_read;
  logic [2:0] queue_write;
  logic [3:0] queue_count;
  logic       queue_pop;
  logic       read_load;
  logic       read_send;

  assign read_queue_full = queue_count == 4'd8;
  assign read_tag        = queue_tag[queue_read];
  assign read_load       = !l2_rd_valid || l2_rd_ready;
  assign read_send       = queue_count != 4'd0 && !read_wait;
  assign queue_pop       = read_load && read_send;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      queue_read  <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_read  <= queue_read + 3'(queue_pop);
      queue_write <= queue_write + 3'(read_push);
      queue_count <= queue_count + 4'(read_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_push) begin
      queue_tag[queue_write] <= read_push_tag;
    end
  end

  // Read channel output register
  always_ff @(posedge clk_core) begin
    if (rst_core || reset) begin
      l2_rd_valid <= 1'b0;
    end else if (read_load) begin
      l2_rd_valid <= read_send;
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_pop) begin
      l2_rd_addr <= {read_line, read_tag[1:0]};
      l2_rd_tag  <= read_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill holding register
  // ---------------------------------------------------------------------------

  // The four entries are the input registers of the fill channel. An entry
  // is full from arrival until its slot-0 replay issues, and is read once
  // more in the operand cycle that follows, when it may already be written
  // again.
  logic [3:0]   hold_full;
  logic [3:0]   hold_free;
  logic [3:0]   hold_write_select;
  logic [5:0]   hold_entry_tag [4];
  logic [3:0]   hold_write;
  logic [3:0]   hold_release;
  logic [3:0]   hold_next;
  logic [3:0]   hold_older [4];

  // Lowest free entry takes the next fill
  assign hold_free = ~hold_full;

  always_comb begin
    hold_write_select = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      if (hold_free[k]) hold_write_select = 4'd1 << k;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_hold
    logic         hold_clock;
    logic [5:0]   stored_tag;
    logic [255:0] stored_data;

    assign hold_write[k]   = l2_fill_valid && l2_fill_ready && hold_write_select[k];
    assign hold_release[k] = fill_accept && hold_pick[k];

    rce_clock_gate u_hold_gate (
      .clk         (clk_core),
      .enable      (hold_write[k]),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      stored_tag  <= l2_fill_tag;
      stored_data <= l2_fill_data;
    end

    assign hold_entry_tag[k] = stored_tag;
    assign hold_values[k]    = stored_data;
  end

  assign hold_next = hold_write | (hold_full & ~hold_release);

  // Arrival order, hold_older[j][k] set when entry j came before entry k
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (hold_write[k]) begin
          hold_older[j][k] <= 1'b1;
        end else if (hold_write[j]) begin
          hold_older[j][k] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill pick
  // ---------------------------------------------------------------------------

  // A line with a slot-1 update parked waits until the fills of all its
  // parked sectors are held, and then replays them in sector order. Its next
  // visits reach the FIFO head in sector order, so each then meets its slot.
  // The line of the FIFO head goes first. A holding register that is full
  // with no fill ready gives up the oldest fill of another line, so a missing
  // fill can always enter. Four fills of the head's line are all of its
  // sectors, and then its fills are ready. The pick is registered, and it
  // reads the parked bits with the parks of its own cycle, so a fill picked
  // in the cycle in which its line parks a slot-1 update waits for the fills
  // of the line's other parked sectors.
  logic [3:0] hold_ready;
  logic [3:0] hold_head;
  logic [3:0] line_parked1_any;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] line_held;
      logic [3:0] line_parked0;
      logic [3:0] line_parked1;
      line_parked0 = pick_parked0[{hold_entry_tag[k][5:2], 2'd0} +: 4];
      line_parked1 = pick_parked1[{hold_entry_tag[k][5:2], 2'd0} +: 4];
      line_held    = 4'd0;
      for (int j = 0; j < 4; j++) begin
        if (hold_full[j] && hold_entry_tag[j][5:2] == hold_entry_tag[k][5:2]) begin
          line_held[hold_entry_tag[j][1:0]] = 1'b1;
        end
      end
      line_parked1_any[k] = |line_parked1;
      hold_ready[k]       = !(|line_parked1) || ((line_parked0 & ~line_held) == 4'd0);
      hold_head[k]        = pick_head[hold_entry_tag[k][5:2]];
    end
  end

  function automatic logic [3:0] pick_fill(input logic [3:0] candidates);
    logic [3:0] eligible;
    logic [3:0] chosen;
    logic [3:0] pool;
    for (int k = 0; k < 4; k++) begin
      eligible[k] = candidates[k] && hold_ready[k];
      for (int j = 0; j < 4; j++) begin
        if (j != k && candidates[j] && hold_entry_tag[j][5:2] == hold_entry_tag[k][5:2] &&
            hold_entry_tag[j][1:0] < hold_entry_tag[k][1:0]) begin
          eligible[k] = 1'b0;
        end
      end
    end
    if (|(eligible & hold_head)) begin
      pool = eligible & hold_head;
    end else if (|eligible) begin
      pool = eligible;
    end else if (&candidates) begin
      pool = candidates & ~hold_head;
    end else begin
      pool = 4'd0;
    end
    for (int k = 0; k < 4; k++) begin
      chosen[k] = pool[k];
      for (int j = 0; j < 4; j++) begin
        if (j != k && pool[j] && hold_older[j][k]) chosen[k] = 1'b0;
      end
    end
    return chosen;
  endfunction

  // A fill of the head's line with slot 1 parked starts or continues a
  // burst: the line's held fills replay in consecutive cycles. The burst
  // asks for the result entries of all of them, hold_need, and for hold_count
  // cycles of the ALU port.
  function automatic logic [7:0] burst_of(input logic [3:0] candidates, input logic [3:0] chosen);
    logic [3:0] need;
    logic [2:0] count;
    logic       burst;
    need  = 4'd0;
    count = 3'd0;
    burst = 1'b0;
    for (int k = 0; k < 4; k++) begin
      logic [3:0] line_parked1;
      logic [3:0] line_need;
      logic [2:0] line_count;
      line_parked1 = pick_parked1[{hold_entry_tag[k][5:2], 2'd0} +: 4];
      line_need    = 4'd0;
      line_count   = 3'd0;
      for (int j = 0; j < 4; j++) begin
        if (candidates[j] && hold_entry_tag[j][5:2] == hold_entry_tag[k][5:2]) begin
          line_count = line_count + 3'd1;
          line_need  = line_need + 4'd1 + 4'(line_parked1[hold_entry_tag[j][1:0]]);
        end
      end
      if (chosen[k]) begin
        burst = hold_head[k] && line_parked1_any[k];
        need  = line_need;
        count = line_count;
      end
    end
    return {burst, need, count};
  endfunction

  logic [3:0] pick_kept;
  logic [3:0] pick_after_release;
  logic [7:0] burst_kept;
  logic [7:0] burst_after_release;

  assign pick_kept           = pick_fill(hold_full);
  assign pick_after_release  = pick_fill(hold_full & ~hold_pick);
  assign burst_kept          = burst_of(hold_full, pick_kept);
  assign burst_after_release = burst_of(hold_full & ~hold_pick, pick_after_release);

  always_ff @(posedge clk_core) begin
    if (reset) begin
      hold_full  <= 4'd0;
      hold_pick  <= 4'd0;
      hold_burst <= 1'b0;
    end else begin
      hold_full  <= hold_next;
      hold_pick  <= fill_accept ? pick_after_release : pick_kept;
      hold_burst <= fill_accept ? burst_after_release[7] : burst_kept[7];
    end
  end

  always_ff @(posedge clk_core) begin
    hold_need  <= fill_accept ? burst_after_release[6:3] : burst_kept[6:3];
    hold_count <= fill_accept ? burst_after_release[2:0] : burst_kept[2:0];
  end

  assign hold_valid = |hold_pick;

  always_comb begin
    hold_tag = 6'd0;
    for (int k = 0; k < 4; k++) begin
      hold_tag = hold_tag | (hold_pick[k] ? hold_entry_tag[k] : 6'd0);
    end
  end

  // Ready from the next occupancy
  always_ff @(posedge clk_core) begin
    if (rst_core || reset) begin
      l2_fill_ready <= 1'b0;
    end else begin
      l2_fill_ready <= !(&hold_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Result buffer
  // ---------------------------------------------------------------------------

  logic [255:0] buffer_data   [8];
  logic [3:0]   buffer_entry  [8];
  logic [1:0]   buffer_sector [8];
  logic [2:0]   buffer_tag    [8];
  logic [7:0]   buffer_written;
  logic [2:0]   send_pointer;
  logic [3:0]   accept_sequence;
  logic         send_written;
  logic         send_bypass;
  logic         send_valid;
  logic         writeback_load;
  logic         writeback_take;
  logic [2:0]   writeback_tag;
  logic         output_clock;

  for (genvar k = 0; k < 8; k++) begin : g_buffer
    logic         data_clock;
    logic         meta_clock;
    logic [255:0] stored_data;
    logic [3:0]   stored_entry;
    logic [1:0]   stored_sector;
    logic [2:0]   stored_tag;

    rce_clock_gate u_data_gate (
      .clk         (clk_core),
      .enable      (result_valid && result_index == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    rce_clock_gate u_meta_gate (
      .clk         (clk_core),
      .enable      (meta_valid && meta_index == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (meta_clock)
    );

    always_ff @(posedge data_clock) begin
      stored_data <= result_data;
    end

    always_ff @(posedge meta_clock) begin
      stored_entry  <= meta_entry;
      stored_sector <= meta_sector;
      stored_tag    <= meta_tag;
    end

    assign buffer_data[k]   = stored_data;
    assign buffer_values[k] = stored_data;
    assign buffer_entry[k]  = stored_entry;
    assign buffer_sector[k] = stored_sector;
    assign buffer_tag[k]    = stored_tag;
  end

  // Writeback in allocation order
  // A result may go to the output register in the cycle it is written. The
  // entry is free as soon as it has moved there, and stays readable until
  // the next result overwrites it.
  assign send_written    = buffer_written[send_pointer];
  assign send_bypass     = result_valid && result_index == send_pointer;
  assign send_valid      = send_written || send_bypass;
  assign writeback_load  = !l2_wb_valid || l2_wb_ready;
  assign writeback_take  = writeback_load && send_valid;
  assign writeback_entry = buffer_entry[send_pointer];
  assign result_release  = writeback_take;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      buffer_written <= 8'd0;
      send_pointer   <= 3'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (writeback_take && send_pointer == 3'(k)) begin
          buffer_written[k] <= 1'b0;
        end else if (result_valid && result_index == 3'(k)) begin
          buffer_written[k] <= 1'b1;
        end
      end
      send_pointer <= send_pointer + 3'(writeback_take);
    end
  end

  // Writeback channel output register
  always_ff @(posedge clk_core) begin
    if (rst_core || reset) begin
      l2_wb_valid <= 1'b0;
    end else if (writeback_load) begin
      l2_wb_valid <= send_valid;
    end
  end

  rce_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (writeback_take),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    l2_wb_addr    <= {writeback_line, buffer_sector[send_pointer]};
    l2_wb_data    <= send_written ? buffer_data[send_pointer] : result_data;
    writeback_tag <= buffer_tag[send_pointer];
  end

  // L2 left the writeback register waiting in the cycle before
  always_ff @(posedge clk_core) begin
    if (rst_core || reset) begin
      writeback_stalled <= 1'b0;
    end else begin
      writeback_stalled <= l2_wb_valid && !l2_wb_ready;
    end
  end

  // Retire on acceptance
  always_ff @(posedge clk_core) begin
    if (rst_core || reset) begin
      lnk_retire <= 1'b0;
    end else begin
      lnk_retire <= l2_wb_valid && l2_wb_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    lnk_retire_tag <= writeback_tag;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      accept_sequence <= 4'd0;
    end else begin
      accept_sequence <= accept_sequence + 4'(lnk_retire);
    end
  end

  assign writeback_accept   = lnk_retire;
  assign writeback_sequence = accept_sequence;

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

  // A result entry is never written while its previous result waits to be sent
  always_ff @(posedge clk_core) begin
    if (checks_armed && !reset && result_valid) begin
      assert (!buffer_written[result_index]);
    end
  end

  // A fill always finds a free holding entry
  always_ff @(posedge clk_core) begin
    if (checks_armed && !reset && l2_fill_valid && l2_fill_ready) begin
      assert (hold_free != 4'd0);
    end
  end

  // The pick names one full entry
  always_ff @(posedge clk_core) begin
    if (checks_armed && !reset) begin
      assert ($onehot0(hold_pick));
      assert ((hold_pick & ~hold_full) == 4'd0);
    end
  end

endmodule
