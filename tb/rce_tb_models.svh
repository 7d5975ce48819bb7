// =============================================================================
// rce_tb_models.svh        NoC source, L2 slice models and scoreboard
// =============================================================================

// =============================================================================
// Descriptors
// =============================================================================

typedef struct packed {
  logic [47:0] base;
  logic        fmt;
  logic        op;
  logic [31:0] stride0;
  logic [31:0] stride1;
  logic [31:0] stride2;
  logic [15:0] extent0;
  logic [15:0] extent1;
  logic [15:0] extent2;
  logic [15:0] id;
  logic [63:0] data_seed;
  logic [9:0]  special_permille;
  logic [3:0]  special_kinds;
  logic        arith;
  logic [1:0]  arith_combo;
  logic        arith_lanes;
  logic        align;
  logic [31:0] extra_last_beat;
} descriptor_t;

descriptor_t descriptors [$];
int          desc_updates [$];
int          desc_written [$];
bit          desc_committed [$];

// Descriptors pushed since the last core reset, in push order
int          epoch [$];
int          completed_seen = 0;

function automatic int descriptor_lines(input descriptor_t d);
  return (int'(d.extent0) + 1) * (int'(d.extent1) + 1) * (int'(d.extent2) + 1);
endfunction

// Byte bits 6:0 of the base and of each stride are ignored
function automatic logic [40:0] walk_line(input descriptor_t d, input int k);
  /* verilator no_inline_task */
  longint unsigned i0, i1, i2, address;
  i0 = longint'(k) % (longint'(d.extent0) + 1);
  i1 = (longint'(k) / (longint'(d.extent0) + 1)) % (longint'(d.extent1) + 1);
  i2 = longint'(k) / ((longint'(d.extent0) + 1) * (longint'(d.extent1) + 1));
  address = {16'd0, d.base[47:7], 7'd0}
          + i0 * {32'd0, d.stride0[31:7], 7'd0}
          + i1 * {32'd0, d.stride1[31:7], 7'd0}
          + i2 * {32'd0, d.stride2[31:7], 7'd0};
  return address[47:7];
endfunction

function automatic logic [1:0] owner_slice(input logic [40:0] line);
  /* verilator no_inline_task */
  logic [1:0] owner;
  owner = 2'd0;
  for (int g = 0; g < 10; g++) owner ^= line[2*g +: 2];
  return owner;
endfunction

// =============================================================================
// Arithmetic vectors
// =============================================================================

logic [127:0] arith_vectors [2048];
int           arith_list [4][$];
bit           arith_loaded = 1'b0;

task automatic load_arith_vectors();
  int loaded;
  for (int i = 0; i < 2048; i++) arith_vectors[i] = '1;
  $readmemh(arith_file, arith_vectors);
  loaded = 0;
  for (int i = 0; i < 2048; i++) begin
    if (arith_vectors[i] != '1) begin
      loaded++;
      arith_list[arith_vectors[i][97:96]].push_back(i);
    end
  end
  if (loaded != 2048) fail($sformatf("arithmetic vectors: %0d of 2048 lines read from %s", loaded, arith_file));
  for (int c = 0; c < 4; c++) begin
    if (arith_list[c].size() == 0) fail($sformatf("arithmetic vectors: no line for fmt/op %0d", c));
  end
  arith_loaded = (loaded == 2048);
  note($sformatf("arithmetic vectors: %0d lines from %s", loaded, arith_file));
endtask

// =============================================================================
// Alignment cases
// =============================================================================

// Each case adds a large and a small value whose exponents differ by d, with
// one bit j of the small significand just beyond, or on, the guard and round
// positions, so that the sticky bit decides the rounding. A sticky threshold
// that is off by one in any lane then gives a different result. Bit j runs
// over the significand with its hidden bit (24 for FP32, 8 for BF16), and
// each bit has eight variants, three additions and five subtractions. Odd
// cases put the small value in L2 and the large one in the update.
//
// The cases after those subtract two values of one exponent that differ
// only in fraction bit p, so the difference is one unit of bit p and the
// sum is shifted left over every distance. The two operands agree in every
// higher bit, so the magnitude compare reaches the low half. Besides a
// large exponent, three small ones put the normalized exponent of the
// result at -1, 0 and 1, around the flush to zero. The last eight cases add
// zeros and subnormals of both signs, which all count as zeros.
localparam int ALIGN_FP32_CASES = 24 * 8 + 23 * 8 + 8;
localparam int ALIGN_BF16_CASES = 8 * 8 + 7 * 8 + 8;

function automatic logic [63:0] cancel_pair(input int c, input int F);
  /* verilator no_inline_task */
  int          p, exponent;
  logic [31:0] high, larger, smaller;
  p        = c / 8;
  exponent = (c % 8 < 2) ? 137 : F - p + (c % 8) / 2 - 2;
  if (exponent < 1) exponent = 1;
  high     = ((F == 23) ? 32'h002A_AAAA : 32'h0000_002A) & ~((32'd2 << p) - 1);
  larger   = (32'(exponent) << F) | high | (32'd1 << p);
  smaller  = (32'd1 << (F + 8)) | (32'(exponent) << F) | high;
  return (c % 2 == 1) ? {larger, smaller} : {smaller, larger};
endfunction

function automatic logic [63:0] zero_pair(input int c, input int F);
  /* verilator no_inline_task */
  logic [31:0] sign, low, high;
  sign = 32'd1 << (F + 8);
  low  = 32'd1;
  high = (32'd1 << F) - 1;
  case (c)
    0:       return {low, high};
    1:       return {sign | low, sign | high};
    2:       return {low, sign | high};
    3:       return {sign, sign | low};
    4:       return {sign, 32'd0};
    5:       return {32'd0, high};
    6:       return {sign | high, low};
    default: return {sign, sign};
  endcase
endfunction

// Update (high word) and old value (low word) in the low F + 9 bits
function automatic logic [63:0] align_pair(input int v, input int F);
  /* verilator no_inline_task */
  int          j, variant, d, exponent;
  logic [31:0] significand, large_value, small_value;
  bit          subtract, large_fraction;
  if (v >= (F + 1) * 8 + F * 8) return zero_pair(v - (F + 1) * 8 - F * 8, F);
  if (v >= (F + 1) * 8) return cancel_pair(v - (F + 1) * 8, F);
  j              = v / 8;
  variant        = v % 8;
  exponent       = (F == 23) ? 137 : 127;
  significand    = (32'd1 << F) | (32'd1 << j);
  case (variant)
    0:       begin d = j + 3; significand |= 32'd1 << (j + 2); end
    1:       begin d = j + 1; end
    2, 5, 7: begin d = j + 2; significand |= 32'd1 << (j + 1); end
    3:       begin d = j + 2; end
    4:       begin d = j + 3; significand |= 32'd1 << (j + 2); end
    default: begin d = j + 1; end
  endcase
  subtract       = (variant >= 2 && variant <= 6);
  large_fraction = (variant == 0 || variant == 1 || variant >= 5);
  large_value    = (32'(exponent) << F) | (large_fraction ? 32'd2 : 32'd0);
  small_value    = (subtract ? (32'd1 << (F + 8)) : 32'd0) | (32'(exponent - d) << F)
                 | (significand & ((32'd1 << F) - 1));
  return (v % 2 == 1) ? {large_value, small_value} : {small_value, large_value};
endfunction

function automatic logic [63:0] align_word(input bit fmt, input int v);
  /* verilator no_inline_task */
  logic [63:0] upper, lower;
  if (!fmt) return align_pair(v % ALIGN_FP32_CASES, 23);
  upper = align_pair(v % ALIGN_BF16_CASES, 7);
  lower = align_pair((v + 29) % ALIGN_BF16_CASES, 7);
  return {upper[47:32], lower[47:32], upper[15:0], lower[15:0]};
endfunction

// Lines 4g to 4g+3 start at a line address that is a multiple of four, so
// they go to four different slices, and all four carry cases 4g to 4g+3.
// Every word of a sector holds the same case, so every lane sees it.
function automatic int align_case(input int k, input int s);
  return 4 * (k / 4) + s;
endfunction

// =============================================================================
// L2 contents and scoreboard
// =============================================================================

longint unsigned l2_seed;
int unsigned     l2_special_permille = 0;
int unsigned     l2_special_kinds    = 6;

logic [255:0] l2_memory    [logic [42:0]];
logic [255:0] l2_preload   [logic [42:0]];
logic [255:0] expect_value [logic [42:0]];
logic [255:0] expect_queue [logic [42:0]][$];
logic [255:0] expect_old   [logic [42:0]][$];
int           expect_desc  [logic [42:0]][$];
bit           sector_lost  [logic [42:0]];
bit           sector_free  [logic [42:0]];

function automatic logic [255:0] l2_initial(input logic [42:0] sector);
  if (l2_preload.exists(sector)) return l2_preload[sector];
  return random_sector(mix64({21'd0, sector} ^ l2_seed), l2_special_permille, l2_special_kinds);
endfunction

function automatic logic [255:0] l2_read_memory(input logic [42:0] sector);
  if (l2_memory.exists(sector)) return l2_memory[sector];
  return l2_initial(sector);
endfunction

// Update data of sector s of line k
// Vector of word w of sector s of line k. With arith_lanes every word of a
// sector holds one vector, and lines 4g to 4g+3 hold vectors 4g to 4g+3, so
// that every lane of every slice takes every vector.
function automatic int arith_index(input descriptor_t d, input int k, input int s, input int w);
  return d.arith_lanes ? align_case(k, s) : 32 * k + 8 * s + w;
endfunction

function automatic logic [255:0] line_update(input descriptor_t d, input int k, input int s);
  logic [255:0] sector;
  int           v;
  if (d.align) return {8{align_word(d.fmt, align_case(k, s))[63:32]}};
  if (!d.arith) return random_sector(mix64(d.data_seed ^ (64'(k) << 2) ^ 64'(s)), d.special_permille, d.special_kinds);
  for (int w = 0; w < 8; w++) begin
    v = arith_index(d, k, s, w);
    sector[32*w +: 32] = 32'd0;
    if (v < arith_list[d.arith_combo].size()) sector[32*w +: 32] = arith_vectors[arith_list[d.arith_combo][v]][63:32];
  end
  return sector;
endfunction

function automatic logic [255:0] arith_old_sector(input descriptor_t d, input int k, input int s);
  logic [255:0] sector;
  int           v;
  for (int w = 0; w < 8; w++) begin
    v = arith_index(d, k, s, w);
    sector[32*w +: 32] = 32'd0;
    if (v < arith_list[d.arith_combo].size()) sector[32*w +: 32] = arith_vectors[arith_list[d.arith_combo][v]][95:64];
  end
  return sector;
endfunction

logic [512:0] noc_queue [$];

// Builds the expected writebacks and queues the NoC beats. Descriptors must
// be committed in push order, since same-sector updates apply in that order.
task automatic commit_body(input int index);
  descriptor_t  d;
  int           lines;
  logic [40:0]  line;
  logic [42:0]  sector;
  logic [255:0] update [4];
  logic [255:0] old_value, new_value;
  logic [31:0]  expected_word;
  bit           last;

  d     = descriptors[index];
  lines = descriptor_lines(d);
  desc_committed[index] = 1'b1;
  for (int k = 0; k < lines; k++) begin
    line = walk_line(d, k);
    for (int s = 0; s < 4; s++) update[s] = line_update(d, k, s);

    last = (k == lines - 1);
    noc_queue.push_back({(d.extra_last_beat == 32'(2 * k)), update[1], update[0]});
    noc_queue.push_back({last || (d.extra_last_beat == 32'(2 * k + 1)), update[3], update[2]});

    for (int s = 0; s < 4; s++) begin
      sector = {line, 2'(s)};
      if (sector_lost.exists(sector)) fail($sformatf("bench reuses sector %h lost in a core reset", sector));
      if (d.arith && !expect_value.exists(sector)) l2_preload[sector] = arith_old_sector(d, k, s);
      if (d.align && !expect_value.exists(sector)) l2_preload[sector] = {8{align_word(d.fmt, align_case(k, s))[31:0]}};
      if (expect_value.exists(sector)) old_value = expect_value[sector];
      else old_value = l2_initial(sector);
      new_value = sector_op(old_value, update[s], d.fmt, d.op);

      // The reference model's expected words must agree with this bench's
      if (d.arith) begin
        for (int w = 0; w < 8; w++) begin
          int v;
          v = arith_index(d, k, s, w);
          if (v < arith_list[d.arith_combo].size()) begin
            expected_word = arith_vectors[arith_list[d.arith_combo][v]][31:0];
            if (expected_word != new_value[32*w +: 32]) begin
              fail($sformatf("arithmetic vector %0d (ctl %h old %h update %h): file expects %h, bench computes %h",
                             arith_list[d.arith_combo][v], arith_vectors[arith_list[d.arith_combo][v]][127:96],
                             old_value[32*w +: 32], update[s][32*w +: 32], expected_word, new_value[32*w +: 32]));
            end
          end
        end
      end

      expect_value[sector] = new_value;
      expect_queue[sector].push_back(new_value);
      expect_old[sector].push_back(old_value);
      expect_desc[sector].push_back(index);
    end
  end
  desc_updates[index] = 4 * lines;
endtask

// The body runs in one process only, because every call site of a task
// would otherwise get its own copy in the simulator build
int   commit_requests [$];
int   commits_done   = 0;
int   commits_asked  = 0;
event commit_wake;

always @(commit_wake) begin
  while (commit_requests.size() != 0) begin
    commit_body(commit_requests.pop_front());
    commits_done++;
  end
end

task automatic commit_descriptor(input int index);
  int ticket;
  commits_asked++;
  ticket = commits_asked;
  commit_requests.push_back(index);
  ->commit_wake;
  wait (commits_done >= ticket);
endtask

// Every sector of a descriptor that has not fully reached L2 is dropped
// from the scoreboard, because a core reset loses its updates.
task automatic drop_unfinished();
  descriptor_t d;
  logic [42:0] sector;
  for (int e = 0; e < epoch.size(); e++) begin
    int index;
    index = epoch[e];
    if (desc_written[index] < desc_updates[index] || !desc_committed[index]) begin
      d = descriptors[index];
      if (desc_committed[index]) begin
        for (int k = 0; k < descriptor_lines(d); k++) begin
          for (int s = 0; s < 4; s++) begin
            sector = {walk_line(d, k), 2'(s)};
            sector_lost[sector] = 1'b1;
            expect_value.delete(sector);
            expect_queue.delete(sector);
            expect_old.delete(sector);
            expect_desc.delete(sector);
          end
        end
      end
    end
  end
  epoch.delete();
  completed_seen = 0;
endtask

// A descriptor whose result is undefined (a misplaced noc_last) is kept off
// the scoreboard, and its sectors may be read and written freely.
task automatic mark_unchecked(input int index);
  descriptor_t d;
  logic [42:0] sector;
  d = descriptors[index];
  for (int k = 0; k < descriptor_lines(d); k++) begin
    for (int s = 0; s < 4; s++) begin
      sector = {walk_line(d, k), 2'(s)};
      sector_free[sector] = 1'b1;
      expect_value.delete(sector);
      expect_queue.delete(sector);
      expect_old.delete(sector);
      expect_desc.delete(sector);
    end
  end
  desc_updates[index] = 0;
endtask

// =============================================================================
// NoC source
// =============================================================================

bit              noc_holding      = 1'b0;
bit              noc_paused       = 1'b0;
longint          noc_beat_limit   = -1;
int unsigned     noc_gap_percent  = 0;
longint unsigned noc_random;
longint          noc_beats        = 0;
bit              noc_record       = 1'b0;
longint          noc_beat_cycle [$];
realtime         noc_beat_time  [$];

task automatic noc_present();
  logic [512:0] beat;
  if (!noc_holding && !noc_paused && noc_queue.size() != 0 && (noc_beat_limit < 0 || noc_beats < noc_beat_limit)) begin
    beat        = noc_queue.pop_front();
    noc_data    <= beat[511:0];
    noc_last    <= beat[512];
    noc_valid   <= 1'b1;
    noc_holding = 1'b1;
  end
endtask

always @(posedge clk_core) begin
  if (!rst_core_n) begin
    noc_valid   <= 1'b0;
    noc_holding = 1'b0;
  end else begin
    if (noc_holding && noc_ready) begin
      noc_holding = 1'b0;
      noc_beats++;
      if (noc_record) begin
        noc_beat_cycle.push_back(core_cycle);
        noc_beat_time.push_back($realtime);
      end
    end
    if (!noc_holding) begin
      if (!random_percent(noc_random, noc_gap_percent)) noc_present();
      if (!noc_holding) noc_valid <= 1'b0;
    end
  end
end

// =============================================================================
// L2 slice models
// =============================================================================

int unsigned     l2_latency_min      = 10;
int unsigned     l2_latency_max      = 30;
int unsigned     l2_long_percent     = 0;
int unsigned     l2_long_min         = 80;
int unsigned     l2_long_max         = 200;
bit              l2_in_order         = 1'b0;
bit              l2_youngest_first   = 1'b0;
bit              l2_by_descriptor    = 1'b0;
int unsigned     l2_rd_ready_percent = 100;
bit              l2_rd_ready_late    = 1'b0;
int unsigned     l2_wb_ready_percent = 100;
bit              l2_wb_stretches     = 1'b0;
int unsigned     l2_wb_low_min       = 100;
int unsigned     l2_wb_low_max       = 400;
int unsigned     l2_wb_high_min      = 4;
int unsigned     l2_wb_high_max      = 30;

bit              read_busy     [4][64];
logic [255:0]    read_data     [4][64];
longint          read_due      [4][64];
longint          read_order    [4][64];
int              reads_open    [4];
longint          read_count    = 0;
bit              fill_holding  [4];
int              wb_phase_left [4];
bit              wb_phase_high [4];
longint unsigned l2_random     [4];

longint          slice_reads      [4];
longint          slice_writebacks [4];
bit              wb_record = 1'b0;
longint          wb_cycle [4][$];
logic [42:0]     wb_sector_log [4][$];

// Reads and fills of each slice, for the fill order checks
bit              read_record = 1'b0;
longint          read_log_cycle [4][$];
logic [42:0]     read_log_sector [4][$];
logic [42:0]     fill_log_sector [4][$];

// Directed tests hold reads until they release them, hold writebacks off,
// or stop taking writebacks once a given sector has been accepted
localparam longint HELD = 64'h3FFF_FFFF_FFFF_FFFF;

bit              l2_hold_reads = 1'b0;
int unsigned     l2_sector_latency [logic [42:0]];
bit              l2_wb_hold        [4];
bit              l2_wb_stop_armed  [4];
logic [42:0]     l2_wb_stop_sector [4];
logic [42:0]     read_sector       [4][64];
longint          fill_count        [4];
longint          fill_last_cycle   [4];
longint          fill_runs         [4];
bit              fill_ready_fell   [4];
longint          read_cycle        [logic [42:0]];
logic [5:0]      sector_read_tag   [logic [42:0]];
longint          wb_accept_cycle   [logic [42:0]];

// One cycle of wb_ready low that the interval check is not told of, to show
// that the check fails
int              interval_fault_slice     = -1;
longint          interval_fault_writeback = -1;
longint          interval_fault_cycle     = -1;

bit              rd_pending_last [4];
logic [42:0]     rd_addr_last    [4];
logic [5:0]      rd_tag_last     [4];
bit              wb_pending_last [4];
logic [42:0]     wb_addr_last    [4];
logic [255:0]    wb_data_last    [4];

initial begin
  for (int s = 0; s < 4; s++) begin
    for (int t = 0; t < 64; t++) read_busy[s][t] = 1'b0;
    reads_open[s]       = 0;
    fill_holding[s]     = 1'b0;
    wb_phase_left[s]    = 0;
    wb_phase_high[s]    = 1'b1;
    slice_reads[s]      = 0;
    slice_writebacks[s] = 0;
    rd_pending_last[s]  = 1'b0;
    wb_pending_last[s]  = 1'b0;
    l2_wb_hold[s]       = 1'b0;
    l2_wb_stop_armed[s] = 1'b0;
    fill_count[s]       = 0;
    fill_last_cycle[s]  = -10;
    fill_runs[s]        = 0;
    fill_ready_fell[s]  = 1'b0;
  end
end

// On the first wrong writeback, look for the update that would explain it
bit diagnosed = 1'b0;

task automatic diagnose_writeback(input logic [42:0] sector, input logic [255:0] old_value, input logic [255:0] data,
                                  input int index);
  descriptor_t d;
  d = descriptors[index];
  diagnosed = 1'b1;
  note($sformatf("  old %h", old_value));
  note($sformatf("  got %h", data));
  if (data == old_value) note("  the writeback carries the old value unchanged");
  for (int k = 0; k < descriptor_lines(d) && k < 4096; k++) begin
    for (int j = 0; j < 4; j++) begin
      if (sector_op(old_value, line_update(d, k, j), d.fmt, d.op) == data) begin
        note($sformatf("  the data is the old value reduced with line %0d sector %0d of the descriptor (line %h)", k, j, walk_line(d, k)));
      end
      if (sector_op(l2_initial(sector), line_update(d, k, j), d.fmt, d.op) == data) begin
        note($sformatf("  the data is the L2 initial value reduced with line %0d sector %0d of the descriptor", k, j));
      end
    end
  end
endtask

task automatic l2_writeback(input int s, input logic [42:0] sector, input logic [255:0] data);
  logic [255:0] expected, old_value;
  int           index;
  if (owner_slice(sector[42:2]) != 2'(s)) fail($sformatf("slice %0d writes back sector %h owned by slice %0d", s, sector, owner_slice(sector[42:2])));
  if (sector_free.exists(sector)) begin
  end else if (sector_lost.exists(sector)) begin
    fail($sformatf("slice %0d writes back sector %h whose updates a core reset dropped", s, sector));
  end else if (!expect_queue.exists(sector) || expect_queue[sector].size() == 0) begin
    fail($sformatf("slice %0d writes back sector %h with no update pending", s, sector));
  end else begin
    expected  = expect_queue[sector].pop_front();
    old_value = expect_old[sector].pop_front();
    index     = expect_desc[sector].pop_front();
    if (data != expected && !diagnosed) diagnose_writeback(sector, old_value, data, index);
    if (data != expected) begin
      for (int w = 0; w < 8; w++) begin
        if (data[32*w +: 32] != expected[32*w +: 32]) begin
          fail($sformatf("slice %0d writeback of sector %h (descriptor %0d, fmt %0d op %0d) word %0d: expected %h, got %h",
                         s, sector, index, descriptors[index].fmt, descriptors[index].op, w, expected[32*w +: 32], data[32*w +: 32]));
          break;
        end
      end
    end
    desc_written[index]++;
  end
  l2_memory[sector] = data;
  wb_accept_cycle[sector] = core_cycle;
  slice_writebacks[s]++;
  if (wb_record) begin
    wb_cycle[s].push_back(core_cycle);
    wb_sector_log[s].push_back(sector);
  end
endtask

task automatic l2_read(input int s, input logic [42:0] sector, input logic [5:0] tag);
  int unsigned latency;
  if (owner_slice(sector[42:2]) != 2'(s)) fail($sformatf("slice %0d reads sector %h owned by slice %0d", s, sector, owner_slice(sector[42:2])));
  if (read_busy[s][tag]) fail($sformatf("slice %0d reads with tag %h while a read with that tag is outstanding", s, tag));
  if (sector_free.exists(sector)) begin
  end else if (sector_lost.exists(sector)) begin
    fail($sformatf("slice %0d reads sector %h whose updates a core reset dropped", s, sector));
  end else if (!expect_queue.exists(sector) || expect_queue[sector].size() == 0) begin
    fail($sformatf("slice %0d reads sector %h with no update pending", s, sector));
  end

  // Fills for even descriptors can be made slow, so that a later
  // descriptor's sectors retire first
  if (random_percent(l2_random[s], l2_long_percent) ||
      (l2_by_descriptor && expect_desc.exists(sector) && expect_desc[sector].size() != 0 && expect_desc[sector][0] % 2 == 0)) begin
    latency = random_range(l2_random[s], l2_long_min, l2_long_max);
  end else begin
    latency = random_range(l2_random[s], l2_latency_min, l2_latency_max);
  end
  if (l2_sector_latency.exists(sector)) latency = l2_sector_latency[sector];
  read_busy[s][tag]   = 1'b1;
  read_data[s][tag]   = l2_read_memory(sector);
  read_sector[s][tag] = sector;
  read_due[s][tag]    = l2_hold_reads ? HELD : core_cycle + longint'(latency);
  read_cycle[sector]  = core_cycle;
  sector_read_tag[sector] = tag;
  read_order[s][tag]  = read_count++;
  reads_open[s]++;
  slice_reads[s]++;
  if (read_record) begin
    read_log_cycle[s].push_back(core_cycle);
    read_log_sector[s].push_back(sector);
  end
endtask

// The slice picks any due read, the youngest due read when asked, or the
// oldest when fills must stay in order
task automatic l2_choose_fill(input int s);
  int     pick, start, t;
  longint oldest, youngest;
  pick = -1;
  if (reads_open[s] == 0) return;
  if (l2_youngest_first) begin
    youngest = 0;
    for (t = 0; t < 64; t++) begin
      if (read_busy[s][t] && read_due[s][t] <= core_cycle && (pick < 0 || read_order[s][t] > youngest)) begin
        pick     = t;
        youngest = read_order[s][t];
      end
    end
  end else if (l2_in_order) begin
    oldest = 0;
    for (t = 0; t < 64; t++) begin
      if (read_busy[s][t] && (pick < 0 || read_order[s][t] < oldest)) begin
        pick   = t;
        oldest = read_order[s][t];
      end
    end
    if (pick >= 0 && read_due[s][pick] > core_cycle) pick = -1;
  end else begin
    start = random_range(l2_random[s], 0, 63);
    for (int i = 0; i < 64; i++) begin
      t = (start + i) % 64;
      if (read_busy[s][t] && read_due[s][t] <= core_cycle) begin
        pick = t;
        break;
      end
    end
  end
  if (pick >= 0) begin
    l2_fill_valid[s] <= 1'b1;
    l2_fill_tag[s]   <= 6'(pick);
    l2_fill_data[s]  <= read_data[s][pick];
    fill_holding[s]  = 1'b1;
  end
endtask

// Held reads of one sector become due after the delay
task automatic l2_release_sector(input int s, input logic [42:0] sector, input int delay);
  for (int t = 0; t < 64; t++) begin
    if (read_busy[s][t] && read_due[s][t] == HELD && read_sector[s][t] == sector) read_due[s][t] = core_cycle + longint'(delay);
  end
endtask

task automatic l2_release_all(input int delay_min, input int delay_max);
  for (int s = 0; s < 4; s++) begin
    for (int t = 0; t < 64; t++) begin
      if (read_busy[s][t] && read_due[s][t] == HELD) read_due[s][t] = core_cycle + longint'(random_range(l2_random[s], delay_min, delay_max));
    end
  end
endtask

task automatic l2_reset_drop();
  for (int s = 0; s < 4; s++) begin
    for (int t = 0; t < 64; t++) read_busy[s][t] = 1'b0;
    reads_open[s]      = 0;
    fill_holding[s]    = 1'b0;
    l2_fill_valid[s]   <= 1'b0;
    l2_rd_ready[s]     <= 1'b0;
    l2_wb_ready[s]     <= 1'b0;
    rd_pending_last[s] = 1'b0;
    wb_pending_last[s] = 1'b0;
    l2_wb_hold[s]       = 1'b0;
    l2_wb_stop_armed[s] = 1'b0;
  end
endtask

always @(posedge clk_core) begin
  if (!rst_core_n) begin
    l2_reset_drop();
  end else begin
    for (int s = 0; s < 4; s++) begin

      // Handshakes of the closing cycle, writebacks first
      if (l2_wb_valid[s] && l2_wb_ready[s]) begin
        l2_writeback(s, l2_wb_addr[s], l2_wb_data[s]);
        if (l2_wb_stop_armed[s] && l2_wb_addr[s] == l2_wb_stop_sector[s]) begin
          l2_wb_stop_armed[s] = 1'b0;
          l2_wb_hold[s]       = 1'b1;
        end
      end
      if (l2_rd_valid[s] && l2_rd_ready[s]) l2_read(s, l2_rd_addr[s], l2_rd_tag[s]);
      if (fill_holding[s] && l2_fill_ready[s]) begin
        if (read_record) begin
          fill_log_sector[s].push_back(read_sector[s][l2_fill_tag[s]]);
        end
        read_busy[s][l2_fill_tag[s]] = 1'b0;
        reads_open[s]--;
        fill_holding[s] = 1'b0;
        if (fill_last_cycle[s] == core_cycle - 1) fill_runs[s]++;
        fill_last_cycle[s] = core_cycle;
        fill_count[s]++;
      end
      if (!l2_fill_ready[s]) fill_ready_fell[s] = 1'b1;

      // A request, once raised, stays with the same contents until taken
      if (rd_pending_last[s] && (!l2_rd_valid[s] || l2_rd_addr[s] != rd_addr_last[s] || l2_rd_tag[s] != rd_tag_last[s])) begin
        fail($sformatf("slice %0d read request changed before it was accepted", s));
      end
      if (wb_pending_last[s] && (!l2_wb_valid[s] || l2_wb_addr[s] != wb_addr_last[s] || l2_wb_data[s] != wb_data_last[s])) begin
        fail($sformatf("slice %0d writeback changed before it was accepted", s));
      end
      rd_pending_last[s] = l2_rd_valid[s] && !l2_rd_ready[s];
      rd_addr_last[s]    = l2_rd_addr[s];
      rd_tag_last[s]     = l2_rd_tag[s];
      wb_pending_last[s] = l2_wb_valid[s] && !l2_wb_ready[s];
      wb_addr_last[s]    = l2_wb_addr[s];
      wb_data_last[s]    = l2_wb_data[s];

      // Next cycle's fill and readies
      if (!fill_holding[s]) begin
        l2_fill_valid[s] <= 1'b0;
        l2_fill_tag[s]   <= 6'(next_random(l2_random[s]));
        l2_fill_data[s]  <= {4{next_random(l2_random[s])}};
        l2_choose_fill(s);
      end
      l2_rd_ready[s] <= random_percent(l2_random[s], l2_rd_ready_percent);

      // A late L2 raises rd_ready only in the cycle after it sees a read
      // waiting, which a receiver may do. A slice whose rd_valid waited for
      // rd_ready would then never send a read.
      if (l2_rd_ready_late) l2_rd_ready[s] <= l2_rd_valid[s] && !l2_rd_ready[s];

      if (l2_wb_stretches) begin
        if (wb_phase_left[s] <= 0) begin
          wb_phase_high[s] = !wb_phase_high[s];
          wb_phase_left[s] = wb_phase_high[s] ? random_range(l2_random[s], l2_wb_high_min, l2_wb_high_max)
                                              : random_range(l2_random[s], l2_wb_low_min, l2_wb_low_max);
        end
        wb_phase_left[s]--;
        l2_wb_ready[s] <= wb_phase_high[s];
      end else begin
        l2_wb_ready[s] <= random_percent(l2_random[s], l2_wb_ready_percent);
      end
      if (l2_wb_hold[s]) l2_wb_ready[s] <= 1'b0;
      if (s == interval_fault_slice && interval_fault_cycle < 0 && slice_writebacks[s] == interval_fault_writeback) begin
        interval_fault_cycle = core_cycle + 1;
      end
      if (s == interval_fault_slice && core_cycle + 1 == interval_fault_cycle) l2_wb_ready[s] <= 1'b0;
    end
  end
end

// =============================================================================
// Same-sector issue interval
// =============================================================================

// A result reaches the writeback channel seven cycles after its issue when
// nothing holds it back, so while every writeback leaves at once the
// channel shows every ALU issue of the slice, in issue order. The flow is
// known to be free from a cycle with the channel empty, and until a
// writeback waits for wb_ready.
//
// Two issues to one sector are never fewer than five cycles apart. When the
// later update was at the FIFO head while the earlier one was in stage 5,
// and the result buffer has room, it issues exactly five cycles after it.
// The head is known only for an update whose predecessor in its own line
// was issued (the sectors of a line arrive in consecutive cycles, so the
// update is at the head in the cycle after), and only after 64 cycles of
// free flow with no read or fill, so that no park or replay can fall in
// between: a fill that the slice holds waits only for room, which free flow
// gives within a few cycles. No fill held means no reservation, and free
// flow keeps at most seven entries allocated, so the buffer has room.
typedef struct {
  longint      cycle;
  logic [42:0] sector;
  bit          after_gap;
} issue_t;

issue_t  issue_trace      [4][$];
int      issue_judged     [4];
bit      wb_free          [4];
bit      wb_gap           [4];
bit      wb_was_valid     [4];
bit      wb_was_ready     [4];
int      reads_pending    [4];
longint  slice_busy_cycle [4];
longint  interval_pairs   = 0;
longint  interval_waiting = 0;

initial begin
  for (int s = 0; s < 4; s++) begin
    issue_judged[s]     = 0;
    wb_free[s]          = 1'b0;
    wb_gap[s]           = 1'b1;
    wb_was_valid[s]     = 1'b0;
    wb_was_ready[s]     = 1'b0;
    reads_pending[s]    = 0;
    slice_busy_cycle[s] = 0;
  end
end

// The two sectors follow each other within one line on the link
function automatic bit same_visit_step(input logic [1:0] from, input logic [1:0] to);
  return (from == 2'd0 && to == 2'd1) || (from == 2'd1 && to == 2'd2) || (from == 2'd2 && to == 2'd3)
      || (from == 2'd1 && to == 2'd0) || (from == 2'd0 && to == 2'd3) || (from == 2'd3 && to == 2'd2);
endfunction

task automatic judge_issue(input int s, input int i);
  issue_t later, earlier, previous;
  int     j;
  bit     found;
  later = issue_trace[s][i];
  found = 1'b0;
  for (j = i - 1; j >= 0; j--) begin
    if (issue_trace[s][j + 1].after_gap) break;
    if (issue_trace[s][j].sector == later.sector) begin
      earlier = issue_trace[s][j];
      found   = 1'b1;
      break;
    end
  end
  if (!found) return;
  interval_pairs++;
  if (later.cycle - earlier.cycle < 5) begin
    fail($sformatf("slice %0d issues sector %h %0d cycles after its previous update, which was still in the ALU",
                   s, later.sector, later.cycle - earlier.cycle));
  end
  if (i == 0 || later.after_gap) return;
  previous = issue_trace[s][i - 1];
  if (previous.sector[42:2] != later.sector[42:2] || !same_visit_step(previous.sector[1:0], later.sector[1:0])) return;
  if (previous.cycle + 1 > earlier.cycle + 5) return;
  if (slice_busy_cycle[s] > ((earlier.cycle < previous.cycle) ? earlier.cycle : previous.cycle) - 64) return;
  interval_waiting++;
  if (later.cycle - earlier.cycle > 5) begin
    fail($sformatf("slice %0d issues sector %h %0d cycles after its previous update, though it was at the FIFO head in cycle %0d and the result buffer had room",
                   s, later.sector, later.cycle - earlier.cycle, previous.cycle + 1));
  end
endtask

always @(posedge clk_core) begin
  bit ready_seen, starts;
  for (int s = 0; s < 4; s++) begin
    if (!rst_core_n) begin
      wb_free[s]       = 1'b0;
      wb_gap[s]        = 1'b1;
      wb_was_valid[s]  = 1'b0;
      reads_pending[s] = 0;
      issue_trace[s].delete();
      issue_judged[s]  = 0;
    end else begin
      ready_seen = l2_wb_ready[s] || (s == interval_fault_slice && core_cycle == interval_fault_cycle);

      // Reads and fills of this cycle
      if (l2_rd_valid[s] && l2_rd_ready[s]) reads_pending[s]++;
      if (l2_fill_valid[s] && l2_fill_ready[s]) reads_pending[s]--;
      if (reads_pending[s] != 0 || l2_rd_valid[s] || l2_fill_valid[s] || !wb_free[s]) slice_busy_cycle[s] = core_cycle;

      // A writeback that starts in this cycle
      starts = l2_wb_valid[s] && (!wb_was_valid[s] || wb_was_ready[s]);
      if (starts) begin
        if (wb_free[s]) begin
          issue_trace[s].push_back('{core_cycle - 7, l2_wb_addr[s], wb_gap[s]});
          wb_gap[s] = 1'b0;
        end else begin
          wb_gap[s] = 1'b1;
        end
      end
      if (l2_wb_valid[s] && !ready_seen) wb_free[s] = 1'b0;
      else if (!l2_wb_valid[s]) wb_free[s] = 1'b1;
      wb_was_valid[s] = l2_wb_valid[s];
      wb_was_ready[s] = l2_wb_ready[s];

      // Judge each issue once the reads that a park in its window would
      // send have had time to show
      while (issue_judged[s] < issue_trace[s].size() && issue_trace[s][issue_judged[s]].cycle <= core_cycle - 16) begin
        judge_issue(s, issue_judged[s]);
        issue_judged[s]++;
      end
      while (issue_judged[s] > 48) begin
        void'(issue_trace[s].pop_front());
        issue_judged[s]--;
      end
    end
  end
end

// =============================================================================
// Reset monitors
// =============================================================================

// Counting the first rising edge that samples the pin low as edge 1,
// noc_ready and reg_ack must be 0 from edge 3 of their clock, and every
// port's l2_n_fill_ready, l2_n_rd_valid and l2_n_wb_valid from edge 5 of
// clk_core, or from edge 2 in test mode, where rst_core_n bypasses the
// synchronizer. A value set at one edge is seen at the next, so each output
// is judged at every edge after its own. For two edges after the pin
// releases, the domain is still in reset and nothing may be taken, except
// in test mode, where the domain leaves reset with the pin.
int core_reset_edges   = 0;
bit reset_bypass       = 1'b0;
int core_release_edges = 100;
int reg_reset_edges    = 0;
int reg_release_edges  = 100;

always @(posedge clk_core) begin
  int    l2_reset_edge;
  string when;
  if (!rst_core_n) begin
    core_reset_edges++;
    core_release_edges = 0;
  end else begin
    core_reset_edges = 0;
    if (core_release_edges < 100) core_release_edges++;
  end
  l2_reset_edge = reset_bypass ? 2 : 5;
  if ((!rst_core_n && core_reset_edges > 3) || (rst_core_n && core_release_edges <= 2 && !reset_bypass)) begin
    if (noc_ready) fail("noc_ready is high while the core domain is in reset");
  end
  if ((!rst_core_n && core_reset_edges > l2_reset_edge) || (rst_core_n && core_release_edges <= 2 && !reset_bypass)) begin
    when = rst_core_n ? "while the core domain is in reset" : $sformatf("after edge %0d of a core reset", core_reset_edges - 1);
    for (int s = 0; s < 4; s++) begin
      if (l2_rd_valid[s])   fail($sformatf("l2_%0d_rd_valid is high %s", s, when));
      if (l2_wb_valid[s])   fail($sformatf("l2_%0d_wb_valid is high %s", s, when));
      if (!rst_core_n && l2_fill_ready[s]) fail($sformatf("l2_%0d_fill_ready is high %s", s, when));
    end
  end
end

bit trace_reg = 1'b0;

always @(posedge clk_reg) begin
  if (trace_reg && (reg_req || reg_ack)) begin
    note($sformatf("reg req %0d we %0d addr %h wdata %h ack %0d rdata %h", reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata));
  end
  if (!rst_reg_n) begin
    reg_reset_edges++;
    reg_release_edges = 0;
  end else begin
    reg_reset_edges = 0;
    if (reg_release_edges < 100) reg_release_edges++;
  end
  if ((!rst_reg_n && reg_reset_edges > 3) || (rst_reg_n && reg_release_edges <= 2)) begin
    if (reg_ack) fail("reg_ack is high while the register domain is in reset");
  end else if (rst_reg_n && reg_ack && !reg_req) begin
    fail("reg_ack without reg_req");
  end
end

// =============================================================================
// TDO timing
// =============================================================================

// TDO may change only on a falling edge of TCK, or when trst_n moves
realtime tck_fall_time  = -1.0;
realtime trst_edge_time = -1.0;

always @(negedge tck) tck_fall_time = $realtime;
always @(trst_n) trst_edge_time = $realtime;

always @(tdo) begin
  if ($realtime > 0.0 && trst_n && $realtime != tck_fall_time && $realtime != trst_edge_time) begin
    fail("tdo changed away from a falling edge of tck");
  end
end
