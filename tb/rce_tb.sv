// =============================================================================
// rce_tb.sv                Self-checking top-level testbench of rce
// =============================================================================

`timescale 1ns / 1ps

module rce_tb;

  // ===========================================================================
  // Run options
  // ===========================================================================

  string           test_name;
  string           arith_file;
  longint unsigned seed;
  real             period_ns;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic tck      = 1'b0;
  bit   tck_running = 1'b0;

  // Concurrent branches run as join_none processes that set these flags,
  // because Verilator's split output loses the sync object of fork-join.
  bit   side_done [2];

  realtime core_high;
  realtime core_low;

  // The high and low phases are whole picoseconds that add up to the period,
  // so 1.111 ns is kept exactly instead of drifting by rounding.
  initial begin : core_clock
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps = int'(period_ns * 1000.0);
    core_high = real'(period_ps / 2) / 1000.0;
    core_low  = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low);
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
    end
  end

  initial begin : reg_clock
    #(1.37);
    forever begin
      clk_reg = 1'b1;
      #(2.5);
      clk_reg = 1'b0;
      #(2.5);
    end
  end

  initial begin : tap_clock
    #(6.53);
    forever begin
      wait (tck_running);
      tck = 1'b1;
      #(10.0);
      tck = 1'b0;
      #(10.0);
    end
  end

  longint core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         trst_n     = 1'b1;

  logic         noc_valid = 1'b0;
  logic         noc_ready;
  logic [511:0] noc_data  = '0;
  logic         noc_last  = 1'b0;

  logic         l2_rd_valid   [4];
  logic         l2_rd_ready   [4];
  logic [42:0]  l2_rd_addr    [4];
  logic [5:0]   l2_rd_tag     [4];
  logic         l2_fill_valid [4];
  logic         l2_fill_ready [4];
  logic [5:0]   l2_fill_tag   [4];
  logic [255:0] l2_fill_data  [4];
  logic         l2_wb_valid   [4];
  logic         l2_wb_ready   [4];
  logic [42:0]  l2_wb_addr    [4];
  logic [255:0] l2_wb_data    [4];

  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [3:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  initial begin
    for (int s = 0; s < 4; s++) begin
      l2_rd_ready[s]   = 1'b0;
      l2_fill_valid[s] = 1'b0;
      l2_fill_tag[s]   = '0;
      l2_fill_data[s]  = '0;
      l2_wb_ready[s]   = 1'b0;
    end
  end

  rce dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .noc_valid       (noc_valid),
    .noc_ready       (noc_ready),
    .noc_data        (noc_data),
    .noc_last        (noc_last),
    .l2_0_rd_valid   (l2_rd_valid[0]),
    .l2_0_rd_ready   (l2_rd_ready[0]),
    .l2_0_rd_addr    (l2_rd_addr[0]),
    .l2_0_rd_tag     (l2_rd_tag[0]),
    .l2_0_fill_valid (l2_fill_valid[0]),
    .l2_0_fill_ready (l2_fill_ready[0]),
    .l2_0_fill_tag   (l2_fill_tag[0]),
    .l2_0_fill_data  (l2_fill_data[0]),
    .l2_0_wb_valid   (l2_wb_valid[0]),
    .l2_0_wb_ready   (l2_wb_ready[0]),
    .l2_0_wb_addr    (l2_wb_addr[0]),
    .l2_0_wb_data    (l2_wb_data[0]),
    .l2_1_rd_valid   (l2_rd_valid[1]),
    .l2_1_rd_ready   (l2_rd_ready[1]),
    .l2_1_rd_addr    (l2_rd_addr[1]),
    .l2_1_rd_tag     (l2_rd_tag[1]),
    .l2_1_fill_valid (l2_fill_valid[1]),
    .l2_1_fill_ready (l2_fill_ready[1]),
    .l2_1_fill_tag   (l2_fill_tag[1]),
    .l2_1_fill_data  (l2_fill_data[1]),
    .l2_1_wb_valid   (l2_wb_valid[1]),
    .l2_1_wb_ready   (l2_wb_ready[1]),
    .l2_1_wb_addr    (l2_wb_addr[1]),
    .l2_1_wb_data    (l2_wb_data[1]),
    .l2_2_rd_valid   (l2_rd_valid[2]),
    .l2_2_rd_ready   (l2_rd_ready[2]),
    .l2_2_rd_addr    (l2_rd_addr[2]),
    .l2_2_rd_tag     (l2_rd_tag[2]),
    .l2_2_fill_valid (l2_fill_valid[2]),
    .l2_2_fill_ready (l2_fill_ready[2]),
    .l2_2_fill_tag   (l2_fill_tag[2]),
    .l2_2_fill_data  (l2_fill_data[2]),
    .l2_2_wb_valid   (l2_wb_valid[2]),
    .l2_2_wb_ready   (l2_wb_ready[2]),
    .l2_2_wb_addr    (l2_wb_addr[2]),
    .l2_2_wb_data    (l2_wb_data[2]),
    .l2_3_rd_valid   (l2_rd_valid[3]),
    .l2_3_rd_ready   (l2_rd_ready[3]),
    .l2_3_rd_addr    (l2_rd_addr[3]),
    .l2_3_rd_tag     (l2_rd_tag[3]),
    .l2_3_fill_valid (l2_fill_valid[3]),
    .l2_3_fill_ready (l2_fill_ready[3]),
    .l2_3_fill_tag   (l2_fill_tag[3]),
    .l2_3_fill_data  (l2_fill_data[3]),
    .l2_3_wb_valid   (l2_wb_valid[3]),
    .l2_3_wb_ready   (l2_wb_ready[3]),
    .l2_3_wb_addr    (l2_wb_addr[3]),
    .l2_3_wb_data    (l2_wb_data[3]),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    if (error_count >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  `include "rce_tb_fp.svh"
  `include "rce_tb_models.svh"
  `include "rce_tb_host.svh"
  `include "rce_tb_tests.svh"

endmodule
