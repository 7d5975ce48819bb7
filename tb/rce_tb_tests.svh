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
// stride0_interval: every update of a stride-0 line five cycles after the last
// =============================================================================

// One line updated 1200 times, with the NoC valid in every cycle, rd_ready
// and wb_ready at 1 throughout and a fixed fill latency, so the FIFO of the
// owning slice stays full and the result buffer has room. Successive visits
// reach the slice in either sector order. While no writeback is held, each
// writeback starts seven cycles after its issue, so the spacing of the
// writebacks of a sector is that of its issues. Every update after the first
// of its sector must issue exactly five cycles after the previous one.
task automatic stride0_interval_round(input bit fmt, input bit op, input int latency);
  logic [47:0] base;
  logic [42:0] sector;
  logic [1:0]  owner;
  longint      last_cycle [4];
  int          spacing_count [int];
  int          updates [4];
  int          pairs, cycles, late, early, spacing;
  string       histogram;

  l2_latency_min = latency;
  l2_latency_max = latency;
  base  = new_region(128);
  owner = owner_slice(base[47:7]);
  for (int s = 0; s < 4; s++) begin
    wb_cycle[s].delete();
    wb_sector_log[s].delete();
  end
  wb_record = 1'b1;
  commit_and_push(new_descriptor(base, fmt, op, 32'd0, 1200, 32'd0, 1, 32'd0, 1, 0, 6));
  wait_completed(epoch.size(), 40000.0);
  wb_record = 1'b0;

  updates = '{0, 0, 0, 0};
  pairs   = 0;
  cycles  = 0;
  late    = 0;
  early   = 0;
  foreach (wb_sector_log[owner][i]) begin
    sector = wb_sector_log[owner][i];
    if (sector[42:2] != base[47:7]) continue;
    if (updates[sector[1:0]] > 0) begin
      spacing = int'(wb_cycle[owner][i] - last_cycle[sector[1:0]]);
      if (spacing_count.exists(spacing)) spacing_count[spacing]++;
      else spacing_count[spacing] = 1;
      pairs++;
      cycles += spacing;
      if (spacing > 5) late++;
      if (spacing < 5) early++;
      if ((spacing > 5 && late <= 4) || (spacing < 5 && early <= 4)) begin
        fail($sformatf("slice %0d issues update %0d of sector %h in cycle %0d, %0d cycles after the previous update to its sector",
                       owner, updates[sector[1:0]], sector, wb_cycle[owner][i] - 7, spacing));
      end
    end
    last_cycle[sector[1:0]] = wb_cycle[owner][i];
    updates[sector[1:0]]++;
  end

  histogram = "";
  foreach (spacing_count[gap]) histogram = {histogram, $sformatf(" %0d x %0d", gap, spacing_count[gap])};
  note($sformatf("fmt %0d op %0d, fill latency %0d: same-sector spacings (cycles x count)%s, %0d lines per 1000 cycles",
                 fmt, op, latency, histogram, rate_per_kcycle(pairs, cycles)));
  for (int s = 0; s < 4; s++) begin
    if (updates[s] != 1200) fail($sformatf("sector %h written back %0d times, expected 1200", {base[47:7], 2'(s)}, updates[s]));
  end
  if (late > 0) fail($sformatf("%0d of %0d updates issue more than 5 cycles after the previous update to their sector", late, pairs));
  if (early > 0) fail($sformatf("%0d of %0d updates issue less than 5 cycles after the previous update to their sector", early, pairs));
endtask

// Each format and operation once, over the range of fill latencies
task automatic run_stride0_interval();
  int latency [4] = '{2, 11, 20, 30};
  watchdog_ns = 60000.0;
  start_up(1'b0);
  for (int round = 0; round < 4 && error_count == 0; round++) stride0_interval_round(round[0], round[1], latency[round]);
  final_checks(1'b0);
endtask

// =============================================================================
// fill_order and fill_park: dependents keep their slot whatever order and
// latency L2 returns fills in
// =============================================================================

// The stream of stride0_interval, 300 updates of one line, with the NoC
// valid in every cycle and L2 taking writebacks in every cycle, so that a
// writeback follows its issue by seven cycles. The L2 slice that owns the
// line returns the fills as follows:
//   FILL_YOUNGEST  it holds the four reads of the first visit and returns
//                  their fills youngest first, sector 3 to sector 0 in
//                  consecutive cycles; any later fill takes a fixed 20 cycles
//   FILL_SPREAD    every fill 14 to 40 cycles after its read, in any order
//   FILL_IN_ORDER  every fill a fixed number of cycles after its read, in read
//                  order, so sector 0's fill is held as the second visit
//                  parks sector 0 in slot 1
//   FILL_ONE_FAST  the first visit's sector 0 fill after a fixed latency and
//                  the fills of sectors 1 to 3 given latencies
//   FILL_HALF_RATE reads taken in about half the cycles, every fill 0 to 39
//                  cycles after its read in the L2 model's terms, any order
// The slice must read each sector once, and every update after the first of
// its sector must issue exactly five cycles after the previous one.
typedef enum int {FILL_YOUNGEST, FILL_SPREAD, FILL_IN_ORDER, FILL_ONE_FAST, FILL_HALF_RATE} fill_case_t;

task automatic fill_order_round(input fill_case_t fill_case, input bit fmt, input bit op, inout int reported,
                                input int latency [4] = '{20, 20, 20, 20});
  logic [47:0] base;
  logic [42:0] sector;
  logic [1:0]  owner;
  longint      reads_before;
  longint      last_cycle [4];
  longint      second_read [4];
  int          spacing_count [int];
  int          updates [4];
  int          reads [4];
  int          fills, pairs, late, early, spacing;
  realtime     start;
  string       kind, order, histogram;

  bit          youngest;

  youngest = fill_case == FILL_YOUNGEST;
  base  = new_region(128);
  owner = owner_slice(base[47:7]);
  l2_sector_latency.delete();
  for (int s = 0; s < 4; s++) begin
    wb_cycle[s].delete();
    wb_sector_log[s].delete();
    read_log_cycle[s].delete();
    read_log_sector[s].delete();
    fill_log_sector[s].delete();
  end

  // L2 of the owning slice
  l2_youngest_first   = 1'b0;
  l2_hold_reads       = 1'b0;
  l2_in_order         = 1'b0;
  l2_rd_ready_percent = 100;
  case (fill_case)
    FILL_YOUNGEST: begin
      kind              = "case A, youngest first";
      l2_latency_min    = 20;
      l2_latency_max    = 20;
      l2_youngest_first = 1'b1;
      l2_hold_reads     = 1'b1;
    end
    FILL_SPREAD: begin
      kind              = "case B, latency 14 to 40";
      l2_latency_min    = 14;
      l2_latency_max    = 40;
    end
    FILL_IN_ORDER: begin
      kind              = $sformatf("read order, latency %0d", latency[0]);
      l2_latency_min    = latency[0];
      l2_latency_max    = latency[0];
      l2_in_order       = 1'b1;
    end
    FILL_ONE_FAST: begin
      kind              = $sformatf("sector latencies %0d %0d %0d %0d", latency[0], latency[1], latency[2], latency[3]);
      l2_latency_min    = 20;
      l2_latency_max    = 60;
      for (int s = 0; s < 4; s++) l2_sector_latency[{base[47:7], 2'(s)}] = latency[s];
    end
    default: begin
      kind                = "half-rate reads, latency 0 to 39";
      l2_latency_min      = 0;
      l2_latency_max      = 39;
      l2_rd_ready_percent = 50;
    end
  endcase
  wb_record    = 1'b1;
  read_record  = 1'b1;
  reads_before = slice_reads[owner];
  commit_and_push(new_descriptor(base, fmt, op, 32'd0, 300, 32'd0, 1, 32'd0, 1, 0, 6));

  // First visit's fills, youngest first
  if (youngest) begin
    start = $realtime;
    while (slice_reads[owner] < reads_before + 4 && $realtime - start < 5000.0) @(posedge clk_core);
    if (slice_reads[owner] < reads_before + 4) begin
      fail($sformatf("%s: slice %0d sent %0d reads of line %h, expected 4 before any fill", kind, owner,
                     slice_reads[owner] - reads_before, base[47:7]));
    end
    for (int s = 0; s < 4; s++) l2_release_sector(owner, {base[47:7], 2'(s)}, 1);
    l2_hold_reads = 1'b0;
  end

  // wait_completed gives up once any error is counted, and the rounds after
  // a failing one must still run to completion
  start = $realtime;
  while (completed_seen < epoch.size() && $realtime - start < 40000.0) begin
    poll_completed();
    repeat (4) @(posedge clk_reg);
  end
  if (completed_seen < epoch.size()) fail($sformatf("%s: descriptor not completed after 40000 ns", kind));
  wb_record           = 1'b0;
  read_record         = 1'b0;
  l2_youngest_first   = 1'b0;
  l2_in_order         = 1'b0;
  l2_rd_ready_percent = 100;
  l2_sector_latency.delete();

  // Reads and the first visit's fill order
  reads = '{0, 0, 0, 0};
  foreach (read_log_sector[owner][i]) begin
    sector = read_log_sector[owner][i];
    if (sector[42:2] != base[47:7]) continue;
    reads[sector[1:0]]++;
    if (reads[sector[1:0]] == 2) second_read[sector[1:0]] = read_log_cycle[owner][i];
  end
  order = "";
  fills = 0;
  foreach (fill_log_sector[owner][i]) begin
    sector = fill_log_sector[owner][i];
    if (sector[42:2] != base[47:7] || fills == 4) continue;
    order = {order, $sformatf(" %0d", sector[1:0])};
    fills++;
  end
  note($sformatf("%s, fmt %0d op %0d: first visit's fills in sector order%s", kind, fmt, op, order));
  if (youngest && order != " 3 2 1 0") fail($sformatf("%s: the first visit's fills came as%s, not 3 2 1 0", kind, order));

  // Same-sector writeback spacing
  updates = '{0, 0, 0, 0};
  pairs   = 0;
  late    = 0;
  early   = 0;
  foreach (wb_sector_log[owner][i]) begin
    sector = wb_sector_log[owner][i];
    if (sector[42:2] != base[47:7]) continue;
    if (updates[sector[1:0]] > 0) begin
      spacing = int'(wb_cycle[owner][i] - last_cycle[sector[1:0]]);
      if (spacing_count.exists(spacing)) spacing_count[spacing]++;
      else spacing_count[spacing] = 1;
      pairs++;
      if (spacing > 5) late++;
      if (spacing < 5) early++;
      if (spacing != 5 && reported < 4) begin
        reported++;
        fail($sformatf("%s: slice %0d issues update %0d of sector %h in cycle %0d, %0d cycles after the previous update to its sector",
                       kind, owner, updates[sector[1:0]] + 1, sector, wb_cycle[owner][i] - 7, spacing));
      end
    end
    last_cycle[sector[1:0]] = wb_cycle[owner][i];
    updates[sector[1:0]]++;
  end

  histogram = "";
  foreach (spacing_count[gap]) histogram = {histogram, $sformatf(" %0d x %0d", gap, spacing_count[gap])};
  note($sformatf("%s, fmt %0d op %0d: same-sector spacings (cycles x count)%s, reads of the line %0d/%0d/%0d/%0d",
                 kind, fmt, op, histogram, reads[0], reads[1], reads[2], reads[3]));
  for (int s = 0; s < 4; s++) begin
    if (reads[s] > 1) begin
      fail($sformatf("%s: slice %0d reads sector %h %0d times, the second time in cycle %0d", kind, owner,
                     {base[47:7], 2'(s)}, reads[s], second_read[s]));
    end
    if (reads[s] == 0) fail($sformatf("%s: slice %0d never reads sector %h", kind, owner, {base[47:7], 2'(s)}));
    if (updates[s] != 300) fail($sformatf("%s: sector %h written back %0d times, expected 300", kind, {base[47:7], 2'(s)}, updates[s]));
  end
  if (late > 0) fail($sformatf("%s: %0d of %0d updates issue more than 5 cycles after the previous update to their sector", kind, late, pairs));
  if (early > 0) fail($sformatf("%s: %0d of %0d updates issue less than 5 cycles after the previous update to their sector", kind, early, pairs));
endtask

// Each case in each format and operation. Case A stops at its first failing
// round, since its rounds differ only in data. Case B runs all four rounds,
// each with a fill order of its own, even after case A has failed. Only the
// first four spacings other than five in each case are reported one by one,
// the rest go into the histogram, so that a failing run stays below the
// bench's limit of 20 errors.
task automatic run_fill_order();
  int errors, reported;
  watchdog_ns = 60000.0;
  start_up(1'b0);
  errors   = error_count;
  reported = 0;
  for (int round = 0; round < 4 && error_count == errors; round++) fill_order_round(FILL_YOUNGEST, round[0], round[1], reported);
  reported = 0;
  for (int round = 0; round < 4; round++) fill_order_round(FILL_SPREAD, round[0], round[1], reported);
  final_checks(1'b0);
endtask

// Fills held as their line parks a slot-1 update. The L2 model's latency 0
// returns a fill in the cycle after its read. Case A: every fill in the cycle
// after its read, in read order, in each format and operation, so that
// sector 0's fill is held as the second visit parks sector 0 in slot 1.
// Case B: the first visit's sector 0 fill in the cycle after its read and
// the others late; its first round returns the fills of sectors 0, 2, 1 and
// 3 in the cycles 1, 4, 60 and 62 counted from the first read, the others
// give sectors 1 to 3 latencies of 19 to 59. Then four rounds with reads
// taken in about half the cycles and latencies of 0 to 39 in any order.
task automatic run_fill_park();
  int          reported;
  int          latency [4];
  int unsigned seed;
  watchdog_ns = 60000.0;
  start_up(1'b0);
  seed = 32'h5eed_0043;
  reported = 0;
  for (int round = 0; round < 4; round++) fill_order_round(FILL_IN_ORDER, round[0], round[1], reported, '{0, 0, 0, 0});
  reported = 0;
  for (int round = 0; round < 4; round++) begin
    if (round == 0) begin
      latency = '{0, 58, 1, 58};
    end else begin
      latency[0] = 0;
      for (int s = 1; s < 4; s++) latency[s] = 19 + int'(($urandom(seed + 32'(4 * round + s))) % 41);
    end
    fill_order_round(FILL_ONE_FAST, round[0], round[1], reported, latency);
  end
  reported = 0;
  for (int round = 0; round < 4; round++) fill_order_round(FILL_HALF_RATE, round[0], round[1], reported);
  final_checks(1'b0);
endtask

// =============================================================================
// fill_fallback: a full holding register keeps the head's line in order
// =============================================================================

// Two lines, M and L, owned by one slice. One descriptor updates M twice and
// the next updates L 300 times, both with stride0 0, pushed while the NoC
// source is paused; the source is then valid in every cycle and L2 takes
// every read and writeback in the cycle in which it is offered. Latencies are
// the L2 model's, for which 0 returns a fill in the cycle after its read.
// With the reads of M in cycles 0 to 3 and those of L in 8 to 11, the fills
// of the case come back at 13, 14, 16 (M 0, 1, 3), 19, 22 (L 1, 3), 72, 75
// (L 2, 0) and 89 (M 2), or later while l2_fill_ready is 0, so the holding
// register fills with no line complete, and L's sector 0 comes after the
// others. The variant returns M 1 and L 1, 0, 3 at 7, 12, 14 and 15, M 3,
// 0, 2 at 80, 89 and 94 and L 2 at 99. Every line must read each sector
// once, and every update after the first of its sector must issue exactly
// five cycles after the previous one.
task automatic fill_fallback_round(input string kind, input int latency_m [4], input int latency_l [4],
                                   input bit fmt, input bit op, inout int reported, input int gap = 0);
  logic [47:0] base [2];
  logic [42:0] sector;
  logic [1:0]  owner;
  longint      last_cycle [2][4];
  longint      second_read [2][4];
  int          spacing_count [int];
  int          updates [2][4];
  int          reads [2][4];
  int          expected [2];
  int          pairs, late, early, spacing, line;
  realtime     start;
  string       histogram;

  base[0] = new_region(128);
  owner   = owner_slice(base[0][47:7]);
  base[1] = new_region(128);
  while (owner_slice(base[1][47:7]) != owner) base[1] = new_region(128);
  expected = '{2, 300};
  l2_sector_latency.delete();
  for (int s = 0; s < 4; s++) begin
    l2_sector_latency[{base[0][47:7], 2'(s)}] = latency_m[s];
    l2_sector_latency[{base[1][47:7], 2'(s)}] = latency_l[s];
    wb_cycle[s].delete();
    wb_sector_log[s].delete();
    read_log_cycle[s].delete();
    read_log_sector[s].delete();
    fill_log_sector[s].delete();
  end
  l2_youngest_first   = 1'b0;
  l2_hold_reads       = 1'b0;
  l2_in_order         = 1'b0;
  l2_rd_ready_percent = 100;
  wb_record           = 1'b1;
  read_record         = 1'b1;
  noc_paused          = 1'b1;
  commit_and_push(new_descriptor(base[0], fmt, op, 32'd0, 2, 32'd0, 1, 32'd0, 1, 0, 6));
  commit_and_push(new_descriptor(base[1], fmt, op, 32'd0, 300, 32'd0, 1, 32'd0, 1, 0, 6));
  repeat (20) @(posedge clk_core);
  if (gap > 0) noc_beat_limit = noc_beats + 6;
  noc_paused          = 1'b0;
  if (gap > 0) begin
    while (noc_beats < noc_beat_limit) @(posedge clk_core);
    repeat (gap) @(posedge clk_core);
    noc_beat_limit = -1;
  end

  start = $realtime;
  while (completed_seen < epoch.size() && $realtime - start < 40000.0) begin
    poll_completed();
    repeat (4) @(posedge clk_reg);
  end
  if (completed_seen < epoch.size()) fail($sformatf("%s: descriptors not completed after 40000 ns", kind));
  wb_record   = 1'b0;
  read_record = 1'b0;
  l2_sector_latency.delete();

  // Reads of each line
  reads = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  foreach (read_log_sector[owner][i]) begin
    sector = read_log_sector[owner][i];
    for (line = 0; line < 2; line++) begin
      if (sector[42:2] != base[line][47:7]) continue;
      reads[line][sector[1:0]]++;
      if (reads[line][sector[1:0]] == 2) second_read[line][sector[1:0]] = read_log_cycle[owner][i];
    end
  end

  // Same-sector writeback spacing
  updates = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
  pairs   = 0;
  late    = 0;
  early   = 0;
  foreach (wb_sector_log[owner][i]) begin
    sector = wb_sector_log[owner][i];
    for (line = 0; line < 2; line++) begin
      if (sector[42:2] != base[line][47:7]) continue;
      // With a gap, the second update of a sector follows the gap in the NoC
      // stream, not a slot
      if (updates[line][sector[1:0]] > 0 && !(gap > 0 && updates[line][sector[1:0]] == 1)) begin
        spacing = int'(wb_cycle[owner][i] - last_cycle[line][sector[1:0]]);
        if (spacing_count.exists(spacing)) spacing_count[spacing]++;
        else spacing_count[spacing] = 1;
        pairs++;
        if (spacing > 5) late++;
        if (spacing < 5) early++;
        if (spacing != 5 && reported < 4) begin
          reported++;
          fail($sformatf("%s: slice %0d issues update %0d of sector %h in cycle %0d, %0d cycles after the previous update to its sector",
                         kind, owner, updates[line][sector[1:0]] + 1, sector, wb_cycle[owner][i] - 7, spacing));
        end
      end
      last_cycle[line][sector[1:0]] = wb_cycle[owner][i];
      updates[line][sector[1:0]]++;
    end
  end

  histogram = "";
  foreach (spacing_count[gap]) histogram = {histogram, $sformatf(" %0d x %0d", gap, spacing_count[gap])};
  note($sformatf("%s, fmt %0d op %0d: same-sector spacings (cycles x count)%s, reads of M %0d/%0d/%0d/%0d, of L %0d/%0d/%0d/%0d",
                 kind, fmt, op, histogram, reads[0][0], reads[0][1], reads[0][2], reads[0][3],
                 reads[1][0], reads[1][1], reads[1][2], reads[1][3]));
  for (line = 0; line < 2; line++) begin
    for (int s = 0; s < 4; s++) begin
      if (reads[line][s] > 1) begin
        fail($sformatf("%s: slice %0d reads sector %h %0d times, the second time in cycle %0d", kind, owner,
                       {base[line][47:7], 2'(s)}, reads[line][s], second_read[line][s]));
      end
      if (reads[line][s] == 0) fail($sformatf("%s: slice %0d never reads sector %h", kind, owner, {base[line][47:7], 2'(s)}));
      if (updates[line][s] != expected[line]) begin
        fail($sformatf("%s: sector %h written back %0d times, expected %0d", kind, {base[line][47:7], 2'(s)},
                       updates[line][s], expected[line]));
      end
    end
  end
  if (late > 0) fail($sformatf("%s: %0d of %0d updates issue more than 5 cycles after the previous update to their sector", kind, late, pairs));
  if (early > 0) fail($sformatf("%s: %0d of %0d updates issue less than 5 cycles after the previous update to their sector", kind, early, pairs));
endtask

// The case and the variant in each format and operation, then 8 random
// inputs of each of two kinds: every fill 1 to 60 cycles after its read,
// or one to three sectors of each line back 2 to 18 cycles after their reads
// and the others 50 to 100 cycles after. Only the first four spacings other
// than five in each group are reported one by one.
task automatic run_fill_fallback();
  int          reported;
  int          latency_m [4];
  int          latency_l [4];
  int          fast;
  int unsigned seed;
  watchdog_ns = 100000.0;
  start_up(1'b0);
  seed     = 32'h5eed_0054;
  reported = 0;
  for (int round = 0; round < 4; round++) begin
    fill_fallback_round("case", '{12, 12, 86, 12}, '{66, 9, 61, 10}, round[0], round[1], reported);
  end
  reported = 0;
  for (int round = 0; round < 4; round++) begin
    fill_fallback_round("variant", '{88, 5, 91, 76}, '{5, 2, 88, 3}, round[0], round[1], reported);
  end
  reported = 0;
  for (int round = 0; round < 8; round++) begin
    for (int s = 0; s < 4; s++) begin
      latency_m[s] = int'($urandom(seed + 32'(16 * round + s)) % 60);
      latency_l[s] = int'($urandom(seed + 32'(16 * round + 4 + s)) % 60);
    end
    fill_fallback_round($sformatf("any order %0d", round), latency_m, latency_l, round[0], round[1], reported);
  end
  reported = 0;
  for (int round = 0; round < 8; round++) begin
    fast = 1 + int'($urandom(seed + 32'(1000 + 16 * round)) % 3);
    for (int s = 0; s < 4; s++) begin
      latency_m[s] = 49 + int'($urandom(seed + 32'(1000 + 16 * round + 1 + s)) % 51);
      latency_l[s] = 49 + int'($urandom(seed + 32'(1000 + 16 * round + 5 + s)) % 51);
    end
    for (int k = 0; k < fast; k++) begin
      latency_m[($urandom(seed + 32'(1000 + 16 * round + 9 + k))) % 4] = 1 + int'($urandom(seed + 32'(1000 + 16 * round + 12 + k)) % 17);
      latency_l[($urandom(seed + 32'(2000 + 16 * round + 9 + k))) % 4] = 1 + int'($urandom(seed + 32'(2000 + 16 * round + 12 + k)) % 17);
    end
    fill_fallback_round($sformatf("early and late %0d", round), latency_m, latency_l, round[0], round[1], reported);
  end
  final_checks(1'b0);
endtask

// fill_gap: the input of fill_fallback with a gap of 30 cycles in the NoC
// stream after L's first visit, in which L's sector 0 fill returns and
// replays before L's second visit parks its other sectors in slot 1. L's
// third visit issues sector 0 in its slot and waits at sector 1 for the
// burst of L's other fills, so the fourth visit's sector 0 misses its slot.
// The spacing across the gap is not checked. This run fails on the current
// design and is outside the sign-off bench list (make bench-fill-gap).
task automatic run_fill_gap();
  int reported;
  watchdog_ns = 100000.0;
  start_up(1'b0);
  reported = 0;
  for (int round = 0; round < 4; round++) begin
    fill_fallback_round("gap", '{5, 5, 5, 5}, '{0, 40, 40, 40}, round[0], round[1], reported, 30);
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

  // Every bit of a descriptor word is stored and read back, reserved ones too
  for (int round = 0; round < 2; round++) begin
    logic [31:0] pattern [7];
    for (int w = 0; w < 7; w++) begin
      pattern[w] = 32'(next_random(host_random));
      if (round == 1) pattern[w] = ~pattern[w];
      reg_write(4'(w), pattern[w]);
    end
    for (int w = 0; w < 7; w++) begin
      reg_read(4'(w), value);
      if (value != pattern[w]) fail($sformatf("DESC%0d reads %h, written %h", w, value, pattern[w]));
    end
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

// A Capture-DR that starts a scan at time t takes the status that the tck
// synchronizer sampled at about t + 10 ns: the capture edge is 50 ns after
// the scan starts and the two synchronizer flops go 40 ns before it.
localparam realtime BIST_SAMPLE_LEAD_NS = 10.0;

realtime bist_start_ns;

// Each done bit against the engine's start-to-done count, with a margin for
// the synchronizers and the slice port flops
task automatic check_bist_progress(output logic [63:0] status);
  real elapsed;
  int  cycles;
  elapsed = ($realtime + BIST_SAMPLE_LEAD_NS - bist_start_ns) / period_ns;
  tap_shift_dr(32, 64'h0, status);
  note($sformatf("MBIST_STATUS %h about %0.0f cycles after the start edge", status[31:0], elapsed));
  for (int b = 25; b <= 30; b++) begin
    cycles = (b == 26) ? 643 : 1283;
    if (elapsed > cycles + 12 && !status[b]) fail($sformatf("MBIST done bit %0d still 0 %0.0f cycles after the start, the engine takes %0d", b, elapsed, cycles));
    if (elapsed < cycles - 4 && status[b]) fail($sformatf("MBIST done bit %0d already 1 %0.0f cycles after the start, the engine takes %0d", b, elapsed, cycles));
  end
endtask

// Macro behind each fail bit of MBIST_STATUS
function automatic string bist_macro_name(input int status_bit);
  if (status_bit < 8) return $sformatf("staging macro %0d", status_bit);
  if (status_bit == 8) return "descriptor queue macro";
  return $sformatf("slice %0d line buffer bank %0d", (status_bit - 9) / 4, (status_bit - 9) % 4);
endfunction

// +bist_fail_bit=N or a list N,M,... of the fail bits that must be set
function automatic bit parse_fail_bits(input string text, output logic [24:0] bits);
  int value, digits;
  bits   = '0;
  value  = 0;
  digits = 0;
  for (int i = 0; i <= text.len(); i++) begin
    if (i == text.len() || text[i] == ",") begin
      if (digits == 0 || value > 24 || bits[value]) return 1'b0;
      bits[value] = 1'b1;
      value  = 0;
      digits = 0;
    end else if (text[i] >= "0" && text[i] <= "9") begin
      value = value * 10 + int'(text[i] - "0");
      digits++;
      if (digits > 2) return 1'b0;
    end else begin
      return 1'b0;
    end
  end
  return 1'b1;
endfunction

task automatic run_bist(input bit faulty);
  logic [63:0] status;
  string       fault_path;
  string       fail_list;
  logic [24:0] expected_fail;
  watchdog_ns = 120000.0;
  expected_fail = '0;
  if (faulty) begin
    if (!$value$plusargs("sram_fault=%s", fault_path)) fail("bist_fault needs +sram_fault");
    if (!$value$plusargs("bist_fail_bit=%s", fail_list) || !parse_fail_bits(fail_list, expected_fail)) begin
      fail("bist_fault needs +bist_fail_bit=N or N,M,... with distinct bits from 0 to 24");
    end
    note($sformatf("fault injected in %s, status bits %s expected to fail", fault_path, fail_list));
  end
  start_up(1'b0);
  tap_start();
  tap_idle(1);

  // Every done and fail bit reads 0 before the first run
  tap_load(4'b0100);
  tap_shift_dr(32, 64'h0, status);
  if (status[31:0] != 32'd0) fail($sformatf("MBIST_STATUS %h before any run", status[31:0]));

  // One status taken about 1,240 cycles after the start edge, when the
  // queue engine (643 cycles) is done and the 128-row engines (1,283) are
  // not. The rising edge of tck that leaves Update-IR starts the run, half
  // a tck period before tap_load returns.
  tap_load(4'b0011);
  bist_start_ns = $realtime - 10.0;
  tap_idle(4);
  tap_load(4'b0100);
  while ($realtime + 20.0 + BIST_SAMPLE_LEAD_NS <= bist_start_ns + 1380.0) tap_idle(1);
  check_bist_progress(status);

  status = '0;
  for (int i = 0; i < 100; i++) begin
    tap_shift_dr(32, 64'h0, status);
    if (status[30:25] == 6'b111111) break;
    tap_idle(20);
  end
  note($sformatf("MBIST_STATUS %h", status[31:0]));
  if (status[30:25] != 6'b111111) fail($sformatf("MBIST engines not done: done bits %b", status[30:25]));
  if (status[31]) fail("MBIST_STATUS bit 31 set");
  if (status[24:0] != expected_fail) begin
    fail($sformatf("MBIST fail bits %h, expected %h", status[24:0], expected_fail));
    for (int b = 0; b < 25; b++) begin
      if (expected_fail[b] && !status[b]) fail($sformatf("fail bit %0d (%s) clear, its fault was not found", b, bist_macro_name(b)));
      if (!expected_fail[b] && status[b]) fail($sformatf("fail bit %0d (%s) set, its macro has no fault", b, bist_macro_name(b)));
    end
  end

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
// Directed slice scenarios
// =============================================================================

// Lines base + q for q = 0 to 3, with base a multiple of four lines, go to
// four different slices (owner(base) xor q). Line e of such a group for
// table entry e is 2^20 lines further, above the bits of the owner hash.
localparam logic [31:0] ENTRY_STRIDE = 32'h0800_0000;

function automatic logic [47:0] group_region(input int entries);
  logic [47:0] base;
  base = new_region(64'(entries) << 27);
  return {base[47:9], 9'd0};
endfunction

function automatic logic [42:0] group_sector(input logic [47:0] base, input int slice, input int entry, input int sector);
  logic [40:0] line;
  line = base[47:7] + (41'(entry) << 20);
  line = line + 41'(owner_slice(line) ^ 2'(slice));
  return {line, 2'(sector)};
endfunction

// A group visited the given number of times, each visit one line per slice
function automatic int group_descriptor(input logic [47:0] base, input int visits, input bit fmt, input bit op);
  return new_descriptor(base, fmt, op, 32'd128, 4, 32'd0, visits, 32'd0, 1, 0, 6);
endfunction

// Groups of entries first to first + count - 1, each visited once
function automatic int entries_descriptor(input logic [47:0] base, input int first, input int count, input bit fmt, input bit op);
  return new_descriptor(base + (48'(first) << 27), fmt, op, 32'd128, 4, ENTRY_STRIDE, count, 32'd0, 1, 0, 6);
endfunction

// The last reads of line e of a group carry the tag {e, sector} in every
// slice, so the line took table entry e
task automatic check_entry_tags(input logic [47:0] base, input int entry);
  logic [42:0] sector;
  for (int s = 0; s < 4; s++) begin
    for (int j = 0; j < 4; j++) begin
      sector = group_sector(base, s, entry, j);
      if (!sector_read_tag.exists(sector) || sector_read_tag[sector] != {4'(entry), 2'(j)}) begin
        fail($sformatf("slice %0d: sector %h read with tag %h, so its line is not in table entry %0d", s, sector,
                       sector_read_tag.exists(sector) ? sector_read_tag[sector] : 6'h3F, entry));
        return;
      end
    end
  end
endtask

// LEVEL while nothing moves, and PUSHED minus COMPLETED against it
task automatic check_level(input int queued, input int open);
  logic [31:0] level, pushed, completed;
  reg_read(REG_LEVEL, level);
  reg_read(REG_PUSHED, pushed);
  reg_read(REG_COMPLETED, completed);
  if (level != {20'd0, 4'(open), 1'b0, 7'(queued)}) fail($sformatf("LEVEL %h, expected %0d queued and %0d open", level, queued, open));
  if (16'(pushed[15:0] - completed[15:0]) != 16'(queued + open)) begin
    fail($sformatf("PUSHED %0d minus COMPLETED %0d is not %0d queued plus %0d open", pushed[15:0], completed[15:0], queued, open));
  end
endtask

task automatic wait_cycles(input int cycles);
  repeat (cycles) @(posedge clk_core);
endtask

task automatic noc_allow(input int beats);
  noc_beat_limit = noc_beat_limit + beats;
endtask

// Waits until every allowed beat is taken
task automatic wait_noc_taken();
  realtime start;
  start = $realtime;
  while (noc_beats < noc_beat_limit && $realtime - start < 5000.0) @(posedge clk_core);
  if (noc_beats < noc_beat_limit) fail($sformatf("%0d of %0d allowed NoC beats taken", noc_beats, noc_beat_limit));
endtask

// Waits until every slice has reached the count of reads, fills or
// writebacks that the kind names (0, 1, 2)
task automatic wait_slices(input int kind, input longint target [4], input string what);
  realtime start;
  bit      reached;
  start = $realtime;
  forever begin
    reached = 1'b1;
    for (int s = 0; s < 4; s++) begin
      case (kind)
        0:       reached &= slice_reads[s] >= target[s];
        1:       reached &= fill_count[s] >= target[s];
        default: reached &= slice_writebacks[s] >= target[s];
      endcase
    end
    if (reached) return;
    if ($realtime - start > 5000.0) begin
      fail($sformatf("%s: slices stopped at %0d/%0d/%0d/%0d, expected %0d/%0d/%0d/%0d", what,
                     (kind == 0) ? slice_reads[0] : (kind == 1) ? fill_count[0] : slice_writebacks[0],
                     (kind == 0) ? slice_reads[1] : (kind == 1) ? fill_count[1] : slice_writebacks[1],
                     (kind == 0) ? slice_reads[2] : (kind == 1) ? fill_count[2] : slice_writebacks[2],
                     (kind == 0) ? slice_reads[3] : (kind == 1) ? fill_count[3] : slice_writebacks[3],
                     target[0], target[1], target[2], target[3]));
      return;
    end
    @(posedge clk_core);
  end
endtask

task automatic wait_more(input int kind, input int count, input string what);
  longint target [4];
  for (int s = 0; s < 4; s++) begin
    case (kind)
      0:       target[s] = slice_reads[s] + count;
      1:       target[s] = fill_count[s] + count;
      default: target[s] = slice_writebacks[s] + count;
    endcase
  end
  wait_slices(kind, target, what);
endtask

// The held reads of one entry of the group in every slice, in the sector
// order given, the first after first_delay and the rest spaced apart
task automatic release_entry(input logic [47:0] base, input int entry, input int order [4], input int first_delay, input int spacing);
  for (int s = 0; s < 4; s++) begin
    for (int i = 0; i < 4; i++) l2_release_sector(s, group_sector(base, s, entry, order[i]), first_delay + i * spacing);
  end
endtask

// The same, three cycles apart, each slice later by two cycles for each
// line that comes before its own in the group, so that in every slice the
// line's next visit finds the replays done but the entry still in use
task automatic release_entry_paced(input logic [47:0] base, input int entry, input int order [4]);
  int position;
  for (int s = 0; s < 4; s++) begin
    position = int'(group_sector(base, s, entry, 0) >> 2) & 3;
    for (int i = 0; i < 4; i++) l2_release_sector(s, group_sector(base, s, entry, order[i]), 1 + 2 * position + 3 * i);
  end
endtask

// Directed runs drive the NoC and L2 one step at a time
task automatic directed_start(input realtime watchdog);
  watchdog_ns = watchdog;
  start_up(1'b0);
  noc_beat_limit = noc_beats;
  l2_hold_reads  = 1'b1;
endtask

task automatic directed_finish();
  l2_hold_reads = 1'b0;
  for (int s = 0; s < 4; s++) l2_wb_hold[s] = 1'b0;
  l2_release_all(1, 20);
  noc_beat_limit = -1;
  final_checks(1'b0);
endtask

// =============================================================================
// slot1_room: a fill reserves the result entry of its slot-1 update
// =============================================================================

// The case of tests/cases/model_slot1_room.txt. With L2 taking no
// writebacks, line F leaves three results in the buffer and one in the
// writeback register. Line A parks in slot 0 and slot 1 of every sector,
// and its fills come in sector order. The first two fills each take an
// entry for the slot-0 replay and reserve one for the slot-1 replay, which
// fills the buffer to seven, so the next fill, which would need two, waits,
// and so does the one behind it. Two fills of line E take the other two
// holding entries, so l2_fill_ready is 0. Once L2 takes writebacks, both
// updates of sectors 0 and 1 reach L2 before any result of sectors 2 and
// 3. A third fill of line E meanwhile waits on the fill channel, and must
// not enter a full entry.
task automatic run_slot1_room();
  logic [47:0] base_f, base_e, base_a;
  int          order [4] = '{0, 1, 2, 3};
  int          seen [4];
  directed_start(40000.0);
  for (int s = 0; s < 4; s++) l2_wb_hold[s] = 1'b1;
  base_f = group_region(1);
  base_e = group_region(1);
  base_a = group_region(1);
  commit_and_push(group_descriptor(base_f, 1, 1'b0, 1'b0));
  commit_and_push(group_descriptor(base_e, 1, 1'b0, 1'b1));
  commit_and_push(group_descriptor(base_a, 2, 1'b1, 1'b0));

  noc_allow(8);
  wait_more(0, 4, "line F reads");
  for (int s = 0; s < 4; s++) for (int j = 0; j < 4; j++) l2_release_sector(s, group_sector(base_f, s, 0, j), 1 + j);
  wait_more(1, 4, "line F fills");
  wait_cycles(20);

  noc_allow(24);
  wait_more(0, 8, "lines E and A reads");
  wait_noc_taken();
  wait_cycles(30);
  release_entry(base_a, 0, order, 1, 3);
  for (int s = 0; s < 4; s++) begin
    for (int j = 0; j < 3; j++) l2_release_sector(s, group_sector(base_e, s, 0, j), 13 + j);
  end
  wait_more(1, 4, "line A fills");
  wait_cycles(60);
  for (int s = 0; s < 4; s++) begin
    if (l2_fill_ready[s]) fail($sformatf("slice %0d: l2_fill_ready high with the result buffer full of results and reservations", s));
    if (!l2_fill_valid[s]) fail($sformatf("slice %0d: the fill of line E is not waiting", s));
    if (l2_wb_valid[s] != 1'b1) fail($sformatf("slice %0d: no writeback waiting while L2 takes none", s));
  end

  // Order of the results of line A once L2 takes writebacks
  wb_record = 1'b1;
  for (int s = 0; s < 4; s++) begin
    wb_sector_log[s].delete();
    l2_wb_hold[s] = 1'b0;
  end
  wait_more(2, 12, "writebacks after the stall");
  for (int s = 0; s < 4; s++) begin
    seen = '{0, 0, 0, 0};
    foreach (wb_sector_log[s][i]) begin
      logic [42:0] sector;
      sector = wb_sector_log[s][i];
      if (sector[42:2] == group_sector(base_a, s, 0, 0) >> 2) begin
        if (sector[1:0] >= 2 && (seen[0] < 2 || seen[1] < 2)) begin
          fail($sformatf("slice %0d: sector %0d of line A written back before both updates of sectors 0 and 1", s, sector[1:0]));
          break;
        end
        seen[sector[1:0]]++;
      end
    end
  end
  wb_record = 1'b0;
  directed_finish();
endtask

// =============================================================================
// slot1_park: slot 1 stays closed while the sector's fill is held
// =============================================================================

// The case of tests/cases/model_slot1_park.txt. With L2 taking no
// writebacks, lines F, G and sector 0 of line K fill the result buffer. The
// fill of sector 0 of line A is then held for want of room, and the second
// update of that sector reaches the FIFO head. It must neither park in slot
// 1 nor let the head move on, so line B behind it sends no read until L2
// takes writebacks again. The update then issues after the slot-0 replay,
// and the scoreboard sees it applied once and in order.
task automatic run_slot1_park();
  logic [47:0] base_f, base_g, base_k, base_a, base_b;
  longint      reads_before [4];
  directed_start(40000.0);
  for (int s = 0; s < 4; s++) l2_wb_hold[s] = 1'b1;
  base_f = group_region(1);
  base_g = group_region(1);
  base_k = group_region(1);
  base_a = group_region(1);
  base_b = group_region(1);
  commit_and_push(group_descriptor(base_f, 1, 1'b0, 1'b0));
  commit_and_push(group_descriptor(base_g, 1, 1'b1, 1'b1));
  commit_and_push(group_descriptor(base_k, 1, 1'b0, 1'b1));
  commit_and_push(group_descriptor(base_a, 2, 1'b1, 1'b0));
  commit_and_push(group_descriptor(base_b, 1, 1'b0, 1'b0));

  noc_allow(24);
  wait_more(0, 12, "lines F, G and K reads");
  for (int s = 0; s < 4; s++) begin
    for (int j = 0; j < 4; j++) begin
      l2_release_sector(s, group_sector(base_f, s, 0, j), 1 + j);
      l2_release_sector(s, group_sector(base_g, s, 0, j), 5 + j);
    end
    l2_release_sector(s, group_sector(base_k, s, 0, 0), 9);
  end
  wait_more(1, 9, "lines F, G and K fills");
  wait_cycles(20);

  noc_allow(8);
  wait_more(0, 4, "line A reads");
  for (int s = 0; s < 4; s++) l2_release_sector(s, group_sector(base_a, s, 0, 0), 1);
  wait_more(1, 1, "line A sector 0 fill");
  wait_cycles(10);

  for (int s = 0; s < 4; s++) reads_before[s] = slice_reads[s];
  noc_allow(16);
  wait_noc_taken();
  wait_cycles(80);
  for (int s = 0; s < 4; s++) begin
    if (slice_reads[s] != reads_before[s]) fail($sformatf("slice %0d: line B read while the update of a held fill's sector was at the FIFO head", s));
    if (!l2_fill_ready[s]) fail($sformatf("slice %0d: l2_fill_ready low with one holding entry full", s));
  end

  for (int s = 0; s < 4; s++) l2_wb_hold[s] = 1'b0;
  wait_more(0, 4, "line B reads after the stall");
  directed_finish();
endtask

// =============================================================================
// hold_reuse: a fill never goes into the entry its replay has just released
// =============================================================================

// The case of tests/cases/model_hold_reuse.txt. Two lines miss in every
// slice and their eight fills come in eight consecutive cycles, each
// replayed in the cycle after its transfer. The entry that a replay
// releases is read once more in the next cycle, so the fill of that cycle
// must go into the other entry. Every replay must then take its own fill
// as its old value (the scoreboard), and l2_fill_ready stays 1 through the
// burst, since one entry is always free at the start of a cycle.
task automatic run_hold_reuse();
  logic [47:0] base_x, base_y;
  longint      runs_before [4];
  directed_start(40000.0);
  for (int round = 0; round < 4; round++) begin
    base_x = group_region(1);
    base_y = group_region(1);
    commit_and_push(group_descriptor(base_x, 1, round[0], round[1]));
    commit_and_push(group_descriptor(base_y, 1, round[1], round[0]));
    noc_allow(16);
    wait_more(0, 8, "lines X and Y reads");
    wait_cycles(10);
    for (int s = 0; s < 4; s++) begin
      runs_before[s]     = fill_runs[s];
      fill_ready_fell[s] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        l2_release_sector(s, group_sector(base_x, s, 0, j), 2);
        l2_release_sector(s, group_sector(base_y, s, 0, j), 2);
      end
    end
    wait_more(1, 8, "lines X and Y fills");
    wait_cycles(30);
    for (int s = 0; s < 4; s++) begin
      if (fill_runs[s] - runs_before[s] != 7) fail($sformatf("slice %0d: eight fills in %0d back-to-back pairs, expected 7", s, fill_runs[s] - runs_before[s]));
      if (fill_ready_fell[s]) fail($sformatf("slice %0d: l2_fill_ready fell during a burst of fills each replayed at once", s));
    end
    wait_completed(epoch.size(), 10000.0);
  end
  directed_finish();
endtask

// =============================================================================
// read_wait: a read waits for the writeback of its sector
// =============================================================================

// Line L is filled in sector order and L stops taking writebacks once
// sector 0 is written back, so sector 1's result waits in the writeback
// register. Lines M and N then take the other seven result entries, the
// last of them the entry sector 1 had, so sector 1 is no longer readable.
// The next update of sector 1 parks and its read must wait until L2 has
// taken the waiting writeback, and reach the read channel three cycles
// after it at the earliest. Sector 0, whose writeback was taken, is the
// other sector of the pair that a wrong lookup would consult. Its update
// parks too and reaches the read queue first, so its read must leave while
// the writeback of sector 1 still waits.
task automatic run_read_wait();
  logic [47:0] base_l, base_m, base_n;
  logic [42:0] waiting, partner;
  int          order [4] = '{0, 1, 2, 3};
  longint      visit_cycle, release_cycle;
  directed_start(40000.0);
  base_l = group_region(1);
  base_m = group_region(1);
  base_n = group_region(1);
  commit_and_push(group_descriptor(base_l, 1, 1'b0, 1'b0));
  commit_and_push(group_descriptor(base_m, 1, 1'b1, 1'b0));
  commit_and_push(group_descriptor(base_n, 1, 1'b0, 1'b1));
  commit_and_push(group_descriptor(base_l, 1, 1'b1, 1'b1));

  noc_allow(8);
  wait_more(0, 4, "line L reads");
  for (int s = 0; s < 4; s++) begin
    l2_wb_stop_sector[s] = group_sector(base_l, s, 0, 0);
    l2_wb_stop_armed[s]  = 1'b1;
  end
  release_entry(base_l, 0, order, 1, 3);
  wait_more(2, 1, "line L sector 0 writeback");
  wait_cycles(10);

  noc_allow(16);
  wait_more(0, 8, "lines M and N reads");
  for (int s = 0; s < 4; s++) begin
    for (int j = 0; j < 4; j++) begin
      l2_release_sector(s, group_sector(base_m, s, 0, j), 1 + j);
      l2_release_sector(s, group_sector(base_n, s, 0, j), 5 + j);
    end
  end
  wait_more(1, 6, "lines M and N fills");
  wait_cycles(30);

  visit_cycle = core_cycle;
  noc_allow(8);
  wait_noc_taken();
  wait_cycles(40);
  for (int s = 0; s < 4; s++) begin
    waiting = group_sector(base_l, s, 0, 1);
    partner = group_sector(base_l, s, 0, 0);
    if (!l2_wb_valid[s] || l2_wb_addr[s] != waiting) fail($sformatf("slice %0d: the writeback of sector %h is not the one waiting", s, waiting));
    if (read_cycle[waiting] > visit_cycle) fail($sformatf("slice %0d: sector %h read while its writeback waited for L2", s, waiting));
    if (read_cycle[partner] <= visit_cycle) begin
      fail($sformatf("slice %0d: sector %h not read while the writeback of sector %h waited, though its own was taken", s, partner, waiting));
    end
  end

  release_cycle = core_cycle;
  for (int s = 0; s < 4; s++) l2_wb_hold[s] = 1'b0;
  wait_cycles(30);
  for (int s = 0; s < 4; s++) begin
    waiting = group_sector(base_l, s, 0, 1);
    if (read_cycle[waiting] <= release_cycle) fail($sformatf("slice %0d: no read of sector %h after its writeback was taken", s, waiting));
    else if (read_cycle[waiting] < wb_accept_cycle[waiting] + 3) begin
      fail($sformatf("slice %0d: sector %h read %0d cycles after its writeback was taken, expected 3 or more", s, waiting,
                     read_cycle[waiting] - wb_accept_cycle[waiting]));
    end
  end
  directed_finish();
endtask

// =============================================================================
// wait_sweep: every sector of every entry waits for its own writeback
// =============================================================================

// Each round parks lines in table entries 0 to e, at least 0 to 2, while L2
// holds their reads, and the read tags must show line P in entry e. P is
// filled with sector q last, and L2 stops taking writebacks once the sector
// before it is written back, so q's result waits in the writeback register.
// The eight replays of two other lines then take every result entry, so no
// sector of P stays readable. A second visit of P parks all four sectors in
// slot 0. The reads of the sectors below q must leave at once, q's read must
// wait until L2 takes its writeback, and the reads above q wait behind it.
// Once L2 takes writebacks again, q's read must reach the read channel three
// cycles after its writeback is accepted and the reads above it must follow
// in the next cycles, since the writebacks of their sectors were taken
// earlier. A sector kept busy past its writeback delays one of these reads
// or holds its entry into the next round, where the tags then show it.
task automatic wait_sweep_round(input int entry, input int sector);
  logic [47:0] base;
  logic [42:0] waiting, other;
  int          order [4] = '{0, 1, 2, 3};
  int          filled [4];
  int          lines, first, second, k;
  longint      visit_cycle, release_cycle;
  lines  = (entry < 2) ? 3 : entry + 1;
  first  = (entry == 0) ? 1 : 0;
  second = (entry <= 1) ? 2 : 1;
  k      = 0;
  for (int j = 0; j < 4; j++) if (j != sector) filled[k++] = j;
  filled[3] = sector;
  base = group_region(lines);
  commit_and_push(entries_descriptor(base, 0, lines, 1'b0, 1'b0));
  noc_allow(8 * lines);
  wait_more(0, 4 * lines, $sformatf("entry %0d reads", entry));
  wait_noc_taken();
  wait_cycles(20);
  check_entry_tags(base, entry);

  // Results of P, the last one held in the writeback register
  for (int s = 0; s < 4; s++) begin
    l2_wb_stop_sector[s] = group_sector(base, s, entry, filled[2]);
    l2_wb_stop_armed[s]  = 1'b1;
  end
  release_entry(base, entry, filled, 1, 3);
  wait_more(2, 3, $sformatf("entry %0d writebacks", entry));
  wait_cycles(10);
  release_entry(base, first, order, 1, 3);
  release_entry(base, second, order, 13, 3);
  wait_more(1, 8, $sformatf("entries %0d and %0d fills", first, second));
  wait_cycles(30);

  // Second visit of P
  visit_cycle = core_cycle;
  commit_and_push(entries_descriptor(base, entry, 1, 1'b1, 1'b1));
  noc_allow(8);
  wait_noc_taken();
  wait_cycles(40);
  for (int s = 0; s < 4; s++) begin
    waiting = group_sector(base, s, entry, sector);
    if (!l2_wb_valid[s] || l2_wb_addr[s] != waiting) fail($sformatf("slice %0d: the writeback of sector %h is not the one waiting", s, waiting));
    for (int j = 0; j < 4; j++) begin
      other = group_sector(base, s, entry, j);
      if (j < sector && read_cycle[other] <= visit_cycle) begin
        fail($sformatf("slice %0d: sector %h not read while the writeback of sector %h waited, though its own was taken", s, other, waiting));
      end
      if (j >= sector && read_cycle[other] > visit_cycle) begin
        fail($sformatf("slice %0d: sector %h read while the writeback of sector %h waited for L2", s, other, waiting));
      end
    end
  end

  release_cycle = core_cycle;
  for (int s = 0; s < 4; s++) l2_wb_hold[s] = 1'b0;
  wait_cycles(30);
  for (int s = 0; s < 4; s++) begin
    waiting = group_sector(base, s, entry, sector);
    if (read_cycle[waiting] <= release_cycle) fail($sformatf("slice %0d: no read of sector %h after its writeback was taken", s, waiting));
    else if (read_cycle[waiting] != wb_accept_cycle[waiting] + 3) begin
      fail($sformatf("slice %0d: sector %h read %0d cycles after its writeback was taken, expected 3", s, waiting,
                     read_cycle[waiting] - wb_accept_cycle[waiting]));
    end
    for (int j = sector + 1; j < 4; j++) begin
      other = group_sector(base, s, entry, j);
      if (read_cycle[other] != read_cycle[group_sector(base, s, entry, j - 1)] + 1) begin
        fail($sformatf("slice %0d: sector %h read %0d cycles after the read ahead of it, expected 1", s, other,
                       read_cycle[other] - read_cycle[group_sector(base, s, entry, j - 1)]));
      end
    end
  end
  l2_release_all(1, 10);
  wait_completed(epoch.size(), 20000.0);
endtask

task automatic run_wait_sweep();
  directed_start(120000.0);
  for (int entry = 0; entry < 16 && error_count == 0; entry++) begin
    for (int sector = 0; sector < 4 && error_count == 0; sector++) wait_sweep_round(entry, sector);
  end
  directed_finish();
endtask

// =============================================================================
// fill_room: a held fill is not starved by dependents
// =============================================================================

// With L2 taking no writebacks, line F parks in slot 0 and slot 1 of every
// sector, so its fill needs two result entries. Line D misses, and its
// second visit reaches the FIFO head as its fills replay, so that its
// updates issue as dependents five cycles after them. F's four fills come
// right after D's, so that F's sector 0 is picked while D's dependents
// still come. A dependent then needs three
// free entries, so the dependents stop at six entries taken and F's fill
// gets the last two. When L2 takes writebacks again, F's slot-0 result must
// be among the first eight, after at most the writeback register and six
// entries. A dependent that one free entry let through would put it ninth.
// The fill order of D changes each round, since the sector order of D's
// second visit is not known.
task automatic run_fill_room();
  logic [47:0] base_f, base_d;
  int          orders [4][4] = '{'{0, 1, 2, 3}, '{1, 0, 3, 2}, '{0, 1, 2, 3}, '{1, 0, 3, 2}};
  int          position, found;
  directed_start(40000.0);
  for (int round = 0; round < 4; round++) begin
    for (int s = 0; s < 4; s++) l2_wb_hold[s] = 1'b1;
    base_f = group_region(1);
    base_d = group_region(1);
    commit_and_push(group_descriptor(base_f, 2, 1'b0, 1'b1));
    commit_and_push(group_descriptor(base_d, 2, round[0], 1'b0));
    noc_allow(24);
    wait_more(0, 8, "lines F and D reads");
    wait_noc_taken();
    wait_cycles(20);

    // D's fills start five cycles after its second visit is let onto the
    // NoC, which brings that visit to the head as the first fill replays.
    // F's fills follow D's last.
    noc_allow(8);
    wait_cycles(5);
    for (int s = 0; s < 4; s++) begin
      position = int'(group_sector(base_d, s, 0, 0) >> 2) & 3;
      for (int i = 0; i < 4; i++) l2_release_sector(s, group_sector(base_d, s, 0, orders[round][i]), 1 + 2 * position + i);
      for (int i = 0; i < 4; i++) l2_release_sector(s, group_sector(base_f, s, 0, i), 5 + 2 * position + i);
    end
    wait_cycles(60);

    wb_record = 1'b1;
    for (int s = 0; s < 4; s++) begin
      wb_sector_log[s].delete();
      l2_wb_hold[s] = 1'b0;
    end
    wait_more(2, 9, "writebacks after the stall");
    for (int s = 0; s < 4; s++) begin
      found = 0;
      for (int i = 0; i < 8 && i < wb_sector_log[s].size(); i++) begin
        found += (wb_sector_log[s][i] == group_sector(base_f, s, 0, 0));
      end
      if (found == 0) fail($sformatf("slice %0d round %0d: the held fill's slot-0 replay is not among the first 8 results, so it took an entry after more than six", s, round));
    end
    wb_record = 1'b0;

    // Reads sent from here on are not held, since a line may read again
    l2_hold_reads = 1'b0;
    l2_release_all(1, 10);
    wait_completed(epoch.size(), 10000.0);
    l2_hold_reads = 1'b1;
  end
  directed_finish();
endtask

// =============================================================================
// dependent_chain: same-sector updates back to back
// =============================================================================

// Two slices at a time take one line each, repeated with a stride of 0, so
// their FIFOs back up and each sector's next update waits at the head for
// the previous one. Every such update must issue five cycles after it,
// which the interval check of the L2 models judges.
task automatic run_dependent_chain();
  logic [47:0] base;
  directed_start(40000.0);
  l2_hold_reads  = 1'b0;
  noc_beat_limit = -1;
  base = group_region(1);
  commit_and_push(new_descriptor(base, 1'b0, 1'b0, 32'd128, 2, 32'd0, 24, 32'd0, 1, 0, 6));
  commit_and_push(new_descriptor(base + 48'd256, 1'b1, 1'b0, 32'd128, 2, 32'd0, 24, 32'd0, 1, 0, 6));
  final_checks(1'b0);
endtask

// The same run with one cycle of wb_ready low hidden from the interval
// check, after the slice and writeback that tests/cases/interval_fault.hex
// names. The check must fail this run.
task automatic run_interval_fault();
  logic [31:0] fault [2];
  string       file;
  fault = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
  if (!$value$plusargs("interval_fault=%s", file)) file = "tests/cases/interval_fault.hex";
  $readmemh(file, fault);
  if (fault[0] > 3 || fault[1] == 32'hFFFF_FFFF) begin
    fail($sformatf("%s must give a slice and a writeback number", file));
    return;
  end
  interval_fault_slice     = int'(fault[0]);
  interval_fault_writeback = longint'(fault[1]);
  interval_fault_cycle     = -1;
  note($sformatf("wb_ready of slice %0d held low for one cycle after writeback %0d, hidden from the interval check",
                 interval_fault_slice, interval_fault_writeback));
  run_dependent_chain();
  if (interval_fault_cycle < 0) fail("the hidden wb_ready cycle was never applied");
  interval_fault_slice = -1;
endtask

// =============================================================================
// park_rows: every line buffer row keeps the attributes of its own update
// =============================================================================

// Sixteen lines per slice fill the table and park in slot 0 (FP32 add), and
// again in slot 1 (BF16 max), while L2 holds every read. The slot-1 park of
// one line comes from a third descriptor (FP32 max) and is the last update
// the slice takes, so every other row differs from the update then at the
// FIFO head in operation, format or tag. A row that took the attributes of
// a later update would replay with the wrong ones. The third descriptor
// takes line 15 in the first round and line 0 in the second. While every
// read is held, LEVEL shows the three descriptors open and none queued.
task automatic run_park_rows();
  logic [47:0] base;
  int          last;
  directed_start(40000.0);
  for (int round = 0; round < 2; round++) begin
    last = (round == 0) ? 15 : 0;
    base = group_region(16);
    commit_and_push(entries_descriptor(base, 0, 16, 1'b0, 1'b0));
    commit_and_push(entries_descriptor(base, (last == 0) ? 1 : 0, 15, 1'b1, 1'b1));
    commit_and_push(entries_descriptor(base, last, 1, 1'b0, 1'b1));
    noc_allow(256);
    wait_more(0, 64, "table reads");
    wait_noc_taken();
    wait_cycles(60);
    check_level(0, 3);
    l2_release_all(1, 150);
    wait_completed(epoch.size(), 20000.0);
  end
  directed_finish();
endtask

// =============================================================================
// pair_rows: a slot-0 row written again while its partner's row is not
// =============================================================================

// Each round parks lines in table entries 0 to e, at least 0 to 2, in slot 0
// while L2 holds their reads. Line P in entry e gets the fills of one sector
// of each pair, and the eight replays of two other lines then take every
// result entry after them, so neither sector stays readable. A second visit
// of P in the other format and operation parks those two sectors in slot 0
// again and the other two in slot 1. The slot-0 row of each filled sector
// then holds the second visit's update and the row of its pair partner the
// first visit's, so a row that took the attributes written to another row
// replays with the wrong ones. Each entry takes three rounds, which fill
// sectors 0 and 3, then 1 and 2, then 0 and 3 again, so that from the second
// round on the slot-1 rows of the held sectors also sit beside partner rows
// that hold the other format and operation.
task automatic pair_rows_round(input int entry, input bit half);
  logic [47:0] base;
  int          order [4] = '{0, 1, 2, 3};
  int          filled [2];
  int          lines, first, second;
  longint      reads_before [4];
  lines  = (entry < 2) ? 3 : entry + 1;
  first  = (entry == 0) ? 1 : 0;
  second = (entry <= 1) ? 2 : 1;
  filled = half ? '{1, 2} : '{0, 3};
  base   = group_region(lines);
  commit_and_push(entries_descriptor(base, 0, lines, half, half));
  noc_allow(8 * lines);
  wait_more(0, 4 * lines, $sformatf("entry %0d reads", entry));
  wait_noc_taken();
  wait_cycles(20);
  check_entry_tags(base, entry);

  // Replays of P, then eight more
  for (int s = 0; s < 4; s++) begin
    for (int i = 0; i < 2; i++) l2_release_sector(s, group_sector(base, s, entry, filled[i]), 1 + 3 * i);
  end
  wait_more(1, 2, $sformatf("entry %0d fills", entry));
  release_entry(base, first, order, 1, 3);
  release_entry(base, second, order, 13, 3);
  wait_more(1, 8, $sformatf("entries %0d and %0d fills", first, second));
  wait_cycles(30);

  // Second visit of P
  for (int s = 0; s < 4; s++) reads_before[s] = slice_reads[s];
  commit_and_push(entries_descriptor(base, entry, 1, !half, !half));
  noc_allow(8);
  wait_noc_taken();
  wait_cycles(30);
  for (int s = 0; s < 4; s++) begin
    if (slice_reads[s] != reads_before[s] + 2) begin
      fail($sformatf("slice %0d: the second visit of the line in entry %0d read %0d sectors, expected 2", s, entry,
                     slice_reads[s] - reads_before[s]));
    end
  end

  l2_release_all(1, 10);
  wait_completed(epoch.size(), 20000.0);
endtask

task automatic run_pair_rows();
  directed_start(80000.0);
  for (int entry = 0; entry < 16 && error_count == 0; entry++) begin
    pair_rows_round(entry, 1'b0);
    pair_rows_round(entry, 1'b1);
    pair_rows_round(entry, 1'b0);
  end
  directed_finish();
endtask

// =============================================================================
// entry_sweep: every table entry through the issue cases
// =============================================================================

// Sixteen lines per slice take the sixteen table entries and L2 holds their
// reads. Each entry in turn is then released while the others stay parked,
// so the slice works on that entry alone.
//
// In the first round two more visits of the line park in slot 1 and wait
// at the FIFO head, and the fills come twelve cycles apart. The waiting
// update sees its sector's slot-0 and slot-1 replays pass through the ALU
// stages and must stall until it issues as the slot-1 replay's dependent.
//
// In the next four rounds the fills come three cycles apart in a sector
// order of the round, then two live visits follow, the second more than
// five cycles after the first. Each live issue takes the newest result of
// its sector, which the issue before it made. Over the four orders every
// sector is issued live in the same position as its replay, within the
// reach of the result entries, and every sector's fill is the last one
// written into holding entry 0 before live issues.
task automatic run_entry_sweep();
  logic [47:0] base;
  int          orders [5][4] = '{'{0, 1, 2, 3}, '{0, 1, 2, 3}, '{1, 0, 3, 2}, '{2, 3, 0, 1}, '{3, 2, 1, 0}};
  int          order [4];
  longint      reads_before [4];
  directed_start(80000.0);
  for (int round = 0; round < 5; round++) begin
    base  = group_region(16);
    order = orders[round];
    commit_and_push(entries_descriptor(base, 0, 16, random_percent(host_random, 50), random_percent(host_random, 50)));
    commit_and_push(new_descriptor(base, random_percent(host_random, 50), random_percent(host_random, 50),
                                   32'd128, 4, 32'd0, 2, ENTRY_STRIDE, 16, 0, 6));
    noc_allow(128);
    wait_more(0, 64, "table reads");
    wait_noc_taken();
    for (int e = 0; e < 16 && error_count == 0; e++) begin
      if (round == 0) begin
        noc_allow(16);
        wait_noc_taken();
        wait_cycles(30);
        release_entry(base, e, order, 1, 12);
        wait_more(2, 12, $sformatf("entry %0d waiting visit", e));
      end else begin
        for (int s = 0; s < 4; s++) reads_before[s] = slice_reads[s];
        release_entry_paced(base, e, order);
        wait_cycles(4);
        noc_allow(16);
        wait_more(2, 12, $sformatf("entry %0d live visits", e));
        for (int s = 0; s < 4; s++) begin
          if (slice_reads[s] != reads_before[s]) fail($sformatf("slice %0d: entry %0d retired before its live visits", s, e));
        end
      end
    end
    wait_completed(epoch.size(), 20000.0);
  end
  directed_finish();
endtask

// =============================================================================
// lane_vectors: arithmetic cases in every lane of every slice
// =============================================================================

// The alignment and cancellation cases, then the 2,048 vectors of the
// reference model, each vector in all eight lanes and all four slices
task automatic run_lane_vectors();
  int d, lines;
  watchdog_ns = 40000.0;
  start_up(1'b0);
  load_arith_vectors();
  d = new_descriptor(new_region(64'(ALIGN_FP32_CASES) * 128), 1'b0, 1'b0, 32'd128, ALIGN_FP32_CASES, 32'd0, 1, 32'd0, 1, 0, 6);
  descriptors[d].base[8:7] = 2'b00;
  descriptors[d].align     = 1'b1;
  commit_and_push(d);
  d = new_descriptor(new_region(64'(ALIGN_BF16_CASES) * 128), 1'b1, 1'b0, 32'd128, ALIGN_BF16_CASES, 32'd0, 1, 32'd0, 1, 0, 6);
  descriptors[d].base[8:7] = 2'b00;
  descriptors[d].align     = 1'b1;
  commit_and_push(d);
  for (int combo = 0; combo < 4 && arith_loaded; combo++) begin
    lines = (arith_list[combo].size() + 3) / 4 * 4;
    d = new_descriptor(new_region(64'(lines) * 128), combo[1], combo[0], 32'd128, lines, 32'd0, 1, 32'd0, 1, 0, 6);
    descriptors[d].base[8:7]   = 2'b00;
    descriptors[d].arith       = 1'b1;
    descriptors[d].arith_combo = 2'(combo);
    descriptors[d].arith_lanes = 1'b1;
    commit_and_push(d);
  end
  final_checks(1'b0);
endtask

// =============================================================================
// buffer_reach: a revisited line served from the result buffer, every entry
// =============================================================================

// Each round parks lines in table entries 0 to e, at least 0 to 2, while L2
// holds their reads and takes no writebacks. Line P in entry e is visited
// again once eight or nine results sit in the result buffer, and every
// sector of P that has a result there must take it as its old value: the
// visit may not read L2, and it is written back once L2 takes writebacks
// again while every other read is still held.
//
// In the first round of an entry only P's sector 0 has its fill, and its
// result is the oldest of eight, so its entry is the next to be allocated.
// The visit issues sector 0 live into that entry and parks the other three
// in slot 1. In the second round P's four results are the newest of nine,
// so the buffer is full and the visit waits for room, which only the
// writebacks make, with no fill left to replay in between.
task automatic buffer_reach_round(input int entry, input bit full);
  logic [47:0] base;
  int          order [4] = '{0, 1, 2, 3};
  int          lines, first, second, writebacks;
  longint      reads_before [4];
  lines  = (entry < 2) ? 3 : entry + 1;
  first  = (entry == 0) ? 1 : 0;
  second = (entry <= 1) ? 2 : 1;
  base   = group_region(lines);
  for (int s = 0; s < 4; s++) l2_wb_hold[s] = 1'b1;
  commit_and_push(entries_descriptor(base, 0, lines, 1'b0, 1'b0));
  noc_allow(8 * lines);
  wait_more(0, 4 * lines, $sformatf("entry %0d reads", entry));
  wait_noc_taken();
  wait_cycles(20);

  // Results before the visit
  if (!full) begin
    for (int s = 0; s < 4; s++) l2_release_sector(s, group_sector(base, s, entry, 0), 1);
    wait_more(1, 1, $sformatf("entry %0d sector 0 fill", entry));
    wait_cycles(10);
    release_entry(base, first, order, 1, 3);
    wait_more(1, 4, $sformatf("entry %0d fills", first));
    for (int s = 0; s < 4; s++) for (int j = 0; j < 3; j++) l2_release_sector(s, group_sector(base, s, second, j), 1 + 3 * j);
    wait_more(1, 3, $sformatf("entry %0d fills", second));
    writebacks = 9;
  end else begin
    release_entry(base, first, order, 1, 3);
    wait_more(1, 4, $sformatf("entry %0d fills", first));
    for (int s = 0; s < 4; s++) l2_release_sector(s, group_sector(base, s, second, 0), 1);
    wait_more(1, 1, $sformatf("entry %0d sector 0 fill", second));
    wait_cycles(10);
    release_entry(base, entry, order, 1, 3);
    wait_more(1, 4, $sformatf("entry %0d fills", entry));
    writebacks = 13;
  end
  wait_cycles(30);

  // Visit of P
  for (int s = 0; s < 4; s++) reads_before[s] = slice_reads[s];
  commit_and_push(entries_descriptor(base, entry, 1, 1'b1, 1'b1));
  noc_allow(8);
  wait_noc_taken();
  wait_cycles(40);
  for (int s = 0; s < 4; s++) l2_wb_hold[s] = 1'b0;
  wait_more(2, writebacks, $sformatf("entry %0d writebacks with the other reads held", entry));
  wait_cycles(20);
  for (int s = 0; s < 4; s++) begin
    if (slice_reads[s] != reads_before[s]) begin
      fail($sformatf("slice %0d: the visit of the line in entry %0d read L2 instead of the result buffer", s, entry));
    end
  end

  l2_release_all(1, 10);
  wait_completed(epoch.size(), 20000.0);
endtask

task automatic run_buffer_reach();
  directed_start(80000.0);
  for (int entry = 0; entry < 16 && error_count == 0; entry++) begin
    buffer_reach_round(entry, 1'b0);
    buffer_reach_round(entry, 1'b1);
  end
  directed_finish();
endtask

// =============================================================================
// read_ready_late: L2 raises rd_ready only for a waiting read
// =============================================================================

task automatic run_read_ready_late();
  l2_latency_min   = 4;
  l2_latency_max   = 24;
  l2_rd_ready_late = 1'b1;
  watchdog_ns      = 20000.0;
  start_up(1'b0);
  for (int i = 0; i < 8; i++) commit_and_push(random_small_descriptor(1'b1, 8));
  final_checks(1'b0);
endtask

// =============================================================================
// fresh_snapshot: a STATUS read straight after another sees a NoC error
// =============================================================================

// The core clock runs at 100 MHz in this test. At 900 MHz the acknowledge of
// one snapshot has always fallen before the next read can be accepted, so a
// request raised too early would go unseen.
localparam realtime SLOW_CORE_NS = 10.0;

task automatic set_core_period(input real ns);
  int period_ps;
  period_ps = int'(ns * 1000.0);
  core_high = real'(period_ps / 2) / 1000.0;
  core_low  = real'(period_ps - period_ps / 2) / 1000.0;
endtask

// A core reset of the full 36 cycles clears noc_last_error
task automatic slow_core_reset();
  assert_core_reset();
  #(40.0 * SLOW_CORE_NS);
  release_core_reset();
  wait_core_ready();
endtask

task automatic fresh_snapshot_round();
  logic [31:0] value;
  longint      beats_before;

  slow_core_reset();

  // Idle long enough for the last handshake of wait_core_ready to settle
  repeat (random_range(host_random, 12, 16)) @(posedge clk_reg);
  #(0.001 * random_range(host_random, 0, 4000));

  // Beat 0 with the last mark is offered as the first read is acknowledged
  noc_paused = 1'b1;
  noc_queue.push_back({1'b1, 64'(next_random(noc_random)), 448'd0});
  beats_before = noc_beats;
  side_done[0] = 1'b0;
  fork
    begin
      @(posedge reg_ack);
      noc_paused = 1'b0;
      noc_present();
      side_done[0] = 1'b1;
    end
  join_none

  reg_read(REG_STATUS, value);
  if (value[2]) fail($sformatf("STATUS %h: noc_last_error set before the misplaced noc_last", value));
  wait (side_done[0]);
  wait (noc_beats > beats_before);

  // Issued after the beat, with no gap, while the previous acknowledge is still high
  reg_read(REG_STATUS, value);
  if (!value[2]) fail($sformatf("STATUS %h read after a misplaced noc_last: the snapshot predates the read", value));
endtask

task automatic run_fresh_snapshot();
  reg_gap_percent = 0;
  watchdog_ns     = 20000.0;
  start_up(1'b0);

  assert_core_reset();
  set_core_period(SLOW_CORE_NS);
  for (int round = 0; round < 4 && error_count == 0; round++) fresh_snapshot_round();

  assert_core_reset();
  set_core_period(period_ns);
  #(CORE_RESET_NS);
  release_core_reset();
endtask

// =============================================================================
// test_points: one-line tiles on the test point registers of the top macros
// =============================================================================

// In SCAN with scan_en low, the queue returns each descriptor with base bits
// 14:7 XORed with {1, 1, slot}, and a staging read returns the last beat
// presented, with {write enable, write row, read enable, read row} XORed
// into bits 15:0 of every 64-bit word. The tiles are committed here with
// those values, since commit_descriptor knows only the function. Each tile
// completes before the next push, because every queue read in test mode
// returns the last descriptor pushed.
localparam int TEST_POINT_TILES = 8;

function automatic logic [255:0] staging_substitute(input logic [255:0] data, input longint beats, input longint row);
  logic [255:0] sector;
  sector = data;
  for (int w = 0; w < 4; w++) sector[64*w +: 16] ^= {1'b0, 7'(beats), 1'b1, 7'(row)};
  return sector;
endfunction

task automatic test_point_tile(input bit fmt, input bit op, input logic [1:0] owner, input longint reset_beats);
  int           index, slot;
  longint       beats;
  logic [47:0]  base, fold;
  logic [40:0]  line;
  logic [42:0]  sector;
  logic [255:0] data [4];
  logic [255:0] update, old_value, new_value;
  longint       reads [4], writebacks [4];

  if (noc_queue.size() != 0 || noc_holding) fail("NoC busy before a test point tile");

  // Base whose substituted line belongs to the given slice
  slot      = epoch.size() % 64;
  fold      = {33'd0, 2'b11, 6'(slot), 7'd0};
  base      = new_region(128);
  base[8:7] = base[8:7] ^ owner_slice(base[47:7] ^ fold[47:7]) ^ owner;
  index     = new_descriptor(base, fmt, op, 32'd128, 1, 32'd0, 1, 32'd0, 1, 20, 9);
  line      = descriptors[index].base[47:7] ^ fold[47:7];
  for (int s = 0; s < 4; s++) data[s] = line_update(descriptors[index], 0, s);

  // Every sector carries its half of the second beat
  beats = noc_beats - reset_beats + 2;
  for (int s = 0; s < 4; s++) begin
    sector    = {line, 2'(s)};
    update    = staging_substitute(data[2 + s % 2], beats, beats - 2 + s / 2);
    if (expect_value.exists(sector)) old_value = expect_value[sector];
    else old_value = l2_initial(sector);
    new_value = sector_op(old_value, update, fmt, op);
    expect_value[sector] = new_value;
    expect_queue[sector].push_back(new_value);
    expect_old[sector].push_back(old_value);
    expect_desc[sector].push_back(index);
  end
  desc_committed[index] = 1'b1;
  desc_updates[index]   = 4;

  for (int s = 0; s < 4; s++) begin
    reads[s]      = slice_reads[s];
    writebacks[s] = slice_writebacks[s];
  end
  push_descriptor(index);
  noc_queue.push_back({1'b0, data[1], data[0]});
  noc_queue.push_back({1'b1, data[3], data[2]});
  wait_completed(epoch.size(), 5000.0);

  if (noc_beats - reset_beats != beats) fail($sformatf("%0d NoC beats since the core reset, expected %0d", noc_beats - reset_beats, beats));
  for (int s = 0; s < 4; s++) begin
    if (slice_reads[s] - reads[s] != ((s == owner) ? 4 : 0) || slice_writebacks[s] - writebacks[s] != ((s == owner) ? 4 : 0)) begin
      fail($sformatf("slice %0d: %0d reads and %0d writebacks for a tile of slot %0d on line %h of slice %0d", s,
                     slice_reads[s] - reads[s], slice_writebacks[s] - writebacks[s], slot, line, owner));
    end
  end
  note($sformatf("slot %0d, line %h on slice %0d, fmt %0d op %0d, %0d beats", slot, line, owner, fmt, op, beats));
endtask

task automatic run_test_points();
  longint reset_beats;
  int     count;
  watchdog_ns = 80000.0;
  start_up(1'b0);
  reset_beats = noc_beats;
  tap_start();
  tap_idle(1);

  // Function traffic first, so that the tiles use slots on both sides of 32
  // and the staging rows have wrapped
  count = random_range(host_random, 26, 31);
  for (int i = 0; i < count; i++) commit_and_push(random_small_descriptor(1'b1, 4));
  wait_completed(epoch.size(), 40000.0);

  // Test mode
  scan_en = 1'b0;
  @(negedge tck);
  tap_load(4'b0010);
  for (int i = 0; i < TEST_POINT_TILES && error_count == 0; i++) begin
    test_point_tile(i[0], i[1], 2'(i + i / 4), reset_beats);
  end

  // Function again
  @(negedge tck);
  tap_load(4'b1111);
  commit_and_push(random_small_descriptor(1'b1, 8));
  final_checks(1'b0);
endtask

// =============================================================================
// Run control
// =============================================================================

// +test takes one test or a comma-separated list, which run one after
// another in one simulation, each from its own power-on reset

int test_number   = 0;
bit test_finished = 1'b0;

function automatic int test_code(input string name);
  case (name)
    "workload":        return 1;
    "stride0":         return 2;
    "one_slice":       return 3;
    "random_owner":    return 4;
    "back_to_back":    return 5;
    "wb_stall":        return 6;
    "reset_core":      return 7;
    "reset_reg":       return 8;
    "reset_all":       return 9;
    "tap":             return 10;
    "bist":            return 11;
    "bist_fault":      return 12;
    "slot1_room":      return 13;
    "slot1_park":      return 14;
    "hold_reuse":      return 15;
    "read_wait":       return 16;
    "dependent_chain": return 17;
    "park_rows":       return 18;
    "entry_sweep":     return 19;
    "lane_vectors":    return 20;
    "interval_fault":  return 21;
    "fill_room":       return 22;
    "buffer_reach":    return 23;
    "read_ready_late": return 24;
    "fresh_snapshot":  return 25;
    "test_points":     return 26;
    "stride0_interval": return 27;
    "pair_rows":       return 28;
    "wait_sweep":      return 29;
    "fill_order":      return 30;
    "fill_park":       return 31;
    "fill_fallback":   return 32;
    "fill_gap":        return 33;
    default:           return 0;
  endcase
endfunction

// Knobs of the models and masters as a test finds them
task automatic bench_defaults();
  l2_latency_min      = 10;
  l2_latency_max      = 30;
  l2_long_percent     = 0;
  l2_long_min         = 80;
  l2_long_max         = 200;
  l2_in_order         = 1'b0;
  l2_by_descriptor    = 1'b0;
  l2_rd_ready_percent = 100;
  l2_rd_ready_late    = 1'b0;
  l2_wb_ready_percent = 100;
  l2_wb_stretches     = 1'b0;
  l2_wb_low_min       = 100;
  l2_wb_low_max       = 400;
  l2_wb_high_min      = 4;
  l2_wb_high_max      = 30;
  l2_special_permille = 0;
  l2_special_kinds    = 6;
  l2_hold_reads       = 1'b0;
  l2_youngest_first   = 1'b0;
  noc_gap_percent     = 0;
  noc_paused          = 1'b0;
  noc_beat_limit      = -1;
  noc_record          = 1'b0;
  wb_record           = 1'b0;
  read_record         = 1'b0;
  reg_gap_percent     = 30;
  reset_bypass        = 1'b0;
  watchdog_ns         = 200000.0;
  noc_beat_cycle.delete();
  noc_beat_time.delete();
  for (int s = 0; s < 4; s++) begin
    wb_cycle[s].delete();
    wb_sector_log[s].delete();
    read_log_cycle[s].delete();
    read_log_sector[s].delete();
    fill_log_sector[s].delete();
    slice_reads[s]      = 0;
    slice_writebacks[s] = 0;
  end
endtask

initial begin : watchdog
  forever begin
    #(1000.0);
    if ($realtime - test_start_ns > watchdog_ns) begin
      fail($sformatf("watchdog: test still running after %0.0f ns", watchdog_ns));
      $display("BENCH FAIL");
      $finish;
    end
  end
end

initial begin : main
  string  run_list;
  string  names [$];
  int     first, code;
  longint pairs_before, waiting_before;
  if (!$value$plusargs("test=%s", run_list)) run_list = "workload";
  if (!$value$plusargs("seed=%d", seed)) seed = 64'd1;
  trace_reg = $test$plusargs("trace_reg");
  if (!$value$plusargs("arith_file=%s", arith_file)) arith_file = "tests/cases/arith_vectors.hex";
  seed        = mix64(seed ^ 64'h7263_6500);
  host_random = mix64(seed ^ 64'd1);
  noc_random  = mix64(seed ^ 64'd2);
  l2_seed     = mix64(seed ^ 64'd3);
  for (int s = 0; s < 4; s++) l2_random[s] = mix64(seed ^ 64'(16 + s));
  region_next = 48'h0100_0000_0000 + {8'd0, seed[7:0], 32'd0};

  first = 0;
  for (int i = 0; i <= run_list.len(); i++) begin
    if (i == run_list.len() || run_list[i] == ",") begin
      names.push_back(run_list.substr(first, i - 1));
      first = i + 1;
    end
  end
  foreach (names[i]) begin
    test_name = names[i];
    code      = test_code(test_name);
    if (code == 0) begin
      fail($sformatf("unknown test %s", test_name));
      break;
    end
    pairs_before   = interval_pairs;
    waiting_before = interval_waiting;
    bench_defaults();
    test_start_ns = $realtime;
    test_finished = 1'b0;
    test_number   = code;
    wait (test_finished);
    test_number = 0;
    note($sformatf("same-sector issue interval: %0d pairs at least 5 cycles apart, %0d waiting updates at most 5",
                   interval_pairs - pairs_before, interval_waiting - waiting_before));
  end
  if (names.size() > 1) begin
    test_name = run_list;
    note($sformatf("same-sector issue interval over the run: %0d pairs, %0d waiting updates", interval_pairs, interval_waiting));
  end
  if (error_count == 0) $display("BENCH PASS");
  else $display("BENCH FAIL");
  $finish;
end

// Each test runs in a process of its own, which keeps the simulator build small
initial forever begin wait (test_number == 1);  run_workload();         test_finished = 1'b1; wait (test_number != 1);  end
initial forever begin wait (test_number == 2);  run_stride0();          test_finished = 1'b1; wait (test_number != 2);  end
initial forever begin wait (test_number == 3);  run_one_slice();        test_finished = 1'b1; wait (test_number != 3);  end
initial forever begin wait (test_number == 4);  run_random_owner();     test_finished = 1'b1; wait (test_number != 4);  end
initial forever begin wait (test_number == 5);  run_back_to_back();     test_finished = 1'b1; wait (test_number != 5);  end
initial forever begin wait (test_number == 6);  run_wb_stall();         test_finished = 1'b1; wait (test_number != 6);  end
initial forever begin wait (test_number == 7);  run_reset_core();       test_finished = 1'b1; wait (test_number != 7);  end
initial forever begin wait (test_number == 8);  run_reset_reg();        test_finished = 1'b1; wait (test_number != 8);  end
initial forever begin wait (test_number == 9);  run_reset_all();        test_finished = 1'b1; wait (test_number != 9);  end
initial forever begin wait (test_number == 10); run_tap();              test_finished = 1'b1; wait (test_number != 10); end
initial forever begin wait (test_number == 11); run_bist(1'b0);         test_finished = 1'b1; wait (test_number != 11); end
initial forever begin wait (test_number == 12); run_bist(1'b1);         test_finished = 1'b1; wait (test_number != 12); end
initial forever begin wait (test_number == 13); run_slot1_room();       test_finished = 1'b1; wait (test_number != 13); end
initial forever begin wait (test_number == 14); run_slot1_park();       test_finished = 1'b1; wait (test_number != 14); end
initial forever begin wait (test_number == 15); run_hold_reuse();       test_finished = 1'b1; wait (test_number != 15); end
initial forever begin wait (test_number == 16); run_read_wait();        test_finished = 1'b1; wait (test_number != 16); end
initial forever begin wait (test_number == 17); run_dependent_chain();  test_finished = 1'b1; wait (test_number != 17); end
initial forever begin wait (test_number == 18); run_park_rows();        test_finished = 1'b1; wait (test_number != 18); end
initial forever begin wait (test_number == 19); run_entry_sweep();      test_finished = 1'b1; wait (test_number != 19); end
initial forever begin wait (test_number == 20); run_lane_vectors();     test_finished = 1'b1; wait (test_number != 20); end
initial forever begin wait (test_number == 21); run_interval_fault();   test_finished = 1'b1; wait (test_number != 21); end
initial forever begin wait (test_number == 22); run_fill_room();        test_finished = 1'b1; wait (test_number != 22); end
initial forever begin wait (test_number == 23); run_buffer_reach();     test_finished = 1'b1; wait (test_number != 23); end
initial forever begin wait (test_number == 24); run_read_ready_late();  test_finished = 1'b1; wait (test_number != 24); end
initial forever begin wait (test_number == 25); run_fresh_snapshot();   test_finished = 1'b1; wait (test_number != 25); end
initial forever begin wait (test_number == 26); run_test_points();      test_finished = 1'b1; wait (test_number != 26); end
initial forever begin wait (test_number == 27); run_stride0_interval(); test_finished = 1'b1; wait (test_number != 27); end
initial forever begin wait (test_number == 28); run_pair_rows();        test_finished = 1'b1; wait (test_number != 28); end
initial forever begin wait (test_number == 29); run_wait_sweep();       test_finished = 1'b1; wait (test_number != 29); end
initial forever begin wait (test_number == 30); run_fill_order();       test_finished = 1'b1; wait (test_number != 30); end
initial forever begin wait (test_number == 31); run_fill_park();        test_finished = 1'b1; wait (test_number != 31); end
initial forever begin wait (test_number == 32); run_fill_fallback();    test_finished = 1'b1; wait (test_number != 32); end
initial forever begin wait (test_number == 33); run_fill_gap();         test_finished = 1'b1; wait (test_number != 33); end
