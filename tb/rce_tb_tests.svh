// =============================================================================
// rce_tb_tests.svh         Test sequences of the testbench
// =============================================================================

// =============================================================================
// Helpers
// =============================================================================

function automatic int rate_per_kcycle(input longint events, input longint cycles);
  if (cycles <= 0) return 0;
  return int'((events * 1000 + cycles / 2) / cycles);
endfunction

// Lines taken from the NoC per 1000 core cycles between two recorded beats
function automatic int noc_line_rate(input int first, input int last);
  return rate_per_kcycle(longint'(last - first) / 2, noc_beat_cycle[last] - noc_beat_cycle[first]);
endfunction

task automatic wait_beats(input longint count, input realtime timeout_ns);
  realtime start;
  start = $realtime;
  while (noc_beats < count) begin
    @(posedge clk_core);
    if ($realtime - start > timeout_ns) begin
      fail($sformatf("only %0d of %0d NoC beats taken after %0.0f ns", noc_beats, count, timeout_ns));
      return;
    end
  end
endtask

function automatic logic [31:0] random_stride(input int pick);
  case (pick)
    0:       return 32'd0;
    1:       return 32'd128;
    2:       return 32'(random_range(host_random, 1, 64) * 128);
    3:       return 32'(next_random(host_random));
    4:       return 32'h0800_0000;
    default: return 32'd4096;
  endcase
endfunction

// Tiles of up to three dimensions with strides from zero to the full 32 bits
function automatic int random_small_descriptor(input bit fresh, input int max_lines);
  int          e0, e1, e2;
  logic [31:0] s0, s1, s2;
  logic [47:0] base;
  e0 = random_range(host_random, 1, max_lines);
  e1 = random_percent(host_random, 40) ? 1 : random_range(host_random, 2, 3);
  e2 = random_percent(host_random, 60) ? 1 : random_range(host_random, 2, 3);
  s0 = random_stride(random_percent(host_random, 50) ? 1 : random_range(host_random, 0, 5));
  s1 = random_stride(random_range(host_random, 0, 5));
  s2 = random_stride(random_range(host_random, 0, 5));
  base = new_region(descriptor_span(64'(s0), e0, 64'(s1), e1, 64'(s2), e2));
  return new_descriptor(base, random_percent(host_random, 50), random_percent(host_random, 50),
                        s0, e0, s1, e1, s2, e2, 20, 9);
endfunction

// =============================================================================
// workload: peak throughput, distinct sectors in every slice
// =============================================================================

task automatic run_workload();
  int          d0, d1, first, last;
  logic [47:0] base;
  l2_latency_min = 14;
  l2_latency_max = 40;
  watchdog_ns    = 60000.0;
  start_up(1'b0);

  noc_record = 1'b1;
  base = new_region(64 * 28 * 128);
  d0   = new_descriptor(base, 1'b0, 1'b0, 32'd128, 64, 32'd8192, 28, 32'd0, 1, 0, 6);
  base = new_region(64 * 28 * 128);
  d1   = new_descriptor(base, 1'b1, 1'b0, 32'd128, 64, 32'd8192, 28, 32'd0, 1, 0, 6);
  commit_descriptor(d0);
  commit_descriptor(d1);
  push_descriptor(d0);
  push_descriptor(d1);
  wait_completed(2, 40000.0);

  if (noc_beat_cycle.size() < 2400) begin
    fail($sformatf("workload recorded only %0d NoC beats", noc_beat_cycle.size()));
  end else begin
    first = 600;
    last  = noc_beat_cycle.size() - 600;
    note($sformatf("steady state: %0d lines in %0d core cycles", (last - first) / 2,
                   noc_beat_cycle[last] - noc_beat_cycle[first]));
    $display("FIGURE lines_per_kcycle %0d", noc_line_rate(first, last));
    if (noc_line_rate(first, last) < 500) fail($sformatf("%0d lines per 1000 cycles, below the NoC rate of 500", noc_line_rate(first, last)));
    $display("FIGURE steady_start_ns %0d", int'(noc_beat_time[first]));
    $display("FIGURE steady_end_ns %0d", int'(noc_beat_time[last]));
  end
  final_checks(1'b0);
endtask

// =============================================================================
// stride0: reductions onto one line, fills out of order
// =============================================================================

task automatic run_stride0();
  logic [47:0] a, b, c, d, e;
  int          index [$];
  int          first_beat, lines;
  l2_latency_min      = 8;
  l2_latency_max      = 60;
  l2_rd_ready_percent = 90;
  l2_wb_ready_percent = 95;
  l2_special_permille = 10;
  l2_special_kinds    = 4;
  watchdog_ns         = 60000.0;
  start_up(1'b0);

  a = new_region(128);
  b = new_region(128);
  c = new_region(4 * 128);
  d = new_region(4 * 128);
  e = new_region(128);
  index.push_back(new_descriptor(a, 1'b0, 1'b0, 32'd0,   48, 32'd0,   1,  32'd0, 1, 10, 4));
  index.push_back(new_descriptor(b, 1'b0, 1'b1, 32'd0,   32, 32'd0,   1,  32'd0, 1, 10, 4));
  index.push_back(new_descriptor(c, 1'b1, 1'b0, 32'd0,   16, 32'd128, 4,  32'd0, 1, 10, 4));
  index.push_back(new_descriptor(a, 1'b1, 1'b1, 32'd0,   24, 32'd0,   1,  32'd0, 1, 10, 4));
  index.push_back(new_descriptor(d, 1'b0, 1'b0, 32'd128, 4,  32'd0,   16, 32'd0, 1, 10, 4));
  index.push_back(new_descriptor(e, 1'b1, 1'b0, 32'd0,   64, 32'd0,   1,  32'd0, 2, 10, 4));
  index.push_back(new_descriptor(a, 1'b0, 1'b0, 32'd0,   40, 32'd0,   1,  32'd0, 1, 10, 4));

  noc_record = 1'b1;
  lines = 0;
  foreach (index[i]) begin
    commit_descriptor(index[i]);
    lines += descriptor_lines(descriptors[index[i]]);
  end
  foreach (index[i]) push_descriptor(index[i]);
  wait_completed(index.size(), 40000.0);
  if (noc_beat_cycle.size() == 2 * lines) begin
    note($sformatf("%0d stride-0 lines in %0d core cycles", lines, noc_beat_cycle[2 * lines - 1] - noc_beat_cycle[0]));
    $display("FIGURE stride0_lines_per_kcycle %0d", rate_per_kcycle(lines, noc_beat_cycle[2 * lines - 1] - noc_beat_cycle[0]));
  end
  final_checks(1'b0);
endtask

// =============================================================================
// one_slice: every line owned by one slice, its retire rate
// =============================================================================

task automatic run_one_slice();
  int          d0, target, n, first, last;
  logic [47:0] base;
  l2_latency_min = 12;
  l2_latency_max = 30;
  l2_in_order    = 1'b1;
  watchdog_ns    = 60000.0;
  start_up(1'b0);

  // Line address bits above 19 do not enter the owner hash
  target = 2;
  base   = new_region(64'd1024 << 27);
  while (owner_slice(base[47:7]) != 2'(target)) base = base + 48'd128;
  d0 = new_descriptor(base, 1'b0, 1'b0, 32'h0800_0000, 1024, 32'd0, 1, 32'd0, 1, 0, 6);
  wb_record = 1'b1;
  commit_and_push(d0);
  wait_completed(1, 40000.0);

  n = wb_cycle[target].size();
  if (n < 1000) begin
    fail($sformatf("slice %0d retired only %0d sectors", target, n));
  end else begin
    first = n / 8;
    last  = n - n / 8;
    note($sformatf("slice %0d: %0d sectors in %0d core cycles", target, last - first,
                   wb_cycle[target][last] - wb_cycle[target][first]));
    $display("FIGURE slice_sectors_per_kcycle %0d", rate_per_kcycle(last - first, wb_cycle[target][last] - wb_cycle[target][first]));
    note($sformatf("slice %0d: %0d reads over the run of %0d core cycles", target, slice_reads[target],
                   wb_cycle[target][n - 1] - wb_cycle[target][0]));
  end
  for (int s = 0; s < 4; s++) begin
    if (s != target && slice_writebacks[s] != 0) fail($sformatf("slice %0d wrote back %0d sectors", s, slice_writebacks[s]));
  end
  final_checks(1'b0);
endtask

// =============================================================================
// random_owner: pseudo-random owners at full NoC rate
// =============================================================================

task automatic run_random_owner();
  int          d0, repeats, first, last;
  int          owners [4];
  logic [1:0]  owner, previous;
  logic [47:0] base;
  l2_latency_min      = 14;
  l2_latency_max      = 40;
  l2_special_permille = 10;
  l2_special_kinds    = 9;
  watchdog_ns         = 60000.0;
  start_up(1'b0);

  base = new_region(64'd2048 * 64'h014F_1B80);
  d0   = new_descriptor(base, 1'b0, 1'b0, 32'h014F_1B80, 2048, 32'd0, 1, 32'd0, 1, 10, 9);
  owners  = '{0, 0, 0, 0};
  repeats = 0;
  for (int k = 0; k < 2048; k++) begin
    owner = owner_slice(walk_line(descriptors[d0], k));
    owners[owner]++;
    if (k > 0 && owner == previous) repeats++;
    previous = owner;
  end
  note($sformatf("owners %0d/%0d/%0d/%0d, %0d lines follow a line of the same slice",
                 owners[0], owners[1], owners[2], owners[3], repeats));

  noc_record = 1'b1;
  commit_and_push(d0);
  wait_completed(1, 40000.0);
  first = 400;
  last  = noc_beat_cycle.size() - 400;
  note($sformatf("steady state: %0d lines in %0d core cycles", (last - first) / 2,
                 noc_beat_cycle[last] - noc_beat_cycle[first]));
  $display("FIGURE random_lines_per_kcycle %0d", noc_line_rate(first, last));

  // The window scheduler must keep near the NoC rate; in-order starts give
  // about 444 with this spread
  if (noc_line_rate(first, last) < 490) fail($sformatf("%0d lines per 1000 cycles with random owners, below 490", noc_line_rate(first, last)));
  final_checks(1'b0);
endtask

// =============================================================================
// back_to_back: many open descriptors, latency set per descriptor
// =============================================================================

task automatic check_registers(input int index);
  logic [31:0] value, info;
  logic [31:0] mask;
  reg_read(REG_INFO, info);
  if (info[31:16] != 16'h5243) fail($sformatf("INFO %h does not start with 'RC'", info));
  reg_read(REG_INFO, value);
  if (value != info) fail($sformatf("INFO changed from %h to %h", info, value));
  reg_write(4'hE, 32'hFFFF_FFFF);
  for (int a = 13; a < 16; a++) begin
    reg_read(4'(a), value);
    if (value != 32'd0) fail($sformatf("register %h reads %h, expected 0", a, value));
  end

  // Descriptor words read back in their defined fields
  write_descriptor_words(index);
  for (int w = 0; w < 7; w++) begin
    case (w)
      0, 2, 3, 4: mask = 32'hFFFF_FF80;
      1:          mask = 32'h0003_FFFF;
      5:          mask = 32'hFFFF_FFFF;
      default:    mask = 32'h0000_FFFF;
    endcase
    reg_read(4'(w), value);
    if ((value & mask) != (descriptor_word(descriptors[index], w) & mask)) begin
      fail($sformatf("DESC%0d reads %h, written %h", w, value, descriptor_word(descriptors[index], w)));
    end
  end
endtask

task automatic run_back_to_back();
  int index [$];
  int reuse [$];
  int next_arith, d;
  l2_latency_min      = 3;
  l2_latency_max      = 10;
  l2_long_percent     = 10;
  l2_long_min         = 80;
  l2_long_max         = 220;
  l2_by_descriptor    = 1'b1;
  l2_rd_ready_percent = 85;
  l2_wb_ready_percent = 90;
  noc_gap_percent     = 15;
  l2_special_permille = 20;
  l2_special_kinds    = 9;
  watchdog_ns         = 120000.0;
  start_up(1'b0);
  load_arith_vectors();

  // Arithmetic descriptors are mixed into the stream
  next_arith = 0;
  for (int i = 0; i < 28; i++) begin
    if (i % 6 == 3 && next_arith < 4 && arith_loaded) begin
      d = new_arith_descriptor(next_arith);
      next_arith++;
    end else if (reuse.size() > 0 && random_percent(host_random, 30)) begin
      d = random_small_descriptor(1'b0, 8);
      descriptors[d].base = descriptors[reuse[random_range(host_random, 0, reuse.size() - 1)]].base;
    end else begin
      d = random_small_descriptor(1'b1, 8);
      reuse.push_back(d);
    end
    index.push_back(d);
  end

  // The first ten pile up before their data arrives
  noc_paused = 1'b1;
  commit_descriptor(index[0]);
  check_registers(index[0]);
  reg_write(4'h7, descriptor_word(descriptors[index[0]], 7));
  epoch.push_back(index[0]);
  for (int i = 1; i < index.size(); i++) begin
    commit_and_push(index[i]);
    if (i == 10) noc_paused = 1'b0;
    if (random_percent(host_random, 40)) poll_completed();
    if (random_percent(host_random, 20)) check_level_bounds();
  end
  noc_paused = 1'b0;
  while (completed_seen < epoch.size() && error_count == 0) begin
    check_level_bounds();
    wait_completed(completed_seen + 1, 40000.0);
  end
  if (error_count == 0) queue_full_phase();
  note($sformatf("LEVEL maxima: %0d queued, %0d open", level_queue_max, level_open_max));
  final_checks(1'b0);
endtask

// With the NoC stopped, the queue fills and a DESC7 write waits for room
bit queue_push_done;

task automatic queue_full_phase();
  int  d, accepted, waited;
  noc_paused = 1'b1;
  accepted   = 0;
  for (int i = 0; i < 90 && error_count == 0; i++) begin
    d = new_descriptor(new_region(128), random_percent(host_random, 50), random_percent(host_random, 50),
                       32'd128, 1, 32'd0, 1, 32'd0, 1, 20, 9);
    commit_descriptor(d);
    write_descriptor_words(d);
    if (i % 8 == 0) check_level_bounds();
    queue_push_done = 1'b0;
    fork
      begin
        reg_write(4'h7, descriptor_word(descriptors[d], 7));
        queue_push_done = 1'b1;
      end
    join_none
    waited = 0;
    while (!queue_push_done && waited < 400) begin
      @(posedge clk_reg);
      waited++;
    end
    epoch.push_back(d);
    if (!queue_push_done) begin
      note($sformatf("DESC7 waits after %0d descriptors queued behind a stopped NoC", accepted));
      if (accepted < 64) fail($sformatf("the descriptor queue is full after %0d descriptors", accepted));
      noc_paused = 1'b0;
      wait (queue_push_done);
      return;
    end
    accepted++;
  end
  fail("DESC7 never waited for room with the NoC stopped");
  noc_paused = 1'b0;
endtask

// =============================================================================
// wb_stall: writebacks held off for long stretches during same-sector traffic
// =============================================================================

task automatic run_wb_stall();
  logic [47:0] a, b, c;
  int          index [$];
  l2_latency_min      = 6;
  l2_latency_max      = 30;
  l2_in_order         = 1'b1;
  l2_wb_stretches     = 1'b1;
  l2_wb_low_min       = 100;
  l2_wb_low_max       = 400;
  l2_wb_high_min      = 4;
  l2_wb_high_max      = 30;
  l2_special_permille = 5;
  l2_special_kinds    = 6;
  watchdog_ns         = 120000.0;
  start_up(1'b0);

  a = new_region(128);
  b = new_region(4 * 128);
  c = new_region(64 * 128);
  index.push_back(new_descriptor(a, 1'b0, 1'b0, 32'd0,   40, 32'd0,   1,  32'd0, 1, 5, 4));
  index.push_back(new_descriptor(b, 1'b1, 1'b1, 32'd128, 4,  32'd0,   10, 32'd0, 1, 5, 4));
  index.push_back(new_descriptor(b, 1'b0, 1'b1, 32'd0,   2,  32'd128, 4,  32'd0, 2, 5, 4));
  index.push_back(new_descriptor(c, 1'b0, 1'b0, 32'd128, 64, 32'd0,   1,  32'd0, 1, 5, 4));
  index.push_back(new_descriptor(a, 1'b1, 1'b0, 32'd0,   24, 32'd0,   1,  32'd0, 1, 5, 4));
  index.push_back(new_descriptor(c, 1'b1, 1'b1, 32'd256, 32, 32'd0,   1,  32'd0, 1, 5, 4));
  foreach (index[i]) commit_descriptor(index[i]);
  foreach (index[i]) begin
    push_descriptor(index[i]);
    if (random_percent(host_random, 50)) poll_completed();
  end
  wait_completed(epoch.size(), 60000.0);
  full_table_phase();
  final_checks(1'b0);
endtask

// Sixteen lines per slice fill every table entry while their reads are held
// for hundreds of cycles. Later passes park in slot 1 and queue behind the
// fills, with each format and operation in turn, so every parking row holds
// attributes that differ from those of its neighbours.
task automatic full_table_phase();
  logic [47:0] region;
  logic [47:0] base [4];
  logic [47:0] line_base;
  int          slice, first, count, step;
  bit          fmt, op;
  int          revisit [4] = '{4, 5, 8, 15};
  l2_in_order     = 1'b0;
  l2_latency_min  = 300;
  l2_latency_max  = 700;
  l2_wb_low_min   = 200;
  l2_wb_low_max   = 600;

  // Line address bits above 19 do not enter the owner hash
  region = new_region((64'd16 << 27) + 64'd65536);
  for (int s = 0; s < 4; s++) begin
    base[s] = region;
    while (owner_slice(base[s][47:7]) != 2'(s)) base[s] = base[s] + 48'd128;
  end

  // Two full passes, then short tiles in random formats and operations
  for (int pass = 0; pass < 2; pass++) begin
    for (int s = 0; s < 4; s++) begin
      commit_and_push(new_descriptor(base[s], pass[0], pass[0], 32'h0800_0000, 16, 32'd0, 1, 32'd0, 1, 0, 4));
    end
  end
  for (int i = 0; i < 24; i++) begin
    slice     = random_range(host_random, 0, 3);
    count     = random_range(host_random, 1, 3);
    step      = random_range(host_random, 0, 2);
    first     = random_range(host_random, 0, 15 - (count - 1) * step);
    fmt       = random_percent(host_random, 50);
    op        = random_percent(host_random, 50);
    line_base = base[slice] + (48'(first) << 27);
    commit_and_push(new_descriptor(line_base, fmt, op, 32'(step) << 27, count, 32'd0, 1, 32'd0, 1, 0, 4));
  end

  // A table line revisited after three lines of other slices, so that its
  // sectors are issued live from the result buffer
  foreach (revisit[r]) revisit_line(base, revisit[r]);
  for (int s = 0; s < 4; s++) begin
    commit_and_push(new_descriptor(base[s], 1'b0, 1'b1, 32'h0800_0000, 16, 32'd0, 1, 32'd0, 1, 0, 4));
    commit_and_push(new_descriptor(base[s], 1'b1, 1'b0, 32'h0800_0000, 16, 32'd0, 1, 32'd0, 1, 0, 4));
  end

  // From an empty table with short reads, so that the revisits find their
  // lines filled and still in the entries given in walk order
  wait_completed(epoch.size(), 60000.0);
  l2_latency_min = 20;
  for (int rep = 0; rep < 3; rep++) begin
    l2_latency_max = 60 + 20 * rep;
    for (int s = 0; s < 4; s++) begin
      commit_and_push(new_descriptor(base[s], rep[0], rep[1], 32'h0800_0000, 16, 32'd0, 1, 32'd0, 1, 0, 4));
    end
    revisit_line(base, 8);
    revisit_line(base, 15);
    revisit_line(base, 5);
    revisit_line(base, random_range(host_random, 0, 15));
    wait_completed(epoch.size(), 60000.0);
  end
endtask

// Line j of every slice, each time after three lines of other slices
task automatic revisit_line(input logic [47:0] base [4], input int j);
  logic [47:0] line_base;
  int          step;
  for (int s = 0; s < 4; s++) begin
    line_base = base[s] + (48'(j) << 27);
    step      = 1;
    while (owner_slice(line_base[47:7] + 41'(step)) == 2'(s) || owner_slice(line_base[47:7] + 41'(2 * step)) == 2'(s)
           || owner_slice(line_base[47:7] + 41'(3 * step)) == 2'(s)) step++;
    commit_and_push(new_descriptor(line_base, random_percent(host_random, 50), random_percent(host_random, 50),
                                   32'(step) << 7, 4, 32'd0, 3, 32'd0, 1, 0, 4));
  end
endtask

// =============================================================================
// reset_core: core reset alone in mid-traffic
// =============================================================================

task automatic run_reset_core();
  int          d0, d1, fresh, bad, last_one;
  logic [31:0] value;
  realtime     release_time, ack_time;
  l2_latency_min      = 10;
  l2_latency_max      = 50;
  l2_rd_ready_percent = 95;
  l2_wb_ready_percent = 95;
  noc_gap_percent     = 10;
  watchdog_ns         = 80000.0;
  start_up(1'b0);

  // Two tiles in flight when the reset hits
  d0 = new_descriptor(new_region(600 * 128), 1'b0, 1'b0, 32'd128, 600, 32'd0, 1, 32'd0, 1, 5, 9);
  d1 = new_descriptor(new_region(300 * 128), 1'b1, 1'b1, 32'd128, 300, 32'd0, 1, 32'd0, 1, 5, 9);
  commit_and_push(d0);
  commit_and_push(d1);
  fresh = random_small_descriptor(1'b1, 12);
  write_descriptor_words(fresh);
  wait_beats(500, 20000.0);
  if (slice_writebacks[0] + slice_writebacks[1] + slice_writebacks[2] + slice_writebacks[3] == 0) fail("no writeback before the core reset");

  // DESC7 is written during the reset and must wait for the core, while the
  // NoC offers the new tile's first beat in the first cycle after it
  @(posedge clk_core);
  #(0.05 + 0.001 * random_range(host_random, 0, 1000));
  assert_core_reset();
  commit_descriptor(fresh);
  side_done[0] = 1'b0;
  fork
    begin
      #(CORE_RESET_NS);
      release_core_reset();
      release_time = $realtime;
      side_done[0] = 1'b1;
    end
  join_none
  begin
      @(posedge clk_reg);
      reg_write(4'h7, descriptor_word(descriptors[fresh], 7));
      ack_time = $realtime;
      epoch.push_back(fresh);
  end
  wait (side_done[0]);
  if (ack_time <= release_time) fail("DESC7 acknowledged while the core domain was in reset");
  reg_read(REG_PUSHED, value);
  if (value[15:0] != 16'd1) fail($sformatf("PUSHED %0d after the core reset and one push", value[15:0]));
  reg_read(REG_STATUS, value);
  if (!value[1]) fail($sformatf("STATUS %h: core_reset_seen not set after a core reset", value));
  reg_write(REG_STATUS, 32'h2);
  reg_read(REG_STATUS, value);
  if (value[1]) fail($sformatf("STATUS %h: core_reset_seen not cleared by writing 1", value));
  wait_completed(1, 20000.0);

  // A misplaced noc_last mark is reported, and only a core reset clears it
  bad = random_small_descriptor(1'b1, 4);
  descriptors[bad].extent0         = 16'd3;
  descriptors[bad].extent1         = 16'd0;
  descriptors[bad].extra_last_beat = 32'd2;
  commit_descriptor(bad);
  mark_unchecked(bad);
  push_descriptor(bad);
  for (int i = 0; i < 200; i++) begin
    reg_read(REG_STATUS, value);
    if (value[2]) break;
  end
  if (!value[2]) fail("STATUS.noc_last_error not set after a misplaced noc_last");

  last_one = random_small_descriptor(1'b1, 12);
  @(posedge clk_core);
  #(0.05 + 0.001 * random_range(host_random, 0, 1000));
  assert_core_reset();
  commit_descriptor(last_one);
  side_done[0] = 1'b0;
  fork
    begin
      #(CORE_RESET_NS);
      release_core_reset();
      side_done[0] = 1'b1;
    end
  join_none
  begin
      @(posedge clk_reg);
      reg_read(REG_PUSHED, value);
      if (value[15:0] != 16'd0) fail($sformatf("PUSHED %0d after a core reset", value[15:0]));
  end
  wait (side_done[0]);
  reg_read(REG_STATUS, value);
  if (value[2]) fail("STATUS.noc_last_error survives a core reset");
  if (!value[1]) fail("STATUS.core_reset_seen not set by the second core reset");
  reg_write(REG_STATUS, 32'h2);
  push_descriptor(last_one);
  final_checks(1'b0);
endtask

// =============================================================================
// reset_reg: register reset alone across every cycle of a DESC7 transfer
// =============================================================================

// One letter per sweep point: A acknowledged and pushed, P pushed without an
// acknowledge, D dropped, and . for a reset away from DESC7
string sweep_outcomes = "";

// kind 0 cuts a DESC7 write, 1 another write, 2 a snapshot read, 3 nothing
task automatic reg_reset_iteration(input realtime offset, input int kind);
  int          index, background;
  logic [31:0] value, unused;
  int          count_before, count_after;
  bit          acked, done;

  if (random_percent(host_random, 50)) begin
    background = random_small_descriptor(1'b1, 12);
    commit_and_push(background);
  end
  noc_paused = random_percent(host_random, 30);

  index = random_small_descriptor(1'b1, 4);
  write_descriptor_words(index);
  reg_read(REG_PUSHED, value);
  count_before = int'(value[15:0]);
  if (count_before != epoch.size()) fail($sformatf("PUSHED %0d, %0d descriptors pushed", count_before, epoch.size()));

  acked = 1'b0;
  side_done[0] = 1'b0;
  fork
    begin
      case (kind)
        0:       reg_access(1'b1, 4'h7, descriptor_word(descriptors[index], 7), unused, acked);
        1:       reg_access(1'b1, 4'h3, 32'(next_random(host_random)), unused, done);
        2:       reg_access(1'b0, REG_COMPLETED, 32'd0, unused, done);
        default: ;
      endcase
      side_done[0] = 1'b1;
    end
  join_none
  begin
      #(offset);
      assert_reg_reset();
      #(REG_RESET_NS);
      release_reg_reset();
  end
  wait (side_done[0]);

  // First access after the release decides whether the descriptor went in
  reg_read(REG_PUSHED, value);
  count_after = int'(value[15:0]);
  if (kind != 0) sweep_outcomes = {sweep_outcomes, "."};
  else if (count_after == count_before + 1) sweep_outcomes = {sweep_outcomes, acked ? "A" : "P"};
  else sweep_outcomes = {sweep_outcomes, "D"};
  if (kind == 0) begin
    if (count_after == count_before + 1) begin
      epoch.push_back(index);
      commit_descriptor(index);
    end else if (count_after != count_before) begin
      fail($sformatf("PUSHED went from %0d to %0d over one cut DESC7 write", count_before, count_after));
    end else if (acked) begin
      fail("DESC7 acknowledged but PUSHED did not count it");
    end
  end else if (count_after != count_before) begin
    fail($sformatf("PUSHED went from %0d to %0d over a register reset without a DESC7 write", count_before, count_after));
  end
  noc_paused = 1'b0;
  if (random_percent(host_random, 40)) wait_completed(epoch.size(), 20000.0);
endtask

task automatic run_reset_reg();
  int          calibration, steps, kind;
  realtime     start, latency, offset;
  l2_latency_min      = 6;
  l2_latency_max      = 40;
  l2_rd_ready_percent = 95;
  l2_wb_ready_percent = 95;
  noc_gap_percent     = 10;
  watchdog_ns         = 150000.0;
  start_up(1'b0);

  calibration = random_small_descriptor(1'b1, 4);
  commit_descriptor(calibration);
  write_descriptor_words(calibration);
  start = $realtime;
  reg_write(4'h7, descriptor_word(descriptors[calibration], 7));
  latency = $realtime - start;
  epoch.push_back(calibration);

  // Reset asserted at every core cycle from the request to well past the
  // end of the handshake, which also walks it across the clk_reg phases
  steps = int'((latency + 30.0) / period_ns) + 1;
  if (steps > 64) steps = 64;
  note($sformatf("DESC7 takes %0.1f ns, sweeping %0d reset offsets", latency, steps));
  // Then across a snapshot read, a plain write and idle time
  for (int k = 0; k < steps + 24 && error_count == 0; k++) begin
    if (k < steps) begin
      offset = k * period_ns + 0.017 * k;
      kind   = 0;
    end else if (k < steps + 16) begin
      offset = (k - steps) * 2.5 + 0.001 * random_range(host_random, 0, 2000);
      kind   = 2;
    end else begin
      offset = 0.001 * random_range(host_random, 0, 15000);
      kind   = (k % 2 == 0) ? 1 : 3;
    end
    reg_reset_iteration(offset, kind);
  end
  note($sformatf("sweep outcomes %s", sweep_outcomes));
  final_checks(1'b0);
endtask

// =============================================================================
// reset_all: both resets, together and overlapped
// =============================================================================

task automatic reset_all_iteration(input realtime core_start, input realtime reg_start, input realtime reg_length);
  int          background, cut, fresh;
  bit          in_flight, acked;
  logic [31:0] value, unused;
  realtime     core_assert_time, ack_time, skew;

  if (random_percent(host_random, 70)) begin
    background = random_small_descriptor(1'b1, 24);
    commit_and_push(background);
  end
  noc_paused = random_percent(host_random, 30);
  in_flight  = random_percent(host_random, 50);
  cut        = random_small_descriptor(1'b1, 4);
  fresh      = random_small_descriptor(1'b1, 8);
  write_descriptor_words(cut);
  skew       = 0.001 * random_range(host_random, 0, 15000);
  acked      = 1'b0;
  ack_time   = 0.0;

  side_done[0] = 1'b0;
  side_done[1] = 1'b0;
  fork
    begin
      if (in_flight) begin
        reg_access(1'b1, 4'h7, descriptor_word(descriptors[cut], 7), unused, acked);
        ack_time = $realtime;
      end
      side_done[0] = 1'b1;
    end
  join_none
  fork
    begin
      #(skew + core_start);
      core_assert_time = $realtime;
      assert_core_reset();
      noc_paused = 1'b0;
      if (!in_flight) commit_descriptor(fresh);
      #(CORE_RESET_NS);
      release_core_reset();
      side_done[1] = 1'b1;
    end
  join_none
  begin
      #(skew + reg_start);
      assert_reg_reset();
      #(reg_length);
      release_reg_reset();
      reg_read(REG_PUSHED, value);
  end
  wait (side_done[0]);
  wait (side_done[1]);

  // A DESC7 acknowledged before the core reset was queued and lost with it;
  // one still pending may have been queued after the core came out of reset
  if (value[15:0] == 16'd1 && in_flight && !(acked && ack_time < core_assert_time)) begin
    epoch.push_back(cut);
    commit_descriptor(cut);
  end else if (value[15:0] != 16'd0) begin
    fail($sformatf("PUSHED %0d after both resets", value[15:0]));
  end
  reg_write(REG_STATUS, 32'h2);
  if (in_flight) commit_descriptor(fresh);
  push_descriptor(fresh);
  wait_completed(epoch.size(), 20000.0);
endtask

task automatic run_reset_all();
  realtime core_start [6];
  realtime reg_start  [6];
  realtime reg_length [6];
  l2_latency_min      = 8;
  l2_latency_max      = 40;
  l2_rd_ready_percent = 95;
  l2_wb_ready_percent = 95;
  noc_gap_percent     = 10;
  watchdog_ns         = 80000.0;
  core_start = '{0.0, 0.0,  12.0, 0.0,  0.0, 5.0};
  reg_start  = '{0.0, 10.0, 0.0,  25.0, 0.0, 30.0};
  reg_length = '{40.0, 20.0, 20.0, 20.0, 20.0, 20.0};
  start_up(1'b0);
  commit_and_push(random_small_descriptor(1'b1, 8));
  for (int i = 0; i < 6 && error_count == 0; i++) reset_all_iteration(core_start[i], reg_start[i], reg_length[i]);
  final_checks(1'b0);
endtask

// =============================================================================
// tap: TAP reset with TCK stopped, IDCODE, BYPASS, TDO and SCAN reset bypass
// =============================================================================

task automatic run_tap();
  logic [63:0] captured;
  logic [63:0] pattern;
  int          d0, d1;
  l2_latency_min = 8;
  l2_latency_max = 40;
  watchdog_ns    = 80000.0;
  start_up(1'b1);

  // Mission mode must work with TCK never having toggled
  d0 = random_small_descriptor(1'b1, 16);
  d1 = random_small_descriptor(1'b1, 16);
  commit_and_push(d0);
  commit_and_push(d1);
  wait_completed(2, 20000.0);

  // IDCODE is the instruction after trst_n
  tap_start();
  tap_idle(1);
  tap_check_idcode("after trst_n with tck stopped");

  // Functional traffic runs on while the TAP is used
  side_done[0] = 1'b0;
  fork
    begin
      for (int i = 0; i < 4; i++) commit_and_push(random_small_descriptor(1'b1, 16));
      side_done[0] = 1'b1;
    end
  join_none
  begin
      tap_load(4'b1111);
      pattern = {next_random(host_random)};
      tap_shift_dr(24, pattern, captured);
      if (captured[0] != 1'b0 || captured[23:1] != pattern[22:0]) fail($sformatf("BYPASS shifted out %h for %h", captured[23:0], pattern[23:0]));

      // Capture-DR clears the 1 left in the bypass flop by the last scan
      pattern[23] = 1'b1;
      tap_shift_dr(24, pattern, captured);
      tap_shift_dr(24, pattern, captured);
      if (captured[0] != 1'b0) fail("BYPASS did not capture 0 after a scan that ended on 1");
      tap_load(4'b0110);
      tap_shift_dr(24, pattern, captured);
      if (captured[0] != 1'b0 || captured[23:1] != pattern[22:0]) fail("an unused instruction does not select the bypass register");
      tap_load(4'b0001);
      tap_check_idcode("after loading IDCODE");
      tap_shift_dr_paused(32, 11, 64'h0, captured);
      if (captured[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE %h when the scan pauses after 11 bits", captured[31:0]));
      begin
        logic [3:0] ir_captured;
        tap_shift_ir_paused(4'b1111, ir_captured);
        if (ir_captured[1:0] != 2'b01) fail($sformatf("paused Capture-IR shifted out %b", ir_captured));
        tap_shift_dr(24, pattern, captured);
        if (captured[0] != 1'b0 || captured[23:1] != pattern[22:0]) fail("BYPASS not selected by a paused IR scan");
      end
      tap_load(4'b1111);
      tap_reset_by_tms();
      tap_check_idcode("after five TMS high");

      // An IR scan without Shift-IR makes the captured 0001 current
      tap_load(4'b1111);
      tap_empty_scan(1'b1);
      tap_check_idcode("after an IR scan with no Shift-IR");
      tap_empty_scan(1'b0);
      tap_check_idcode("after a DR scan with no Shift-DR");
  end
  wait (side_done[0]);

  // SCAN bypasses the core reset synchronizer. Every TAP access after a
  // wait on another clock first aligns to a falling edge of tck, because a
  // step that starts in the high phase would lose its rising edge.
  wait_completed(epoch.size(), 20000.0);
  @(negedge tck);
  tap_load(4'b0010);
  pattern = {next_random(host_random)};
  tap_shift_dr(24, pattern, captured);
  if (captured[0] != 1'b0 || captured[23:1] != pattern[22:0]) fail("SCAN does not select the bypass register");
  reset_bypass = 1'b1;
  @(posedge clk_core);
  #(0.1);
  assert_core_reset();
  @(posedge clk_core);
  #(0.1);
  if (noc_ready) fail("noc_ready high after the first clk_core edge of a core reset in test mode");
  #(CORE_RESET_NS);
  @(posedge clk_core);
  #(0.1);
  release_core_reset();
  @(posedge clk_core);
  #(0.1);
  if (!noc_ready) fail("noc_ready low after the first clk_core edge past a core reset in test mode");
  @(negedge tck);
  tap_load(4'b0001);
  reset_bypass = 1'b0;
  wait_core_ready();
  reg_write(REG_STATUS, 32'h2);
  commit_and_push(random_small_descriptor(1'b1, 16));

  // trst_n with TCK stopped in the middle of a DR scan
  @(negedge tck);
  tap_load(4'b1111);
  begin
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(1'b0, 1'b1, unused);
  end
  tck_running = 1'b0;
  #(25.0);
  trst_n = 1'b0;
  #(TRST_NS);
  trst_n = 1'b1;
  #(5.0);
  tap_start();
  tap_idle(1);
  tap_check_idcode("after trst_n in a DR scan");
  final_checks(1'b0);
endtask

// =============================================================================
// bist and bist_fault: memory BIST through the TAP
// =============================================================================

task automatic run_bist(input bit faulty);
  logic [63:0] status;
  string       fault_path;
  int          fault_bit;
  logic [24:0] expected_fail;
  watchdog_ns = 120000.0;
  expected_fail = '0;
  if (faulty) begin
    if (!$value$plusargs("sram_fault=%s", fault_path)) fail("bist_fault needs +sram_fault");
    if (!$value$plusargs("bist_fail_bit=%d", fault_bit) || fault_bit < 0 || fault_bit > 24) begin
      fail("bist_fault needs +bist_fail_bit=N with N from 0 to 24");
    end else begin
      expected_fail[fault_bit] = 1'b1;
    end
    note($sformatf("fault injected in %s, status bit %0d expected", fault_path, fault_bit));
  end
  start_up(1'b0);
  tap_start();
  tap_idle(1);

  // Every done and fail bit reads 0 before the first run
  tap_load(4'b0100);
  tap_shift_dr(32, 64'h0, status);
  if (status[31:0] != 32'd0) fail($sformatf("MBIST_STATUS %h before any run", status[31:0]));

  tap_load(4'b0011);
  tap_idle(50);
  tap_load(4'b0100);
  status = '0;
  for (int i = 0; i < 100; i++) begin
    tap_shift_dr(32, 64'h0, status);
    if (status[30:25] == 6'b111111) break;
    tap_idle(20);
  end
  note($sformatf("MBIST_STATUS %h", status[31:0]));
  if (status[30:25] != 6'b111111) fail($sformatf("MBIST engines not done: done bits %b", status[30:25]));
  if (status[31]) fail("MBIST_STATUS bit 31 set");
  if (status[24:0] != expected_fail) fail($sformatf("MBIST fail bits %h, expected %h", status[24:0], expected_fail));

  // Back to mission mode after a core reset
  if (!faulty) begin
    tap_load(4'b0001);
    tap_idle(4);
    core_reset_pulse();
    wait_core_ready();
    reg_write(REG_STATUS, 32'h2);
    commit_and_push(random_small_descriptor(1'b1, 16));
    final_checks(1'b0);
  end
endtask

// =============================================================================
// Run control
// =============================================================================

int test_number   = 0;
bit test_finished = 1'b0;

initial begin : watchdog
  forever begin
    #(1000.0);
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog: test still running after %0.0f ns", watchdog_ns));
      $display("BENCH FAIL");
      $finish;
    end
  end
end

initial begin : main
  if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  if (!$value$plusargs("seed=%d", seed)) seed = 64'd1;
  trace_reg = $test$plusargs("trace_reg");
  if (!$value$plusargs("arith_file=%s", arith_file)) arith_file = "tests/cases/arith_vectors.hex";
  seed        = mix64(seed ^ 64'h7263_6500);
  host_random = mix64(seed ^ 64'd1);
  noc_random  = mix64(seed ^ 64'd2);
  l2_seed     = mix64(seed ^ 64'd3);
  for (int s = 0; s < 4; s++) l2_random[s] = mix64(seed ^ 64'(16 + s));
  region_next = 48'h0100_0000_0000 + {8'd0, seed[7:0], 32'd0};
  case (test_name)
    "workload":     test_number = 1;
    "stride0":      test_number = 2;
    "one_slice":    test_number = 3;
    "random_owner": test_number = 4;
    "back_to_back": test_number = 5;
    "wb_stall":     test_number = 6;
    "reset_core":   test_number = 7;
    "reset_reg":    test_number = 8;
    "reset_all":    test_number = 9;
    "tap":          test_number = 10;
    "bist":         test_number = 11;
    "bist_fault":   test_number = 12;
    default: begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1'b1;
    end
  endcase
  wait (test_finished);
  if (error_count == 0) $display("BENCH PASS");
  else $display("BENCH FAIL");
  $finish;
end

// Each test runs in a process of its own, which keeps the simulator build small
initial begin wait (test_number == 1);  run_workload();      test_finished = 1'b1; end
initial begin wait (test_number == 2);  run_stride0();       test_finished = 1'b1; end
initial begin wait (test_number == 3);  run_one_slice();     test_finished = 1'b1; end
initial begin wait (test_number == 4);  run_random_owner();  test_finished = 1'b1; end
initial begin wait (test_number == 5);  run_back_to_back();  test_finished = 1'b1; end
initial begin wait (test_number == 6);  run_wb_stall();      test_finished = 1'b1; end
initial begin wait (test_number == 7);  run_reset_core();    test_finished = 1'b1; end
initial begin wait (test_number == 8);  run_reset_reg();     test_finished = 1'b1; end
initial begin wait (test_number == 9);  run_reset_all();     test_finished = 1'b1; end
initial begin wait (test_number == 10); run_tap();           test_finished = 1'b1; end
initial begin wait (test_number == 11); run_bist(1'b0);      test_finished = 1'b1; end
initial begin wait (test_number == 12); run_bist(1'b1);      test_finished = 1'b1; end
