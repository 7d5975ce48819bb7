// =============================================================================
// rce_tb_host.svh          Register, TAP and reset masters of the testbench
// =============================================================================

localparam logic [3:0]  REG_STATUS    = 4'h8;
localparam logic [3:0]  REG_PUSHED    = 4'h9;
localparam logic [3:0]  REG_COMPLETED = 4'hA;
localparam logic [3:0]  REG_LEVEL     = 4'hB;
localparam logic [3:0]  REG_INFO      = 4'hC;
localparam logic [31:0] IDCODE_VALUE  = 32'h1ACE_0001;

longint unsigned host_random;
realtime         watchdog_ns = 200000.0;
realtime         test_start_ns = 0.0;

// =============================================================================
// Register port master
// =============================================================================

bit reg_abort       = 1'b0;
int reg_gap_percent = 30;

// The clk_reg edges fall at 1.37 ns plus whole periods
localparam longint REG_EDGE_PS  = 1370;
localparam longint REG_CLOCK_PS = 5000;
localparam realtime REG_DRIVE_NS = 0.5;

// The master drives its outputs half a nanosecond after a clk_reg edge,
// because Verilator lets a process woken by an edge change what the
// design samples at that same edge.
task automatic reg_leave_edge();
  longint now_ps;
  now_ps = longint'($realtime * 1000.0 + 0.5);
  if (now_ps >= REG_EDGE_PS && (now_ps - REG_EDGE_PS) % REG_CLOCK_PS == 0) #(REG_DRIVE_NS);
endtask

