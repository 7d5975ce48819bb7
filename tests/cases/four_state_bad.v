// =============================================================================
// four_state_bad.v         rce netlist whose TAP modes ignore TRST
// =============================================================================

// The mode and TDO flops take trst_n as a synchronous clear on TCK, as in
// case E1 of the rce Design Review, so they stay X while TCK is stopped.
// The other outputs are tied, and only the TAP and what follows it fail.

module rce (
  input          clk_core,
  input          rst_core_n,
  input          clk_reg,
  input          rst_reg_n,
  input          noc_valid,
  output         noc_ready,
  input  [511:0] noc_data,
  input          noc_last,
  output         l2_0_rd_valid,
  input          l2_0_rd_ready,
  output [42:0]  l2_0_rd_addr,
  output [5:0]   l2_0_rd_tag,
  input          l2_0_fill_valid,
  output         l2_0_fill_ready,
  input  [5:0]   l2_0_fill_tag,
  input  [255:0] l2_0_fill_data,
  output         l2_0_wb_valid,
  input          l2_0_wb_ready,
  output [42:0]  l2_0_wb_addr,
  output [255:0] l2_0_wb_data,
  output         l2_1_rd_valid,
  input          l2_1_rd_ready,
  output [42:0]  l2_1_rd_addr,
  output [5:0]   l2_1_rd_tag,
  input          l2_1_fill_valid,
  output         l2_1_fill_ready,
  input  [5:0]   l2_1_fill_tag,
  input  [255:0] l2_1_fill_data,
  output         l2_1_wb_valid,
  input          l2_1_wb_ready,
  output [42:0]  l2_1_wb_addr,
  output [255:0] l2_1_wb_data,
  output         l2_2_rd_valid,
  input          l2_2_rd_ready,
  output [42:0]  l2_2_rd_addr,
  output [5:0]   l2_2_rd_tag,
  input          l2_2_fill_valid,
  output         l2_2_fill_ready,
  input  [5:0]   l2_2_fill_tag,
  input  [255:0] l2_2_fill_data,
  output         l2_2_wb_valid,
  input          l2_2_wb_ready,
  output [42:0]  l2_2_wb_addr,
  output [255:0] l2_2_wb_data,
  output         l2_3_rd_valid,
  input          l2_3_rd_ready,
  output [42:0]  l2_3_rd_addr,
  output [5:0]   l2_3_rd_tag,
  input          l2_3_fill_valid,
  output         l2_3_fill_ready,
  input  [5:0]   l2_3_fill_tag,
  input  [255:0] l2_3_fill_data,
  output         l2_3_wb_valid,
  input          l2_3_wb_ready,
  output [42:0]  l2_3_wb_addr,
  output [255:0] l2_3_wb_data,
  input          reg_req,
  input          reg_we,
  input  [3:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  input          tck,
  input          trst_n,
  input          tms,
  input          tdi,
  output         tdo,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  wire low;
  wire high;
  wire tck_n;
  wire test_mode;
  wire test_mode_d;
  wire test_mode_qn;
  wire bist_mode_qn;
  wire bist_start_qn;
  wire bist_mode_tck;
  wire bist_start_tck;
  wire bist_mode_meta;
  wire bist_start_meta;
  wire bist_mode_meta_qn;
  wire bist_start_meta_qn;
  wire bist_mode_core_qn;
  wire bist_start_core_qn;
  wire bist_mode_core;
  wire bist_start_core;
  wire tdo_d;
  wire tdo_qn;
  wire [3:0] state_qn;
  wire [3:0] instruction_qn;
  wire [7:0] slice0_scan;
  wire [7:0] slice1_scan;
  wire [7:0] slice2_scan;

  TIELOx1_ASAP7_75t_L u_low (.L(low));
  TIEHIx1_ASAP7_75t_L u_high (.H(high));

  // Controller and instruction, cleared by TRST as they must be
  DFFASRHQNx1_ASAP7_75t_R \u_tap.g_state[0].u_state.u_flop  (.CLK(tck), .D(high), .QN(state_qn[0]), .RESETN(high), .SETN(trst_n));
  DFFASRHQNx1_ASAP7_75t_R \u_tap.g_state[1].u_state.u_flop  (.CLK(tck), .D(high), .QN(state_qn[1]), .RESETN(high), .SETN(trst_n));
  DFFASRHQNx1_ASAP7_75t_R \u_tap.g_state[2].u_state.u_flop  (.CLK(tck), .D(high), .QN(state_qn[2]), .RESETN(high), .SETN(trst_n));
  DFFASRHQNx1_ASAP7_75t_R \u_tap.g_state[3].u_state.u_flop  (.CLK(tck), .D(high), .QN(state_qn[3]), .RESETN(high), .SETN(trst_n));
  DFFASRHQNx1_ASAP7_75t_R \u_tap.g_instruction[0].u_instruction.u_flop  (.CLK(tck), .D(high), .QN(instruction_qn[0]), .RESETN(high), .SETN(trst_n));
  DFFASRHQNx1_ASAP7_75t_R \u_tap.g_instruction[1].u_instruction.u_flop  (.CLK(tck), .D(low), .QN(instruction_qn[1]), .RESETN(trst_n), .SETN(high));
  DFFASRHQNx1_ASAP7_75t_R \u_tap.g_instruction[2].u_instruction.u_flop  (.CLK(tck), .D(low), .QN(instruction_qn[2]), .RESETN(trst_n), .SETN(high));
  DFFASRHQNx1_ASAP7_75t_R \u_tap.g_instruction[3].u_instruction.u_flop  (.CLK(tck), .D(low), .QN(instruction_qn[3]), .RESETN(trst_n), .SETN(high));

  // Mode and TDO flops with a TRST that needs a TCK edge
  AND2x2_ASAP7_75t_L u_test_mode_clear (.A(trst_n), .B(instruction_qn[0]), .Y(test_mode_d));
  DFFHQNx1_ASAP7_75t_L \u_tap.u_test_mode.u_flop  (.CLK(tck), .D(test_mode_d), .QN(test_mode_qn));
  DFFHQNx1_ASAP7_75t_L \u_tap.u_bist_mode.u_flop  (.CLK(tck), .D(test_mode_d), .QN(bist_mode_qn));
  DFFHQNx1_ASAP7_75t_L \u_tap.u_bist_start.u_flop  (.CLK(tck), .D(test_mode_d), .QN(bist_start_qn));
  INVx1_ASAP7_75t_L u_test_mode (.A(test_mode_qn), .Y(test_mode));
  INVx1_ASAP7_75t_L u_bist_mode (.A(bist_mode_qn), .Y(bist_mode_tck));
  INVx1_ASAP7_75t_L u_bist_start (.A(bist_start_qn), .Y(bist_start_tck));

  INVx1_ASAP7_75t_L u_tck_n (.A(tck), .Y(tck_n));
  AND2x2_ASAP7_75t_L u_tdo_clear (.A(trst_n), .B(state_qn[0]), .Y(tdo_d));
  DFFHQNx1_ASAP7_75t_L \u_tap.u_tdo.u_flop  (.CLK(tck_n), .D(tdo_d), .QN(tdo_qn));
  INVx1_ASAP7_75t_L u_tdo (.A(tdo_qn), .Y(tdo));

  // BIST mode and start synchronizers
  DFFHQNx1_ASAP7_75t_L \u_sync_bist_mode.meta_reg  (.CLK(clk_core), .D(bist_mode_tck), .QN(bist_mode_meta_qn));
  INVx1_ASAP7_75t_L u_bist_mode_meta (.A(bist_mode_meta_qn), .Y(bist_mode_meta));
  DFFHQNx1_ASAP7_75t_L \u_sync_bist_mode.q_reg  (.CLK(clk_core), .D(bist_mode_meta), .QN(bist_mode_core_qn));
  INVx1_ASAP7_75t_L u_bist_mode_core (.A(bist_mode_core_qn), .Y(bist_mode_core));
  DFFHQNx1_ASAP7_75t_L \u_sync_bist_start.meta_reg  (.CLK(clk_core), .D(bist_start_tck), .QN(bist_start_meta_qn));
  INVx1_ASAP7_75t_L u_bist_start_meta (.A(bist_start_meta_qn), .Y(bist_start_meta));
  DFFHQNx1_ASAP7_75t_L \u_sync_bist_start.q_reg  (.CLK(clk_core), .D(bist_start_meta), .QN(bist_start_core_qn));
  INVx1_ASAP7_75t_L u_bist_start_core (.A(bist_start_core_qn), .Y(bist_start_core));

  // Slices
  rce_slice u_slice0 (.test_mode(test_mode), .bist_mode(bist_mode_core), .bist_start(bist_start_core), .scan_in(scan_in), .scan_out(slice0_scan));
  rce_slice u_slice1 (.test_mode(test_mode), .bist_mode(bist_mode_core), .bist_start(bist_start_core), .scan_in(slice0_scan), .scan_out(slice1_scan));
  rce_slice u_slice2 (.test_mode(test_mode), .bist_mode(bist_mode_core), .bist_start(bist_start_core), .scan_in(slice1_scan), .scan_out(slice2_scan));
  rce_slice u_slice3 (.test_mode(test_mode), .bist_mode(bist_mode_core), .bist_start(bist_start_core), .scan_in(slice2_scan), .scan_out(scan_out));

  // Tied outputs
  assign noc_ready       = low;
  assign l2_0_rd_valid   = low;
  assign l2_0_fill_ready = low;
  assign l2_0_wb_valid   = low;
  assign l2_1_rd_valid   = low;
  assign l2_1_fill_ready = low;
  assign l2_1_wb_valid   = low;
  assign l2_2_rd_valid   = low;
  assign l2_2_fill_ready = low;
  assign l2_2_wb_valid   = low;
  assign l2_3_rd_valid   = low;
  assign l2_3_fill_ready = low;
  assign l2_3_wb_valid   = low;
  assign reg_ack         = low;

endmodule

module rce_slice (
  input        test_mode,
  input        bist_mode,
  input        bist_start,
  input  [7:0] scan_in,
  output [7:0] scan_out
);

  assign scan_out = scan_in;

endmodule
