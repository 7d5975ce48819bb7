// =============================================================================
// rce_dist.sv              Line scheduler and credited slice links
// =============================================================================

module rce_dist (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          pair_valid,
  output logic          pair_ready,
  input  logic [5:0]    pair_slot,
  input  logic [40:0]   pair_address,
  input  logic [2:0]    pair_tag,
  input  logic          pair_fmt,
  input  logic          pair_op,
  input  logic          pair_last,
  output logic          free_valid,
  output logic [5:0]    free_slot,
  output logic          bank0_read_enable,
  output logic [6:0]    bank0_read_row,
  input  logic [255:0]  bank0_read_data,
  output logic          bank1_read_enable,
  output logic [6:0]    bank1_read_row,
  input  logic [255:0]  bank1_read_data,
  output logic [3:0]    lnk_valid,
  output logic [171:0]  lnk_addr,
  output logic [3:0]    lnk_op,
  output logic [3:0]    lnk_fmt,
  output logic [11:0]   lnk_tag,
  output logic [1023:0] lnk_data,
  input  logic [3:0]    lnk_credit,
  input  logic [3:0]    lnk_retire,
  input  logic [11:0]   lnk_retire_tag,
  output logic          complete
);

  // ===========================================================================
  // Owner hash
  // ===========================================================================

  logic [1:0] pair_owner;

  always_comb begin
    pair_owner = 2'd0;
    for (int g = 0; g < 10; g++) begin
      pair_owner = pair_owner ^ pair_address[2*g +: 2];
    end
  end

  // ===========================================================================
  // Registered link returns
  // ===========================================================================

  logic [3:0]      credit_return;
  logic [3:0]      retire_valid;
  logic [3:0][2:0] retire_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 4'd0;
      retire_valid  <= 4'd0;
    end else begin
      credit_return <= lnk_credit;
      retire_valid  <= lnk_retire;
    end
  end

  always_ff @(posedge clk) begin
    retire_tag <= lnk_retire_tag;
  end

  // ===========================================================================
  // Window of paired lines
  // ===========================================================================

  // Entries stay where they are written. An age matrix orders them, so a
  // pick clears one valid bit and moves no payload.
  logic [7:0]       window_valid;
  logic [7:0][5:0]  window_slot;
  logic [7:0][40:0] window_address;
  logic [7:0][2:0]  window_tag;
  logic [7:0]       window_fmt;
  logic [7:0]       window_op;
  logic [7:0][1:0]  window_owner;
  logic [7:0][7:0]  older;
  logic [7:0]       free_below;
  logic [7:0]       place;
  logic             insert;

  // The incoming line goes to the lowest empty entry
  always_comb begin
    free_below = 8'd0;
    for (int i = 1; i < 8; i++) begin
      free_below[i] = free_below[i-1] | ~window_valid[i-1];
    end
  end

  assign pair_ready = ~&window_valid;
  assign insert     = pair_valid & pair_ready;
  assign place      = {8{insert}} & ~window_valid & ~free_below;

  // ===========================================================================
  // Read engines
  // ===========================================================================

  logic             phase;
  logic [1:0]       engine_active;
  logic [1:0][1:0]  engine_count;
  logic [1:0][5:0]  engine_slot;
  logic [1:0][40:0] engine_address;
  logic [1:0][2:0]  engine_tag;
  logic [1:0]       engine_fmt;
  logic [1:0]       engine_op;
  logic [1:0][1:0]  engine_owner;
  logic [1:0]       engine_final;
  logic [1:0]       engine_free;

  // An engine on its fourth read can take a new line for the next cycle
  assign engine_final[0] = engine_active[0] & (engine_count[0] == 2'd3);
  assign engine_final[1] = engine_active[1] & (engine_count[1] == 2'd3);
  assign engine_free     = ~engine_active | engine_final;

  // ===========================================================================
  // Slice state
  // ===========================================================================

  // A slice is open when it holds four credits, counting the registered
  // return of this cycle, and no engine reads for it next cycle. The parts
  // are registered one cycle ahead, so the pick starts from flops.
  // Equal to the depth of the slice's update FIFO
  localparam logic [3:0] SLICE_CREDITS = 4'd10;

  logic [3:0][3:0] credit;
  logic [3:0]      credit_four;
  logic [3:0]      credit_three;
  logic [3:0]      slice_held;
  logic [3:0]      slice_open;

  assign slice_open = (credit_four | (credit_three & credit_return)) & ~slice_held;

  // ===========================================================================
  // Line pick
  // ===========================================================================

  logic [7:0]  eligible;
  logic [7:0]  pick;
  logic        start;
  logic [1:0]  start_engine;
  logic [5:0]  start_slot;
  logic [40:0] start_address;
  logic [2:0]  start_tag;
  logic        start_fmt;
  logic        start_op;
  logic [1:0]  start_owner;

  // The oldest line whose slice is open. Every line of one slice is open or
  // closed together, so line order per slice follows from the age order.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      eligible[i] = window_valid[i] & slice_open[window_owner[i]];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pick[i] = eligible[i] & ~|(eligible & older[i]);
    end
  end

  assign start           = (|eligible) & (|engine_free);
  assign start_engine[0] = start & engine_free[0];
  assign start_engine[1] = start & ~engine_free[0];

  always_comb begin
    start_slot    = 6'd0;
    start_address = 41'd0;
    start_tag     = 3'd0;
    start_fmt     = 1'b0;
    start_op      = 1'b0;
    start_owner   = 2'd0;
    for (int i = 0; i < 8; i++) begin
      start_slot    = start_slot | ({6{pick[i]}} & window_slot[i]);
      start_address = start_address | ({41{pick[i]}} & window_address[i]);
      start_tag     = start_tag | ({3{pick[i]}} & window_tag[i]);
      start_fmt     = start_fmt | (pick[i] & window_fmt[i]);
      start_op      = start_op | (pick[i] & window_op[i]);
      start_owner   = start_owner | ({2{pick[i]}} & window_owner[i]);
    end
  end

  // ===========================================================================
  // Window update
  // ===========================================================================

  // older[i][j] is set when entry j was written before entry i
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 8'd0;
      older        <= '0;
    end else begin
      window_valid <= (window_valid & ~({8{start}} & pick)) | place;
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (place[i]) begin
            older[i][j] <= window_valid[j];
          end else if (place[j]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // One clock gate per entry
  for (genvar i = 0; i < 8; i++) begin : g_entry

    logic        entry_clk;
    logic [5:0]  entry_slot;
    logic [40:0] entry_address;
    logic [2:0]  entry_tag;
    logic        entry_fmt;
    logic        entry_op;
    logic [1:0]  entry_owner;

    rce_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (place[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot    <= pair_slot;
      entry_address <= pair_address;
      entry_tag     <= pair_tag;
      entry_fmt     <= pair_fmt;
      entry_op      <= pair_op;
      entry_owner   <= pair_owner;
    end

    assign window_slot[i]    = entry_slot;
    assign window_address[i] = entry_address;
    assign window_tag[i]     = entry_tag;
    assign window_fmt[i]     = entry_fmt;
    assign window_op[i]      = entry_op;
    assign window_owner[i]   = entry_owner;

  end

  // ===========================================================================
  // Engine state
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      phase         <= 1'b0;
      engine_active <= 2'd0;
      engine_count  <= '0;
    end else begin
      phase <= ~phase;
      for (int e = 0; e < 2; e++) begin
        if (start_engine[e]) begin
          engine_active[e] <= 1'b1;
          engine_count[e]  <= 2'd0;
        end else if (engine_active[e]) begin
          engine_active[e] <= ~engine_final[e];
          engine_count[e]  <= engine_count[e] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (start_engine[e]) begin
        engine_slot[e]    <= start_slot;
        engine_address[e] <= start_address;
        engine_tag[e]     <= start_tag;
        engine_fmt[e]     <= start_fmt;
        engine_op[e]      <= start_op;
        engine_owner[e]   <= start_owner;
      end
    end
  end

  // The slot is released with its last read. A new beat can reach the slot
  // two cycles later at the earliest, after the read has been taken.
  assign free_valid = |engine_final;
  assign free_slot  = engine_final[1] ? engine_slot[1] : engine_slot[0];

  // ===========================================================================
  // Bank reads
  // ===========================================================================

  // Engine e reads bank (phase ^ e), so the two engines never meet on a bank.
  // Rows {slot, 0} hold sectors 0 and 1, rows {slot, 1} sectors 2 and 3.
  always_comb begin
    if (phase) begin
      bank0_read_enable = engine_active[1];
      bank0_read_row    = {engine_slot[1], engine_count[1][1]};
      bank1_read_enable = engine_active[0];
      bank1_read_row    = {engine_slot[0], engine_count[0][1]};
    end else begin
      bank0_read_enable = engine_active[0];
      bank0_read_row    = {engine_slot[0], engine_count[0][1]};
      bank1_read_enable = engine_active[1];
      bank1_read_row    = {engine_slot[1], engine_count[1][1]};
    end
  end

  // ===========================================================================
  // Read data stage
  // ===========================================================================

  logic [1:0][3:0]  read_owner;
  logic [1:0][42:0] read_sector;
  logic [1:0][2:0]  read_tag;
  logic [1:0]       read_fmt;
  logic [1:0]       read_op;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_owner <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        for (int s = 0; s < 4; s++) begin
          read_owner[e][s] <= engine_active[e] & (engine_owner[e] == s[1:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      read_sector[e] <= {engine_address[e], engine_count[e][1], phase ^ e[0]};
      read_tag[e]    <= engine_tag[e];
      read_fmt[e]    <= engine_fmt[e];
      read_op[e]     <= engine_op[e];
    end
  end

  // ===========================================================================
  // Link output registers
  // ===========================================================================

  // These flops drive the long routes to the slices, so nothing follows them.
  // Engine e's data arrives from bank (~phase ^ e) one cycle after its read.
  logic [3:0] link_load;
  logic [3:0] link_engine;
  logic [3:0] link_clk;

  for (genvar s = 0; s < 4; s++) begin : g_link

    assign link_load[s]   = read_owner[0][s] | read_owner[1][s];
    assign link_engine[s] = read_owner[1][s];

    always_ff @(posedge clk) begin
      if (rst) begin
        lnk_valid[s] <= 1'b0;
      end else begin
        lnk_valid[s] <= link_load[s];
      end
    end

    rce_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (link_load[s]),
      .test_enable (scan_en),
      .gated_clk   (link_clk[s])
    );

    logic [42:0]  link_addr;
    logic [2:0]   link_tag;
    logic         link_fmt;
    logic         link_op;
    logic [255:0] link_data;

    always_ff @(posedge link_clk[s]) begin
      link_addr <= read_sector[link_engine[s]];
      link_tag  <= read_tag[link_engine[s]];
      link_fmt  <= read_fmt[link_engine[s]];
      link_op   <= read_op[link_engine[s]];
      if (phase ^ link_engine[s]) begin
        link_data <= bank0_read_data;
      end else begin
        link_data <= bank1_read_data;
      end
    end

    assign lnk_addr[43*s +: 43]   = link_addr;
    assign lnk_tag[3*s +: 3]      = link_tag;
    assign lnk_fmt[s]             = link_fmt;
    assign lnk_op[s]              = link_op;
    assign lnk_data[256*s +: 256] = link_data;

  end

  // ===========================================================================
  // Credit counters
  // ===========================================================================

  // A start takes four credits at once for the line's four sectors, which
  // equals one per sector sent once the line is out.
  logic [3:0][3:0] credit_next;
  logic [3:0]      held_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (start & (start_owner == s[1:0])) begin
        credit_next[s] = credit[s] - 4'd4 + {3'd0, credit_return[s]};
      end else begin
        credit_next[s] = credit[s] + {3'd0, credit_return[s]};
      end
    end
  end

  // A slice is held next cycle by a line that starts now, or by an engine
  // that has not yet reached its third read.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      held_next[s] = start & (start_owner == s[1:0]);
      for (int e = 0; e < 2; e++) begin
        if (engine_active[e] & ~engine_count[e][1] & (engine_owner[e] == s[1:0])) begin
          held_next[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        credit[s] <= SLICE_CREDITS;
      end
      credit_four  <= 4'hf;
      credit_three <= 4'd0;
      slice_held   <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        credit[s]       <= credit_next[s];
        credit_four[s]  <= credit_next[s][3] | credit_next[s][2];
        credit_three[s] <= (credit_next[s] == 4'd3);
      end
      slice_held <= held_next;
    end
  end

  // ===========================================================================
  // Outstanding sectors per tag
  // ===========================================================================

  // A line adds its four sectors when it enters the window, and every retire
  // takes one away. A tag whose last line has entered and whose count is
  // zero has every sector sent and retired. The count stays below 1024,
  // because the slices and this unit hold fewer sectors than that.
  logic [7:0][9:0] outstanding;
  logic [7:0]      last_entered;
  logic [7:0]      tag_idle;
  logic [2:0]      done_tag;
  logic            done_now;

  logic [7:0][2:0] retired;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      retired[t] = 3'd0;
      for (int s = 0; s < 4; s++) begin
        retired[t] = retired[t] + {2'd0, retire_valid[s] & (retire_tag[s] == t[2:0])};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (insert & (pair_tag == t[2:0])) begin
          outstanding[t] <= outstanding[t] + 10'd4 - {7'd0, retired[t]};
        end else begin
          outstanding[t] <= outstanding[t] - {7'd0, retired[t]};
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tag_idle[t] = last_entered[t] & (outstanding[t] == 10'd0);
    end
  end

  // Completion in tag order
  assign done_now = tag_idle[done_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      last_entered <= 8'd0;
      done_tag     <= 3'd0;
      complete     <= 1'b0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (insert & pair_last & (pair_tag == t[2:0])) begin
          last_entered[t] <= 1'b1;
        end else if (done_now & (done_tag == t[2:0])) begin
          last_entered[t] <= 1'b0;
        end
      end
      done_tag <= done_tag + {2'd0, done_now};
      complete <= done_now;
    end
  end

endmodule