// Starts a transfer now and returns after its acknowledge, or with done = 0
// when a register reset cuts it short
task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                          output logic [31:0] read_value, output bit done);
  int waited;
  done       = 1'b0;
  read_value = '0;
  waited     = 0;
  reg_leave_edge();
  if (!rst_reg_n || reg_abort) return;
  reg_req   = 1'b1;
  reg_we    = write;
  reg_addr  = address;
  reg_wdata = write ? data : 32'(next_random(host_random));
  forever begin
    @(posedge clk_reg);
    if (!rst_reg_n || reg_abort) return;
    if (reg_ack) begin
      read_value = reg_rdata;
      done       = 1'b1;
      break;
    end
    waited++;
    if (waited > 4000) begin
      fail($sformatf("register %s of address %h not acknowledged", write ? "write" : "read", address));
      break;
    end
  end
  #(REG_DRIVE_NS);
  if (!reg_abort) reg_req = 1'b0;
  if (done && write && read_value != 32'd0) fail($sformatf("reg_rdata %h on a write acknowledge", read_value));
  if (random_percent(host_random, reg_gap_percent)) begin
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
  end
endtask

task automatic reg_write(input logic [3:0] address, input logic [31:0] data);
  logic [31:0] unused;
  bit          done;
  reg_access(1'b1, address, data, unused, done);
  if (!done) fail($sformatf("register write to %h cut short", address));
endtask

task automatic reg_read(input logic [3:0] address, output logic [31:0] value);
  bit done;
  reg_access(1'b0, address, 32'd0, value, done);
  if (!done) fail($sformatf("register read of %h cut short", address));
endtask

// =============================================================================
// Resets
// =============================================================================

// A reset drops the bench's side of every transfer in that domain at once
task automatic assert_core_reset();
  rst_core_n  = 1'b0;
  noc_valid   <= 1'b0;
  noc_holding = 1'b0;
  noc_queue.delete();
  l2_reset_drop();
  drop_unfinished();
endtask

// Every core port sees an access in the first cycle after the release
task automatic release_core_reset();
  rst_core_n = 1'b1;
  noc_present();
  for (int s = 0; s < 4; s++) begin
    l2_rd_ready[s]   <= 1'b1;
    l2_wb_ready[s]   <= 1'b1;
    wb_phase_high[s] = 1'b1;
    wb_phase_left[s] = 8;
  end
endtask

task automatic assert_reg_reset();
  rst_reg_n = 1'b0;
  reg_abort = 1'b1;
  reg_req   = 1'b0;
endtask

task automatic release_reg_reset();
  rst_reg_n = 1'b1;
  reg_abort = 1'b0;
endtask

// Minimum lengths of the specification
localparam realtime CORE_RESET_NS = 40.0;
localparam realtime REG_RESET_NS  = 20.0;
localparam realtime TRST_NS       = 10.0;

task automatic core_reset_pulse();
  assert_core_reset();
  #(CORE_RESET_NS);
  release_core_reset();
endtask

// Power-on: all three resets, with TCK stopped when asked. trst_n gets a
// real falling edge, since a two-state simulator starts it at 0 without one
// and the TAP flops clear only on that edge.
task automatic start_up(input bit tck_stopped);
  logic [31:0] status;
  note($sformatf("clk_core period %0.3f ns, seed %h", period_ns, seed));
  epoch.delete();
  completed_seen = 0;
  rst_core_n  = 1'b0;
  rst_reg_n   = 1'b0;
  trst_n      = 1'b1;
  tck_running = !tck_stopped;
  #(1.0);
  trst_n = 1'b0;
  #(TRST_NS + 1.0);
  trst_n = 1'b1;
  #(REG_RESET_NS);
  release_reg_reset();
  #(CORE_RESET_NS - REG_RESET_NS);
  release_core_reset();
  @(posedge clk_reg);
  wait_core_ready();
  reg_write(REG_STATUS, 32'h2);
  reg_read(REG_STATUS, status);
  if (status[2:0] != 3'b000) fail($sformatf("STATUS %h after power-on reset and clear", status));
endtask

task automatic wait_core_ready();
  logic [31:0] status;
  for (int i = 0; i < 100; i++) begin
    reg_read(REG_STATUS, status);
    if (!status[0]) return;
  end
  fail("STATUS.core_in_reset stays set");
endtask

// =============================================================================
// Descriptors
// =============================================================================

logic [47:0] region_next;

// Fresh address space, aligned to 1 MiB, with a random line offset
function automatic logic [47:0] new_region(input longint unsigned span_bytes);
  logic [47:0] base;
  base        = region_next + 48'(random_range(host_random, 0, 255) * 128);
  region_next = region_next + 48'(((span_bytes + 64'h20_0000) >> 20) << 20);
  return base;
endfunction

function automatic longint unsigned descriptor_span(input longint unsigned s0, input int e0, input longint unsigned s1,
                                                    input int e1, input longint unsigned s2, input int e2);
  return s0 * longint'(e0 - 1) + s1 * longint'(e1 - 1) + s2 * longint'(e2 - 1) + 128;
endfunction

// Extents are counts here; the register form is the count minus one. The
// low seven bits of the base and strides carry noise, which must be ignored.
function automatic int new_descriptor(input logic [47:0] base, input bit fmt, input bit op,
                                      input logic [31:0] s0, input int e0,
                                      input logic [31:0] s1, input int e1,
                                      input logic [31:0] s2, input int e2,
                                      input int unsigned special_permille, input int unsigned special_kinds);
  descriptor_t d;
  int          index;
  index              = descriptors.size();
  d.base             = {base[47:7], 7'(next_random(host_random))};
  d.fmt              = fmt;
  d.op               = op;
  d.stride0          = {s0[31:7], 7'(next_random(host_random))};
  d.stride1          = {s1[31:7], 7'(next_random(host_random))};
  d.stride2          = {s2[31:7], 7'(next_random(host_random))};
  d.extent0          = 16'(e0 - 1);
  d.extent1          = 16'(e1 - 1);
  d.extent2          = 16'(e2 - 1);
  d.id               = 16'(index * 16'h9E37 + int'(seed[15:0]));
  d.data_seed        = mix64(seed ^ (64'(index) << 40) ^ 64'h00C0_FFEE);
  d.special_permille = 10'(special_permille);
  d.special_kinds    = 4'(special_kinds);
  d.arith            = 1'b0;
  d.arith_combo      = 2'd0;
  d.arith_lanes      = 1'b0;
  d.align            = 1'b0;
  d.extra_last_beat  = '1;
  descriptors.push_back(d);
  desc_updates.push_back(0);
  desc_written.push_back(0);
  desc_committed.push_back(1'b0);
  return index;
endfunction

// One descriptor per format and operation from the vector file, on lines of
// their own, with the old values preloaded into the L2 model
function automatic int new_arith_descriptor(input int combo);
  int lines, index;
  logic [47:0] base;
  lines = (arith_list[combo].size() + 31) / 32;
  if (lines == 0) lines = 1;
  base  = new_region(64'(lines) * 128);
  index = new_descriptor(base, combo[1], combo[0], 32'd128, lines, 32'd0, 1, 32'd0, 1, 0, 6);
  descriptors[index].arith       = 1'b1;
  descriptors[index].arith_combo = 2'(combo);
  return index;
endfunction

function automatic logic [31:0] descriptor_word(input descriptor_t d, input int w);
  /* verilator no_inline_task */
  case (w)
    0:       return d.base[31:0];
    1:       return {14'd0, d.op, d.fmt, d.base[47:32]};
    2:       return d.stride0;
    3:       return d.stride1;
    4:       return d.stride2;
    5:       return {d.extent1, d.extent0};
    6:       return {16'd0, d.extent2};
    default: return {16'd0, d.id};
  endcase
endfunction

task automatic write_descriptor_words(input int index);
  for (int w = 0; w < 7; w++) reg_write(4'(w), descriptor_word(descriptors[index], w));
endtask

// DESC7 is acknowledged only after the core has queued the descriptor
task automatic push_descriptor(input int index);
  write_descriptor_words(index);
  reg_write(4'h7, descriptor_word(descriptors[index], 7));
  epoch.push_back(index);
endtask

task automatic commit_and_push(input int index);
  commit_descriptor(index);
  push_descriptor(index);
endtask

// =============================================================================
// Completion and end checks
// =============================================================================

task automatic poll_completed();
  logic [31:0] value;
  int          count;
  reg_read(REG_COMPLETED, value);
  count = int'(value[15:0]);
  if (count < completed_seen) begin
    fail($sformatf("COMPLETED count fell from %0d to %0d", completed_seen, count));
  end else if (count > epoch.size()) begin
    fail($sformatf("COMPLETED count %0d exceeds the %0d descriptors pushed", count, epoch.size()));
  end else begin
    if (count > 0 && value[31:16] != descriptors[epoch[count - 1]].id) begin
      fail($sformatf("COMPLETED id %h, descriptor %0d in push order has id %h", value[31:16], count,
                     descriptors[epoch[count - 1]].id));
    end
    for (int k = completed_seen; k < count; k++) begin
      if (desc_written[epoch[k]] != desc_updates[epoch[k]]) begin
        fail($sformatf("descriptor %0d (id %h) reported complete with %0d of %0d sectors written back",
                       epoch[k], descriptors[epoch[k]].id, desc_written[epoch[k]], desc_updates[epoch[k]]));
      end
    end
    completed_seen = count;
  end
endtask

task automatic wait_completed(input int target, input realtime timeout_ns);
  realtime start;
  start = $realtime;
  while (completed_seen < target && error_count == 0) begin
    poll_completed();
    if ($realtime - start > timeout_ns) begin
      fail($sformatf("%0d of %0d descriptors completed after %0.0f ns", completed_seen, target, timeout_ns));
      return;
    end
    repeat (random_range(host_random, 0, 8)) @(posedge clk_reg);
  end
endtask

int level_queue_max = 0;
int level_open_max  = 0;

task automatic check_level_bounds();
  logic [31:0] level;
  reg_read(REG_LEVEL, level);
  if (int'(level[6:0]) > level_queue_max) level_queue_max = int'(level[6:0]);
  if (int'(level[11:8]) > level_open_max) level_open_max = int'(level[11:8]);
  if (level[6:0] > 7'd64) fail($sformatf("LEVEL queue occupancy %0d above 64", level[6:0]));
  if (level[11:8] > 4'd8) fail($sformatf("LEVEL open descriptors %0d above 8", level[11:8]));
endtask

// Everything pushed must finish, and every sector the scoreboard tracks must
// hold its expected value in the L2 model
task automatic final_checks(input bit expect_last_error);
  logic [31:0] value;
  int          sectors, pending;
  wait_completed(epoch.size(), 100000.0);
  repeat (64) @(posedge clk_core);

  reg_read(REG_PUSHED, value);
  if (int'(value[15:0]) != epoch.size()) fail($sformatf("PUSHED %0d, %0d descriptors pushed", value[15:0], epoch.size()));
  reg_read(REG_LEVEL, value);
  if (value[6:0] != 0 || value[11:8] != 0) fail($sformatf("LEVEL %h after the last completion", value));
  reg_read(REG_STATUS, value);
  if (value[0]) fail("STATUS.core_in_reset set at the end");
  if (value[2] != expect_last_error) fail($sformatf("STATUS.noc_last_error %0d at the end", value[2]));

  if (noc_queue.size() != 0 || noc_holding) fail($sformatf("%0d NoC beats never taken", noc_queue.size() + noc_holding));
  for (int s = 0; s < 4; s++) begin
    if (reads_open[s] != 0) fail($sformatf("slice %0d: %0d reads without an accepted fill", s, reads_open[s]));
  end

  pending = 0;
  foreach (expect_queue[sector]) begin
    if (expect_queue[sector].size() != 0) begin
      pending++;
      if (pending <= 4) fail($sformatf("sector %h: %0d updates never written back", sector, expect_queue[sector].size()));
    end
  end

  sectors = 0;
  foreach (expect_value[sector]) begin
    sectors++;
    if (l2_read_memory(sector) != expect_value[sector]) begin
      fail($sformatf("sector %h holds %h, expected %h", sector, l2_read_memory(sector), expect_value[sector]));
    end
  end
  note($sformatf("checked %0d sectors, %0d descriptors, %0d NoC beats, reads %0d/%0d/%0d/%0d, writebacks %0d/%0d/%0d/%0d",
                 sectors, epoch.size(), noc_beats, slice_reads[0], slice_reads[1], slice_reads[2], slice_reads[3],
                 slice_writebacks[0], slice_writebacks[1], slice_writebacks[2], slice_writebacks[3]));
endtask

// =============================================================================
// TAP master
// =============================================================================

// TMS and TDI change right after a falling edge. TDO is strobed on the next
// falling edge, before that edge updates it, so a step returns the bit that
// the rising edge in between shifted out.
task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
  tms <= tms_value;
  tdi <= tdi_value;
  @(negedge tck);
  tdo_value = tdo;
endtask

task automatic tap_start();
  tck_running = 1'b1;
  @(negedge tck);
endtask

task automatic tap_idle(input int cycles);
  bit unused;
  for (int i = 0; i < cycles; i++) tap_step(1'b0, 1'b0, unused);
endtask

task automatic tap_reset_by_tms();
  bit unused;
  for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

// From Run-Test/Idle back to Run-Test/Idle
task automatic tap_shift_ir(input logic [3:0] value, output logic [3:0] captured);
  bit unused;
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  for (int i = 0; i < 4; i++) tap_step(i == 3, value[i], captured[i]);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

task automatic tap_shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
  bit unused;
  captured = '0;
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  for (int i = 0; i < length; i++) tap_step(i == length - 1, value[i], captured[i]);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

// A DR scan split by Pause-DR, which must shift out the same bits
task automatic tap_shift_dr_paused(input int length, input int split, input logic [63:0] value, output logic [63:0] captured);
  bit unused;
  captured = '0;
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  for (int i = 0; i < split; i++) tap_step(i == split - 1, value[i], captured[i]);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  for (int i = split; i < length; i++) tap_step(i == length - 1, value[i], captured[i]);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

// An IR scan split by Pause-IR
task automatic tap_shift_ir_paused(input logic [3:0] value, output logic [3:0] captured);
  bit unused;
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, value[0], captured[0]);
  tap_step(1'b1, value[1], captured[1]);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, value[2], captured[2]);
  tap_step(1'b1, value[3], captured[3]);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

// Capture straight to Exit1 and Update, so nothing is shifted. TDO must stay
// 0 in every one of these states.
task automatic tap_empty_scan(input bit instruction_register);
  bit tdo_value;
  tap_step(1'b1, 1'b0, tdo_value);
  if (tdo_value) fail("tdo high in Run-Test/Idle");
  if (instruction_register) begin
    tap_step(1'b1, 1'b0, tdo_value);
    if (tdo_value) fail("tdo high in Select-DR-Scan");
  end
  tap_step(1'b0, 1'b0, tdo_value);
  if (tdo_value) fail($sformatf("tdo high in Select-%s-Scan", instruction_register ? "IR" : "DR"));
  tap_step(1'b1, 1'b0, tdo_value);
  if (tdo_value) fail($sformatf("tdo high in Capture-%s", instruction_register ? "IR" : "DR"));
  tap_step(1'b1, 1'b0, tdo_value);
  if (tdo_value) fail($sformatf("tdo high in Exit1-%s", instruction_register ? "IR" : "DR"));
  tap_step(1'b0, 1'b0, tdo_value);
  if (tdo_value) fail($sformatf("tdo high in Update-%s", instruction_register ? "IR" : "DR"));
endtask

task automatic tap_load(input logic [3:0] instruction);
  logic [3:0] captured;
  tap_shift_ir(instruction, captured);
  if (captured[1:0] != 2'b01) fail($sformatf("Capture-IR shifted out %b, IEEE 1149.1 requires 01 in the low bits", captured));
endtask

task automatic tap_check_idcode(input string when);
  logic [63:0] captured;
  tap_shift_dr(32, 64'h0, captured);
  if (captured[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE %h %s, expected %h", captured[31:0], when, IDCODE_VALUE));
endtask
