// =============================================================================
// rce_stage.sv             NoC input register and line staging
// =============================================================================

module rce_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         noc_valid,
  output logic         noc_ready,
  input  logic [511:0] noc_data,
  input  logic         noc_last,
  output logic         noc_last_error,
  input  logic         line_valid,
  output logic         line_ready,
  input  logic [40:0]  line_address,
  input  logic [2:0]   line_tag,
  input  logic         line_fmt,
  input  logic         line_op,
  input  logic         line_last,
  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [5:0]   pair_slot,
  output logic [40:0]  pair_address,
  output logic [2:0]   pair_tag,
  output logic         pair_fmt,
  output logic         pair_op,
  output logic         pair_last,
  input  logic         free_valid,
  input  logic [5:0]   free_slot,
  input  logic         bank0_read_enable,
  input  logic [6:0]   bank0_read_row,
  output logic [255:0] bank0_read_data,
  input  logic         bank1_read_enable,
  input  logic [6:0]   bank1_read_row,
  output logic [255:0] bank1_read_data,
  input  logic         bist_mode,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [6:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [7:0]   bist_fail
);

  // ===========================================================================
  // NoC acceptance
  // ===========================================================================

  logic        ready_q;
  logic        accept;
  logic [5:0]  noc_slot;
  logic        noc_beat;
  logic [63:0] slot_valid;
  logic [5:0]  noc_slot_next;
  logic        current_taken;
  logic        next_taken;
  logic        ready_next;

  // The ready flop is cleared by the early reset, one cycle ahead of the
  // domain reset, so no beat is taken in the first cycle of a reset.
  assign noc_ready = ready_q;
  assign accept    = noc_valid & noc_ready;

  // Slot state for the next acceptance, with a release in this cycle bypassed
  assign noc_slot_next = noc_slot + 6'd1;
  assign current_taken = slot_valid[noc_slot] & ~(free_valid & (free_slot == noc_slot));
  assign next_taken    = slot_valid[noc_slot_next] & ~(free_valid & (free_slot == noc_slot_next));

  // Beat 1 always has its slot. Beat 0 needs the slot free. The late
  // noc_valid only selects between the two precomputed answers.
  always_comb begin
    if (accept) begin
      ready_next = ~noc_beat | ~next_taken;
    end else begin
      ready_next = noc_beat | ~current_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      noc_slot <= 6'd0;
      noc_beat <= 1'b0;
    end else begin
      if (accept) begin
        noc_beat <= ~noc_beat;
        noc_slot <= noc_slot + {5'd0, noc_beat};
      end
    end
  end

  // ===========================================================================
  // Input register
  // ===========================================================================

  logic       input_valid;
  logic       input_last;
  logic [6:0] input_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    input_last <= noc_last;
    input_row  <= {noc_slot, noc_beat};
  end

  // ===========================================================================
  // Slot occupancy
  // ===========================================================================

  // A slot is claimed when its beat 0 is written and released by the
  // distributor after its last sector read.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 64'd0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (input_valid & ~input_row[0] & (input_row[6:1] == i[5:0])) begin
          slot_valid[i] <= 1'b1;
        end else if (free_valid & (free_slot == i[5:0])) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Staging banks
  // ===========================================================================

  // Macro m holds beat bits 64m+63:64m, so bank 0 is macros 0 to 3. Each
  // column registers its 64 NoC bits on a clock gated by noc_valid, so the
  // pins see one flop each and the flops sit by their macro.
  logic [511:0] read_data;

  for (genvar m = 0; m < 8; m++) begin : g_column

    logic        input_clk;
    logic [63:0] input_data;
    logic        read_enable;
    logic [6:0]  read_row;

    rce_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (noc_valid),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_data <= noc_data[64*m +: 64];
    end

    if (m < 4) begin : g_bank0
      assign read_enable = bank0_read_enable;
      assign read_row    = bank0_read_row;
    end else begin : g_bank1
      assign read_enable = bank1_read_enable;
      assign read_row    = bank1_read_row;
    end

    rce_stage_sram u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .read_enable   (read_enable),
      .read_address  (read_row),
      .read_data     (read_data[64*m +: 64]),
      .write_enable  (input_valid),
      .write_address (input_row),
      .write_data    (input_data),
      .bist_mode     (bist_mode),
      .bist_read     (bist_read),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[m])
    );

  end

  assign bank0_read_data = read_data[255:0];
  assign bank1_read_data = read_data[511:256];

  // ===========================================================================
  // Line completion and noc_last marks
  // ===========================================================================

  logic [6:0]  written_lines;
  logic [6:0]  paired_lines;
  logic [63:0] last_mark;
  logic        line_written;
  logic        early_last;

  assign line_written = input_valid & input_row[0];
  assign early_last   = input_valid & ~input_row[0] & input_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_lines <= 7'd0;
    end else begin
      written_lines <= written_lines + {6'd0, line_written};
    end
  end

  always_ff @(posedge clk) begin
    if (line_written) begin
      last_mark[input_row[6:1]] <= input_last;
    end
  end

  // ===========================================================================
  // Pairing with the line FIFO
  // ===========================================================================

  logic line_waiting;
  logic pair_open;
  logic pair_take;
  logic last_mismatch;

  assign line_waiting  = (written_lines != paired_lines);
  assign pair_open     = ~pair_valid | pair_ready;
  assign line_ready    = line_waiting & pair_open;
  assign pair_take     = line_ready & line_valid;
  assign last_mismatch = pair_take & (last_mark[paired_lines[5:0]] != line_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      paired_lines <= 7'd0;
      pair_valid   <= 1'b0;
    end else begin
      paired_lines <= paired_lines + {6'd0, pair_take};
      if (pair_take) begin
        pair_valid <= 1'b1;
      end else if (pair_ready) begin
        pair_valid <= 1'b0;
      end
    end
  end

  // The payload loads whenever the register is free, since pair_valid
  // qualifies it. This keeps the pairing test off the enable of 53 flops.
  always_ff @(posedge clk) begin
    if (pair_open) begin
      pair_slot    <= paired_lines[5:0];
      pair_address <= line_address;
      pair_tag     <= line_tag;
      pair_fmt     <= line_fmt;
      pair_op      <= line_op;
      pair_last    <= line_last;
    end
  end

  // A mark on beat 0 is always wrong. A mark on beat 1 must agree with the
  // last flag of the line it pairs with.
  always_ff @(posedge clk) begin
    if (rst) begin
      noc_last_error <= 1'b0;
    end else if (early_last | last_mismatch) begin
      noc_last_error <= 1'b1;
    end
  end

endmodule
