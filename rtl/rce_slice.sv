// =============================================================================
// rce_slice.sv             Slice partition top
// =============================================================================

module rce_slice #(
  parameter int LANES = 8
) (
  input  logic         clk_core,
  input  logic         rst_core,

  input  logic         lnk_valid,
  input  logic [42:0]  lnk_addr,
  input  logic         lnk_op,
  input  logic         lnk_fmt,
  input  logic [2:0]   lnk_tag,
  input  logic [255:0] lnk_data,
  output logic         lnk_credit,
  output logic         lnk_retire,
  output logic [2:0]   lnk_retire_tag,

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

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail
);

  // Only eight lanes are implemented, one sector per operand cycle
  if (LANES != 8) begin : g_unsupported_lanes
    logic lanes_must_be_8 [0];
  end

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Reset and BIST port registers
  // ---------------------------------------------------------------------------

  logic       reset;
  logic       bist_mode_port;
  logic       bist_start_port;
  logic       mbist_read;
  logic       mbist_write;
  logic [6:0] mbist_address;
  logic       mbist_data;
  logic       mbist_expect;
  logic       mbist_clear;
  logic       mbist_done;
  logic [3:0] linebuf_fail;

  always_ff @(posedge clk_core) begin
    reset <= rst_core;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      bist_mode_port  <= 1'b0;
      bist_start_port <= 1'b0;
    end else begin
      bist_mode_port  <= bist_mode;
      bist_start_port <= bist_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core || reset) begin
      bist_done <= 1'b0;
    end else begin
      bist_done <= mbist_done;
    end
  end

  always_ff @(posedge clk_core) begin
    bist_fail <= linebuf_fail;
  end

  rce_mbist #(
    .ADDRESS_BITS (7)
  ) u_mbist (
    .clk          (clk_core),
    .rst          (reset),
    .bist_mode    (bist_mode_port),
    .start        (bist_start_port),
    .bist_read    (mbist_read),
    .bist_write   (mbist_write),
    .bist_address (mbist_address),
    .bist_data    (mbist_data),
    .bist_expect  (mbist_expect),
    .bist_clear   (mbist_clear),
    .done         (mbist_done)
  );

  // ---------------------------------------------------------------------------
  // Link input and update FIFO
  // ---------------------------------------------------------------------------

  logic         head_consume;
  logic         candidate_valid;
  logic [42:0]  candidate_address;
  logic [255:0] fifo_data;
  logic         fifo_op;
  logic         fifo_fmt;
  logic [2:0]   fifo_tag;

  rce_slice_in u_in (
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .reset             (reset),
    .scan_en           (scan_en),
    .lnk_valid         (lnk_valid),
    .lnk_addr          (lnk_addr),
    .lnk_op            (lnk_op),
    .lnk_fmt           (lnk_fmt),
    .lnk_tag           (lnk_tag),
    .lnk_data          (lnk_data),
    .lnk_credit        (lnk_credit),
    .head_consume      (head_consume),
    .candidate_valid   (candidate_valid),
    .candidate_address (candidate_address),
    .update_data       (fifo_data),
    .update_op         (fifo_op),
    .update_fmt        (fifo_fmt),
    .update_tag        (fifo_tag)
  );

  // ---------------------------------------------------------------------------
  // Address table and issue control
  // ---------------------------------------------------------------------------

  logic        hold_valid;
  logic [5:0]  hold_tag;
  logic [3:0]  hold_pick;
  logic        hold_burst;
  logic [3:0]  hold_need;
  logic [2:0]  hold_count;
  logic [15:0] pick_head;
  logic        fill_accept;
  logic [63:0] parked0;
  logic [63:0] parked1;
  logic [63:0] pick_parked0;
  logic [63:0] pick_parked1;
  logic        read_push;
  logic [5:0]  read_push_tag;
  logic        read_queue_full;
  logic [5:0]  read_tag;
  logic [40:0] read_line;
  logic        read_wait;
  logic        result_release;
  logic        writeback_accept;
  logic [3:0]  writeback_sequence;
  logic [3:0]  writeback_entry;
  logic        writeback_stalled;
  logic [40:0] writeback_line;
  logic        linebuf_read_enable;
  logic [6:0]  linebuf_read_row;
  logic        linebuf_write_enable;
  logic [6:0]  linebuf_write_row;
  logic        operand_valid;
  logic        operand_forward;
  logic        operand_replay;
  logic [2:0]  issue_buffer_index;
  logic [2:0]  operand_result_index;
  logic [3:0]  operand_entry;
  logic [1:0]  operand_sector;
  logic        result_valid;
  logic [2:0]  result_index;

  rce_slice_table u_table (
    .clk_core             (clk_core),
    .reset                (reset),
    .scan_en              (scan_en),
    .candidate_valid      (candidate_valid),
    .candidate_address    (candidate_address),
    .head_consume         (head_consume),
    .hold_valid           (hold_valid),
    .hold_tag             (hold_tag),
    .hold_burst           (hold_burst),
    .hold_need            (hold_need),
    .hold_count           (hold_count),
    .fill_accept          (fill_accept),
    .parked0              (parked0),
    .parked1              (parked1),
    .pick_parked0         (pick_parked0),
    .pick_parked1         (pick_parked1),
    .pick_head            (pick_head),
    .read_push            (read_push),
    .read_push_tag        (read_push_tag),
    .read_queue_full      (read_queue_full),
    .read_tag             (read_tag),
    .read_line            (read_line),
    .read_wait            (read_wait),
    .result_release       (result_release),
    .writeback_accept     (writeback_accept),
    .writeback_sequence   (writeback_sequence),
    .writeback_entry      (writeback_entry),
    .writeback_stalled    (writeback_stalled),
    .writeback_line       (writeback_line),
    .linebuf_read_enable  (linebuf_read_enable),
    .linebuf_read_row     (linebuf_read_row),
    .linebuf_write_enable (linebuf_write_enable),
    .linebuf_write_row    (linebuf_write_row),
    .operand_valid        (operand_valid),
    .operand_forward      (operand_forward),
    .operand_replay       (operand_replay),
    .issue_buffer_index   (issue_buffer_index),
    .operand_result_index (operand_result_index),
    .operand_entry        (operand_entry),
    .operand_sector       (operand_sector),
    .result_valid         (result_valid),
    .result_index         (result_index)
  );

  // ---------------------------------------------------------------------------
  // Line buffer
  // ---------------------------------------------------------------------------

  logic [255:0] linebuf_data;
  logic         linebuf_op;
  logic         linebuf_fmt;
  logic [2:0]   linebuf_tag;

  rce_linebuf u_linebuf (
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .read_enable  (linebuf_read_enable),
    .read_row     (linebuf_read_row),
    .read_data    (linebuf_data),
    .read_op      (linebuf_op),
    .read_fmt     (linebuf_fmt),
    .read_tag     (linebuf_tag),
    .write_enable (linebuf_write_enable),
    .write_row    (linebuf_write_row),
    .write_data   (fifo_data),
    .write_op     (fifo_op),
    .write_fmt    (fifo_fmt),
    .write_tag    (fifo_tag),
    .bist_mode    (bist_mode_port),
    .bist_read    (mbist_read),
    .bist_write   (mbist_write),
    .bist_address (mbist_address),
    .bist_data    (mbist_data),
    .bist_expect  (mbist_expect),
    .bist_clear   (mbist_clear),
    .bist_fail    (linebuf_fail)
  );

  // ---------------------------------------------------------------------------
  // Operand select and ALU lanes
  // ---------------------------------------------------------------------------

  logic [255:0] hold_values [4];
  logic [255:0] buffer_values [8];
  logic [255:0] stored_value;
  logic [255:0] old_value;
  logic [255:0] update_value;
  logic         update_op;
  logic         update_fmt;
  logic [2:0]   update_tag;
  logic [255:0] lane_result;

  // The forwarded result enters last, to keep the loop from the result
  // register back into the first lane stage short.
  assign old_value    = operand_forward ? lane_result : stored_value;
  assign update_value = operand_replay ? linebuf_data : fifo_data;
  assign update_op    = operand_replay ? linebuf_op : fifo_op;
  assign update_fmt   = operand_replay ? linebuf_fmt : fifo_fmt;
  assign update_tag   = operand_replay ? linebuf_tag : fifo_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] lane_hold_values [4];
    logic [31:0] lane_buffer_values [8];

    for (genvar k = 0; k < 4; k++) begin : g_hold
      assign lane_hold_values[k] = hold_values[k][32*lane +: 32];
    end

    for (genvar k = 0; k < 8; k++) begin : g_buffer
      assign lane_buffer_values[k] = buffer_values[k][32*lane +: 32];
    end

    rce_operand_select u_select (
      .clk           (clk_core),
      .issue_fill    (fill_accept),
      .hold_pick     (hold_pick),
      .buffer_index  (issue_buffer_index),
      .hold_values   (lane_hold_values),
      .buffer_values (lane_buffer_values),
      .stored_value  (stored_value[32*lane +: 32])
    );

    rce_alu_lane u_lane (
      .clk          (clk_core),
      .op_max       (update_op),
      .fmt_bf16     (update_fmt),
      .old_value    (old_value[32*lane +: 32]),
      .update_value (update_value[32*lane +: 32]),
      .result       (lane_result[32*lane +: 32])
    );
  end

  // ---------------------------------------------------------------------------
  // L2 port and result buffer
  // ---------------------------------------------------------------------------

  rce_l2port u_l2port (
    .clk_core             (clk_core),
    .rst_core             (rst_core),
    .reset                (reset),
    .scan_en              (scan_en),
    .l2_rd_valid          (l2_rd_valid),
    .l2_rd_ready          (l2_rd_ready),
    .l2_rd_addr           (l2_rd_addr),
    .l2_rd_tag            (l2_rd_tag),
    .l2_fill_valid        (l2_fill_valid),
    .l2_fill_ready        (l2_fill_ready),
    .l2_fill_tag          (l2_fill_tag),
    .l2_fill_data         (l2_fill_data),
    .l2_wb_valid          (l2_wb_valid),
    .l2_wb_ready          (l2_wb_ready),
    .l2_wb_addr           (l2_wb_addr),
    .l2_wb_data           (l2_wb_data),
    .lnk_retire           (lnk_retire),
    .lnk_retire_tag       (lnk_retire_tag),
    .read_push            (read_push),
    .read_push_tag        (read_push_tag),
    .read_queue_full      (read_queue_full),
    .read_tag             (read_tag),
    .read_line            (read_line),
    .read_wait            (read_wait),
    .pick_parked0         (pick_parked0),
    .pick_parked1         (pick_parked1),
    .pick_head            (pick_head),
    .hold_valid           (hold_valid),
    .hold_tag             (hold_tag),
    .hold_pick            (hold_pick),
    .hold_burst           (hold_burst),
    .hold_need            (hold_need),
    .hold_count           (hold_count),
    .fill_accept          (fill_accept),
    .hold_values          (hold_values),
    .buffer_values        (buffer_values),
    .meta_valid           (operand_valid),
    .meta_index           (operand_result_index),
    .meta_entry           (operand_entry),
    .meta_sector          (operand_sector),
    .meta_tag             (update_tag),
    .result_valid         (result_valid),
    .result_index         (result_index),
    .result_data          (lane_result),
    .writeback_entry      (writeback_entry),
    .writeback_stalled    (writeback_stalled),
    .writeback_line       (writeback_line),
    .result_release       (result_release),
    .writeback_accept     (writeback_accept),
    .writeback_sequence   (writeback_sequence)
  );

endmodule
