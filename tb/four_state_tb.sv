// =============================================================================
// four_state_tb.sv         Four-state reset of the rce netlist
// =============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_core   = 1'b0;
  logic clk_reg    = 1'b0;
  logic tck        = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n  = 1'b1;
  logic trst_n     = 1'b1;

  always #0.5555 clk_core = ~clk_core;
  always #2.5    clk_reg  = ~clk_reg;

  // ===========================================================================
  // Inputs held idle
  // ===========================================================================

  logic         noc_valid = 1'b0;
  logic [511:0] noc_data  = '0;
  logic         noc_last  = 1'b0;
  logic [3:0]   l2_rd_ready   = '0;
  logic [3:0]   l2_fill_valid = '0;
  logic [5:0]   l2_fill_tag   = '0;
  logic [255:0] l2_fill_data  = '0;
  logic [3:0]   l2_wb_ready   = '0;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [3:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         tms       = 1'b1;
  logic         tdi       = 1'b0;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;

  // ===========================================================================
  // Netlist
  // ===========================================================================

  wire        noc_ready;
  wire [3:0]  l2_rd_valid;
  wire [3:0]  l2_fill_ready;
  wire [3:0]  l2_wb_valid;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        tdo;
  wire [7:0]  scan_out;

  wire [42:0]  l2_0_rd_addr, l2_1_rd_addr, l2_2_rd_addr, l2_3_rd_addr;
  wire [5:0]   l2_0_rd_tag, l2_1_rd_tag, l2_2_rd_tag, l2_3_rd_tag;
  wire [42:0]  l2_0_wb_addr, l2_1_wb_addr, l2_2_wb_addr, l2_3_wb_addr;
  wire [255:0] l2_0_wb_data, l2_1_wb_data, l2_2_wb_data, l2_3_wb_data;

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
    .l2_0_rd_addr    (l2_0_rd_addr),
    .l2_0_rd_tag     (l2_0_rd_tag),
    .l2_0_fill_valid (l2_fill_valid[0]),
    .l2_0_fill_ready (l2_fill_ready[0]),
    .l2_0_fill_tag   (l2_fill_tag),
    .l2_0_fill_data  (l2_fill_data),
    .l2_0_wb_valid   (l2_wb_valid[0]),
    .l2_0_wb_ready   (l2_wb_ready[0]),
    .l2_0_wb_addr    (l2_0_wb_addr),
    .l2_0_wb_data    (l2_0_wb_data),
    .l2_1_rd_valid   (l2_rd_valid[1]),
    .l2_1_rd_ready   (l2_rd_ready[1]),
    .l2_1_rd_addr    (l2_1_rd_addr),
    .l2_1_rd_tag     (l2_1_rd_tag),
    .l2_1_fill_valid (l2_fill_valid[1]),
    .l2_1_fill_ready (l2_fill_ready[1]),
    .l2_1_fill_tag   (l2_fill_tag),
    .l2_1_fill_data  (l2_fill_data),
    .l2_1_wb_valid   (l2_wb_valid[1]),
    .l2_1_wb_ready   (l2_wb_ready[1]),
    .l2_1_wb_addr    (l2_1_wb_addr),
    .l2_1_wb_data    (l2_1_wb_data),
    .l2_2_rd_valid   (l2_rd_valid[2]),
    .l2_2_rd_ready   (l2_rd_ready[2]),
    .l2_2_rd_addr    (l2_2_rd_addr),
    .l2_2_rd_tag     (l2_2_rd_tag),
    .l2_2_fill_valid (l2_fill_valid[2]),
    .l2_2_fill_ready (l2_fill_ready[2]),
    .l2_2_fill_tag   (l2_fill_tag),
    .l2_2_fill_data  (l2_fill_data),
    .l2_2_wb_valid   (l2_wb_valid[2]),
    .l2_2_wb_ready   (l2_wb_ready[2]),
    .l2_2_wb_addr    (l2_2_wb_addr),
    .l2_2_wb_data    (l2_2_wb_data),
    .l2_3_rd_valid   (l2_rd_valid[3]),
    .l2_3_rd_ready   (l2_rd_ready[3]),
    .l2_3_rd_addr    (l2_3_rd_addr),
    .l2_3_rd_tag     (l2_3_rd_tag),
    .l2_3_fill_valid (l2_fill_valid[3]),
    .l2_3_fill_ready (l2_fill_ready[3]),
    .l2_3_fill_tag   (l2_fill_tag),
    .l2_3_fill_data  (l2_fill_data),
    .l2_3_wb_valid   (l2_wb_valid[3]),
    .l2_3_wb_ready   (l2_wb_ready[3]),
    .l2_3_wb_addr    (l2_3_wb_addr),
    .l2_3_wb_data    (l2_3_wb_data),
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
  // Samples
  // ===========================================================================

  // The TAP flops and the second synchronizer stages are read at their QN
  // pins, because instance names survive the layout flow and net names may not.
  wire [3:0] tap_state = ~{
    dut.\u_tap.g_state[3].u_state.u_flop .QN,
    dut.\u_tap.g_state[2].u_state.u_flop .QN,
    dut.\u_tap.g_state[1].u_state.u_flop .QN,
    dut.\u_tap.g_state[0].u_state.u_flop .QN
  };

  wire [3:0] tap_instruction = ~{
    dut.\u_tap.g_instruction[3].u_instruction.u_flop .QN,
    dut.\u_tap.g_instruction[2].u_instruction.u_flop .QN,
    dut.\u_tap.g_instruction[1].u_instruction.u_flop .QN,
    dut.\u_tap.g_instruction[0].u_instruction.u_flop .QN
  };

  wire tap_test_mode  = ~dut.\u_tap.u_test_mode.u_flop .QN;
  wire tap_bist_mode  = ~dut.\u_tap.u_bist_mode.u_flop .QN;
  wire tap_bist_start = ~dut.\u_tap.u_bist_start.u_flop .QN;
  wire core_bist_mode  = ~dut.\u_sync_bist_mode.q_reg .QN;
  wire core_bist_start = ~dut.\u_sync_bist_start.q_reg .QN;

  wire [3:0] slice_test_mode = {
    dut.u_slice3.test_mode, dut.u_slice2.test_mode,
    dut.u_slice1.test_mode, dut.u_slice0.test_mode
  };

  wire [3:0] slice_bist_mode = {
    dut.u_slice3.bist_mode, dut.u_slice2.bist_mode,
    dut.u_slice1.bist_mode, dut.u_slice0.bist_mode
  };

  wire [3:0] slice_bist_start = {
    dut.u_slice3.bist_start, dut.u_slice2.bist_start,
    dut.u_slice1.bist_start, dut.u_slice0.bist_start
  };

  // Control outputs, in the order that control_name gives. scan_out is not
  // one: it shows the last flop of its chain, a data register that no reset
  // clears.
  localparam int CONTROLS = 15;

  wire [CONTROLS-1:0] controls = {tdo, reg_ack, l2_wb_valid, l2_fill_ready, l2_rd_valid, noc_ready};

  function automatic string control_name(input int index);
    if (index == 0) return "noc_ready";
    if (index < 5) return $sformatf("l2_%0d_rd_valid", index - 1);
    if (index < 9) return $sformatf("l2_%0d_fill_ready", index - 5);
    if (index < 13) return $sformatf("l2_%0d_wb_valid", index - 9);
    if (index == 13) return "reg_ack";
    return "tdo";
  endfunction

  // One line per signal: phase, name, value and the expected value, where
  // "known" takes any value without X or Z
  task automatic report(input string phase, input string name, input logic [3:0] value,
                        input int width, input string expected);
    string text = "";
    for (int b = width - 1; b >= 0; b--) begin
      text = {text, $sformatf("%b", value[b])};
    end
    $display("sample %s %s %s %s", phase, name, text, expected);
  endtask

  task automatic sample(input string phase);
    for (int index = 0; index < CONTROLS; index++) begin
      report(phase, control_name(index), controls[index], 1, "known");
    end
    report(phase, "tap_state", tap_state, 4, "1111");
    report(phase, "tap_instruction", tap_instruction, 4, "0001");
    report(phase, "tap_test_mode", tap_test_mode, 1, "0");
    report(phase, "tap_bist_mode", tap_bist_mode, 1, "0");
    report(phase, "tap_bist_start", tap_bist_start, 1, "0");
    report(phase, "core_bist_mode", core_bist_mode, 1, "0");
    report(phase, "core_bist_start", core_bist_start, 1, "0");
    report(phase, "slice_test_mode", slice_test_mode, 4, "0000");
    report(phase, "slice_bist_mode", slice_bist_mode, 4, "0000");
    report(phase, "slice_bist_start", slice_bist_start, 4, "0000");
  endtask

  // Every falling clk_core edge while watching, the first X or Z of each
  // control output is reported
  logic                watching = 1'b0;
  logic [CONTROLS-1:0] unknown  = '0;
  int                  watched  = 0;

  always @(negedge clk_core) begin
    if (watching) begin
      watched++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1 && !unknown[index]) begin
          unknown[index] = 1'b1;
          $display("unknown %0t %s %b", $realtime, control_name(index), controls[index]);
        end
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // All three resets fall together while TCK stands still. TRST is released
  // after 20 ns, the core and register resets after 60 ns (54 clk_core and
  // 12 clk_reg cycles). The outputs are watched from 20 ns into the reset to
  // 40 ns after its release, and sampled at both ends of that span.
  initial begin
    #1;
    // No model may start the TAP flops at a known value
    report("start", "tap_state", tap_state, 4, "xxxx");
    report("start", "tap_test_mode", tap_test_mode, 1, "x");

    #1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    trst_n     = 1'b0;

    #20;
    trst_n   = 1'b1;
    watching = 1'b1;

    #39.9;
    sample("reset");
    #0.1;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;

    #40;
    sample("released");
    $display("watched %0d clk_core edges", watched);
    $display("four_state_tb: done at %0t ps", $realtime);
    $finish;
  end

endmodule
