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
function automatic logic [255:0] line_update(input descriptor_t d, input int k, input int s);
  logic [255:0] sector;
  int           v;
  if (!d.arith) return random_sector(mix64(d.data_seed ^ (64'(k) << 2) ^ 64'(s)), d.special_permille, d.special_kinds);
  for (int w = 0; w < 8; w++) begin
    v = 32 * k + 8 * s + w;
    sector[32*w +: 32] = 32'd0;
    if (v < arith_list[d.arith_combo].size()) sector[32*w +: 32] = arith_vectors[arith_list[d.arith_combo][v]][63:32];
  end
  return sector;
endfunction

function automatic logic [255:0] arith_old_sector(input descriptor_t d, input int k, input int s);
  logic [255:0] sector;
  int           v;
  for (int w = 0; w < 8; w++) begin
    v = 32 * k + 8 * s + w;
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
      if (expect_value.exists(sector)) old_value = expect_value[sector];
      else old_value = l2_initial(sector);
      new_value = sector_op(old_value, update[s], d.fmt, d.op);

      // The reference model's expected words must agree with this bench's
      if (d.arith) begin
        for (int w = 0; w < 8; w++) begin
          int v;
          v = 32 * k + 8 * s + w;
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
int unsigned     noc_gap_percent  = 0;
longint unsigned noc_random;
longint          noc_beats        = 0;
bit              noc_record       = 1'b0;
longint          noc_beat_cycle [$];
realtime         noc_beat_time  [$];

task automatic noc_present();
  logic [512:0] beat;
  if (!noc_holding && !noc_paused && noc_queue.size() != 0) begin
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
bit              l2_by_descriptor    = 1'b0;
int unsigned     l2_rd_ready_percent = 100;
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
  slice_writebacks[s]++;
  if (wb_record) wb_cycle[s].push_back(core_cycle);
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
  read_busy[s][tag]   = 1'b1;
  read_data[s][tag]   = l2_read_memory(sector);
  read_due[s][tag]    = core_cycle + longint'(latency);
  read_order[s][tag]  = read_count++;
  reads_open[s]++;
  slice_reads[s]++;
endtask

// The slice picks any due read, or the oldest when fills must stay in order
task automatic l2_choose_fill(input int s);
  int     pick, start, t;
  longint oldest;
  pick = -1;
  if (reads_open[s] == 0) return;
  if (l2_in_order) begin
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
  end
endtask

always @(posedge clk_core) begin
  if (!rst_core_n) begin
    l2_reset_drop();
  end else begin
    for (int s = 0; s < 4; s++) begin

      // Handshakes of the closing cycle, writebacks first
      if (l2_wb_valid[s] && l2_wb_ready[s]) l2_writeback(s, l2_wb_addr[s], l2_wb_data[s]);
      if (l2_rd_valid[s] && l2_rd_ready[s]) l2_read(s, l2_rd_addr[s], l2_rd_tag[s]);
      if (fill_holding[s] && l2_fill_ready[s]) begin
        read_busy[s][l2_fill_tag[s]] = 1'b0;
        reads_open[s]--;
        fill_holding[s] = 1'b0;
      end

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
    end
  end
end

// =============================================================================
// Reset monitors
// =============================================================================

// The domains enter reset through three-flop synchronizers. noc_ready and
// reg_ack are 0 from the third edge of their clock after the pin asserts,
// which the check at the fourth edge sees. The L2 ports pass two more
// flops on the way to the slices, so they are judged later. For two edges
// after the pin releases, the domain is still in reset and nothing may be
// taken. In test mode the domain leaves reset with the pin, so the second
// rule is not applied there.
int core_reset_edges   = 0;
bit reset_bypass       = 1'b0;
int core_release_edges = 100;
int reg_reset_edges    = 0;
int reg_release_edges  = 100;

always @(posedge clk_core) begin
  if (!rst_core_n) begin
    core_reset_edges++;
    core_release_edges = 0;
  end else begin
    core_reset_edges = 0;
    if (core_release_edges < 100) core_release_edges++;
  end
  if ((!rst_core_n && core_reset_edges > 3) || (rst_core_n && core_release_edges <= 2 && !reset_bypass)) begin
    if (noc_ready) fail("noc_ready is high while the core domain is in reset");
  end
  if ((!rst_core_n && core_reset_edges > 8) || (rst_core_n && core_release_edges <= 2 && !reset_bypass)) begin
    for (int s = 0; s < 4; s++) begin
      if (l2_rd_valid[s])   fail($sformatf("l2_%0d_rd_valid is high while the core domain is in reset", s));
      if (l2_wb_valid[s])   fail($sformatf("l2_%0d_wb_valid is high while the core domain is in reset", s));
      if (!rst_core_n && l2_fill_ready[s]) fail($sformatf("l2_%0d_fill_ready is high while the core domain is in reset", s));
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
