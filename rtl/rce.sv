// =============================================================================
// rce.sv                   Reduction-on-store tensor copy engine top
// =============================================================================

module rce (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_reg,
  input  logic          rst_reg_n,
  input  logic          noc_valid,
  output logic          noc_ready,
  input  logic [511:0]  noc_data,
  input  logic          noc_last,
  output logic          l2_0_rd_valid,
  input  logic          l2_0_rd_ready,
  output logic [42:0]   l2_0_rd_addr,
  output logic [5:0]    l2_0_rd_tag,
  input  logic          l2_0_fill_valid,
  output logic          l2_0_fill_ready,
  input  logic [5:0]    l2_0_fill_tag,
  input  logic [255:0]  l2_0_fill_data,
  output logic          l2_0_wb_valid,
  input  logic          l2_0_wb_ready,
  output logic [42:0]   l2_0_wb_addr,
  output logic [255:0]  l2_0_wb_data,
  output logic          l2_1_rd_valid,
  input  logic          l2_1_rd_ready,
  output logic [42:0]   l2_1_rd_addr,
  output logic [5:0]    l2_1_rd_tag,
  input  logic          l2_1_fill_valid,
  output logic          l2_1_fill_ready,
  input  logic [5:0]    l2_1_fill_tag,
  input  logic [255:0]  l2_1_fill_data,
  output logic          l2_1_wb_valid,
  input  logic          l2_1_wb_ready,
  output logic [42:0]   l2_1_wb_addr,
  output logic [255:0]  l2_1_wb_data,
  output logic          l2_2_rd_valid,
  input  logic          l2_2_rd_ready,
  output logic [42:0]   l2_2_rd_addr,
  output logic [5:0]    l2_2_rd_tag,
  input  logic          l2_2_fill_valid,
  output logic          l2_2_fill_ready,
  input  logic [5:0]    l2_2_fill_tag,
  input  logic [255:0]  l2_2_fill_data,
  output logic          l2_2_wb_valid,
  input  logic          l2_2_wb_ready,
  output logic [42:0]   l2_2_wb_addr,
  output logic [255:0]  l2_2_wb_data,
  output logic          l2_3_rd_valid,
  input  logic          l2_3_rd_ready,
  output logic [42:0]   l2_3_rd_addr,
  output logic [5:0]    l2_3_rd_tag,
  input  logic          l2_3_fill_valid,
  output logic          l2_3_fill_ready,
  input  logic [5:0]    l2_3_fill_tag,
  input  logic [255:0]  l2_3_fill_data,
  output logic          l2_3_wb_valid,
  input  logic          l2_3_wb_ready,
  output logic [42:0]   l2_3_wb_addr,
  output logic [255:0]  l2_3_wb_data,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [3:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          tck,
  input  logic          trst_n,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic test_mode;
  logic bist_mode_tck;
  logic bist_start_tck;
  logic bist_mode_core;
  logic bist_start_core;
  logic core_rst_n;
  logic reg_rst_n;
  logic core_rst_early_n;
  logic reg_rst_early_n;
  logic core_rst;
  logic reg_rst;
  logic core_rst_early;
  logic reg_rst_early;
  logic slice_rst;

  rce_rst_sync u_rst_sync_core (
    .clk         (clk_core),
    .rst_n_in    (rst_core_n),
    .test_mode   (test_mode),
    .rst_n_early (core_rst_early_n),
    .rst_n_out   (core_rst_n)
  );

  rce_rst_sync u_rst_sync_reg (
    .clk         (clk_reg),
    .rst_n_in    (rst_reg_n),
    .test_mode   (test_mode),
    .rst_n_early (reg_rst_early_n),
    .rst_n_out   (reg_rst_n)
  );

  assign core_rst       = ~core_rst_n;
  assign reg_rst        = ~reg_rst_n;
  assign core_rst_early = ~core_rst_early_n;
  assign reg_rst_early  = ~reg_rst_early_n;

  // The slices take a registered copy, since the reset crosses the die
  always_ff @(posedge clk_core) begin
    slice_rst <= core_rst;
  end

  // ===========================================================================
  // Register port and descriptor queue
  // ===========================================================================

  logic         desc_req;
  logic [255:0] desc_words;
  logic         desc_ack;
  logic         snap_req;
  logic         snap_ack;
  logic [63:0]  snap_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [255:0] desc_data;
  logic [15:0]  completed_count;
  logic [15:0]  completed_id;
  logic [3:0]   open_count;
  logic         noc_last_error;

  logic         descq_bist_read;
  logic         descq_bist_write;
  logic [5:0]   descq_bist_address;
  logic         descq_bist_data;
  logic         descq_bist_expect;
  logic         descq_bist_clear;
  logic         descq_bist_fail;
  logic         descq_bist_done;

  rce_regport u_regport (
    .clk        (clk_reg),
    .rst        (reg_rst),
    .rst_early  (reg_rst_early),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .desc_req   (desc_req),
    .desc_words (desc_words),
    .desc_ack   (desc_ack),
    .snap_req   (snap_req),
    .snap_ack   (snap_ack),
    .snap_data  (snap_data)
  );

  rce_descq u_descq (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .desc_req        (desc_req),
    .desc_words      (desc_words),
    .desc_ack        (desc_ack),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .snap_data       (snap_data),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .completed_count (completed_count),
    .completed_id    (completed_id),
    .open_count      (open_count),
    .noc_last_error  (noc_last_error),
    .bist_mode       (bist_mode_core),
    .bist_read       (descq_bist_read),
    .bist_write      (descq_bist_write),
    .bist_address    (descq_bist_address),
    .bist_data       (descq_bist_data),
    .bist_expect     (descq_bist_expect),
    .bist_clear      (descq_bist_clear),
    .bist_fail       (descq_bist_fail)
  );

  // ===========================================================================
  // Line path
  // ===========================================================================

  logic        line_valid;
  logic        line_ready;
  logic [40:0] line_address;
  logic [2:0]  line_tag;
  logic        line_fmt;
  logic        line_op;
  logic        line_last;
  logic        complete;

  logic        pair_valid;
  logic        pair_ready;
  logic [5:0]  pair_slot;
  logic [40:0] pair_address;
  logic [2:0]  pair_tag;
  logic        pair_fmt;
  logic        pair_op;
  logic        pair_last;
  logic        free_valid;
  logic [5:0]  free_slot;

  logic         bank0_read_enable;
  logic [6:0]   bank0_read_row;
  logic [255:0] bank0_read_data;
  logic         bank1_read_enable;
  logic [6:0]   bank1_read_row;
  logic [255:0] bank1_read_data;

  logic         stage_bist_read;
  logic         stage_bist_write;
  logic [6:0]   stage_bist_address;
  logic         stage_bist_data;
  logic         stage_bist_expect;
  logic         stage_bist_clear;
  logic [7:0]   stage_bist_fail;
  logic         stage_bist_done;

  rce_addrgen u_addrgen (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_address    (line_address),
    .line_tag        (line_tag),
    .line_fmt        (line_fmt),
    .line_op         (line_op),
    .line_last       (line_last),
    .complete        (complete),
    .completed_count (completed_count),
    .completed_id    (completed_id),
    .open_count      (open_count)
  );

  rce_stage u_stage (
    .clk               (clk_core),
    .rst               (core_rst),
    .rst_early         (core_rst_early),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .noc_valid         (noc_valid),
    .noc_ready         (noc_ready),
    .noc_data          (noc_data),
    .noc_last          (noc_last),
    .noc_last_error    (noc_last_error),
    .line_valid        (line_valid),
    .line_ready        (line_ready),
    .line_address      (line_address),
    .line_tag          (line_tag),
    .line_fmt          (line_fmt),
    .line_op           (line_op),
    .line_last         (line_last),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_slot         (pair_slot),
    .pair_address      (pair_address),
    .pair_tag          (pair_tag),
    .pair_fmt          (pair_fmt),
    .pair_op           (pair_op),
    .pair_last         (pair_last),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .bank0_read_enable (bank0_read_enable),
    .bank0_read_row    (bank0_read_row),
    .bank0_read_data   (bank0_read_data),
    .bank1_read_enable (bank1_read_enable),
    .bank1_read_row    (bank1_read_row),
    .bank1_read_data   (bank1_read_data),
    .bist_mode         (bist_mode_core),
    .bist_read         (stage_bist_read),
    .bist_write        (stage_bist_write),
    .bist_address      (stage_bist_address),
    .bist_data         (stage_bist_data),
    .bist_expect       (stage_bist_expect),
    .bist_clear        (stage_bist_clear),
    .bist_fail         (stage_bist_fail)
  );

  // ===========================================================================
  // Distributor and slice links
  // ===========================================================================

  logic [3:0]    lnk_valid;
  logic [171:0]  lnk_addr;
  logic [3:0]    lnk_op;
  logic [3:0]    lnk_fmt;
  logic [11:0]   lnk_tag;
  logic [1023:0] lnk_data;
  logic [3:0]    lnk_credit;
  logic [3:0]    lnk_retire;
  logic [11:0]   lnk_retire_tag;

  rce_dist u_dist (
    .clk               (clk_core),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .pair_valid        (pair_valid),
    .pair_ready        (pair_ready),
    .pair_slot         (pair_slot),
    .pair_address      (pair_address),
    .pair_tag          (pair_tag),
    .pair_fmt          (pair_fmt),
    .pair_op           (pair_op),
    .pair_last         (pair_last),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .bank0_read_enable (bank0_read_enable),
    .bank0_read_row    (bank0_read_row),
    .bank0_read_data   (bank0_read_data),
    .bank1_read_enable (bank1_read_enable),
    .bank1_read_row    (bank1_read_row),
    .bank1_read_data   (bank1_read_data),
    .lnk_valid         (lnk_valid),
    .lnk_addr          (lnk_addr),
    .lnk_op            (lnk_op),
    .lnk_fmt           (lnk_fmt),
    .lnk_tag           (lnk_tag),
    .lnk_data          (lnk_data),
    .lnk_credit        (lnk_credit),
    .lnk_retire        (lnk_retire),
    .lnk_retire_tag    (lnk_retire_tag),
    .complete          (complete)
  );

  // ===========================================================================
  // Slices
  // ===========================================================================

  logic [2:0][7:0] slice_scan;
  logic [3:0]  slice_bist_done;
  logic [15:0] slice_bist_fail;

  // Scan chain i runs from scan_in[i] through slices 0 to 3. The top's own
  // segment is stitched in after synthesis.
  rce_slice u_slice0 (
    .clk_core          (clk_core),
    .rst_core          (slice_rst),
    .lnk_valid         (lnk_valid[0]),
    .lnk_addr          (lnk_addr[42:0]),
    .lnk_op            (lnk_op[0]),
    .lnk_fmt           (lnk_fmt[0]),
    .lnk_tag           (lnk_tag[2:0]),
    .lnk_data          (lnk_data[255:0]),
    .lnk_credit        (lnk_credit[0]),
    .lnk_retire        (lnk_retire[0]),
    .lnk_retire_tag    (lnk_retire_tag[2:0]),
    .l2_rd_valid       (l2_0_rd_valid),
    .l2_rd_ready       (l2_0_rd_ready),
    .l2_rd_addr        (l2_0_rd_addr),
    .l2_rd_tag         (l2_0_rd_tag),
    .l2_fill_valid     (l2_0_fill_valid),
    .l2_fill_ready     (l2_0_fill_ready),
    .l2_fill_tag       (l2_0_fill_tag),
    .l2_fill_data      (l2_0_fill_data),
    .l2_wb_valid       (l2_0_wb_valid),
    .l2_wb_ready       (l2_0_wb_ready),
    .l2_wb_addr        (l2_0_wb_addr),
    .l2_wb_data        (l2_0_wb_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (slice_scan[0]),
    .bist_mode         (bist_mode_core),
    .bist_start        (bist_start_core),
    .bist_done         (slice_bist_done[0]),
    .bist_fail         (slice_bist_fail[3:0])
  );

  rce_slice u_slice1 (
    .clk_core          (clk_core),
    .rst_core          (slice_rst),
    .lnk_valid         (lnk_valid[1]),
    .lnk_addr          (lnk_addr[85:43]),
    .lnk_op            (lnk_op[1]),
    .lnk_fmt           (lnk_fmt[1]),
    .lnk_tag           (lnk_tag[5:3]),
    .lnk_data          (lnk_data[511:256]),
    .lnk_credit        (lnk_credit[1]),
    .lnk_retire        (lnk_retire[1]),
    .lnk_retire_tag    (lnk_retire_tag[5:3]),
    .l2_rd_valid       (l2_1_rd_valid),
    .l2_rd_ready       (l2_1_rd_ready),
    .l2_rd_addr        (l2_1_rd_addr),
    .l2_rd_tag         (l2_1_rd_tag),
    .l2_fill_valid     (l2_1_fill_valid),
    .l2_fill_ready     (l2_1_fill_ready),
    .l2_fill_tag       (l2_1_fill_tag),
    .l2_fill_data      (l2_1_fill_data),
    .l2_wb_valid       (l2_1_wb_valid),
    .l2_wb_ready       (l2_1_wb_ready),
    .l2_wb_addr        (l2_1_wb_addr),
    .l2_wb_data        (l2_1_wb_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan[0]),
    .scan_out          (slice_scan[1]),
    .bist_mode         (bist_mode_core),
    .bist_start        (bist_start_core),
    .bist_done         (slice_bist_done[1]),
    .bist_fail         (slice_bist_fail[7:4])
  );

  rce_slice u_slice2 (
    .clk_core          (clk_core),
    .rst_core          (slice_rst),
    .lnk_valid         (lnk_valid[2]),
    .lnk_addr          (lnk_addr[128:86]),
    .lnk_op            (lnk_op[2]),
    .lnk_fmt           (lnk_fmt[2]),
    .lnk_tag           (lnk_tag[8:6]),
    .lnk_data          (lnk_data[767:512]),
    .lnk_credit        (lnk_credit[2]),
    .lnk_retire        (lnk_retire[2]),
    .lnk_retire_tag    (lnk_retire_tag[8:6]),
    .l2_rd_valid       (l2_2_rd_valid),
    .l2_rd_ready       (l2_2_rd_ready),
    .l2_rd_addr        (l2_2_rd_addr),
    .l2_rd_tag         (l2_2_rd_tag),
    .l2_fill_valid     (l2_2_fill_valid),
    .l2_fill_ready     (l2_2_fill_ready),
    .l2_fill_tag       (l2_2_fill_tag),
    .l2_fill_data      (l2_2_fill_data),
    .l2_wb_valid       (l2_2_wb_valid),
    .l2_wb_ready       (l2_2_wb_ready),
    .l2_wb_addr        (l2_2_wb_addr),
    .l2_wb_data        (l2_2_wb_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan[1]),
    .scan_out          (slice_scan[2]),
    .bist_mode         (bist_mode_core),
    .bist_start        (bist_start_core),
    .bist_done         (slice_bist_done[2]),
    .bist_fail         (slice_bist_fail[11:8])
  );

  rce_slice u_slice3 (
    .clk_core          (clk_core),
    .rst_core          (slice_rst),
    .lnk_valid         (lnk_valid[3]),
    .lnk_addr          (lnk_addr[171:129]),
    .lnk_op            (lnk_op[3]),
    .lnk_fmt           (lnk_fmt[3]),
    .lnk_tag           (lnk_tag[11:9]),
    .lnk_data          (lnk_data[1023:768]),
    .lnk_credit        (lnk_credit[3]),
    .lnk_retire        (lnk_retire[3]),
    .lnk_retire_tag    (lnk_retire_tag[11:9]),
    .l2_rd_valid       (l2_3_rd_valid),
    .l2_rd_ready       (l2_3_rd_ready),
    .l2_rd_addr        (l2_3_rd_addr),
    .l2_rd_tag         (l2_3_rd_tag),
    .l2_fill_valid     (l2_3_fill_valid),
    .l2_fill_ready     (l2_3_fill_ready),
    .l2_fill_tag       (l2_3_fill_tag),
    .l2_fill_data      (l2_3_fill_data),
    .l2_wb_valid       (l2_3_wb_valid),
    .l2_wb_ready       (l2_3_wb_ready),
    .l2_wb_addr        (l2_3_wb_addr),
    .l2_wb_data        (l2_3_wb_data),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (slice_scan[2]),
    .scan_out          (scan_out),
    .bist_mode         (bist_mode_core),
    .bist_start        (bist_start_core),
    .bist_done         (slice_bist_done[3]),
    .bist_fail         (slice_bist_fail[15:12])
  );

  // ===========================================================================
  // TAP and memory BIST
  // ===========================================================================

  logic [31:0] bist_status;

  rce_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .bist_mode   (bist_mode_tck),
    .bist_start  (bist_start_tck),
    .bist_status (bist_status)
  );

  rce_sync #(.WIDTH(1)) u_sync_bist_mode (
    .clk (clk_core),
    .d   (bist_mode_tck),
    .q   (bist_mode_core)
  );

  rce_sync #(.WIDTH(1)) u_sync_bist_start (
    .clk (clk_core),
    .d   (bist_start_tck),
    .q   (bist_start_core)
  );

  rce_mbist #(.ADDRESS_BITS(7)) u_mbist_stage (
    .clk          (clk_core),
    .rst          (core_rst),
    .bist_mode    (bist_mode_core),
    .start        (bist_start_core),
    .bist_read    (stage_bist_read),
    .bist_write   (stage_bist_write),
    .bist_address (stage_bist_address),
    .bist_data    (stage_bist_data),
    .bist_expect  (stage_bist_expect),
    .bist_clear   (stage_bist_clear),
    .done         (stage_bist_done)
  );

  rce_mbist #(.ADDRESS_BITS(6)) u_mbist_descq (
    .clk          (clk_core),
    .rst          (core_rst),
    .bist_mode    (bist_mode_core),
    .start        (bist_start_core),
    .bist_read    (descq_bist_read),
    .bist_write   (descq_bist_write),
    .bist_address (descq_bist_address),
    .bist_data    (descq_bist_data),
    .bist_expect  (descq_bist_expect),
    .bist_clear   (descq_bist_clear),
    .done         (descq_bist_done)
  );

  // Status word read through MBIST_STATUS
  assign bist_status = {
    1'b0,
    slice_bist_done,
    descq_bist_done,
    stage_bist_done,
    slice_bist_fail,
    descq_bist_fail,
    stage_bist_fail
  };

endmodule
