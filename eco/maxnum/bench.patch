--- a/tb/rce_tb_fp.svh
+++ b/tb/rce_tb_fp.svh
@@ -113,19 +113,25 @@
   return (sign_sum ? sign_bit : 32'd0) | (32'(biased) << F) | (32'(keep) & frac_mask);
 endfunction
 
+// IEEE 754-2008 maxNum: a NaN input loses to a number, two NaNs give the
+// canonical NaN
 function automatic logic [31:0] fp_max_bits(input logic [31:0] a, input logic [31:0] b, input int F);
   /* verilator no_inline_task */
   logic [31:0] sign_bit, value_mask, canonical_nan, key_a, key_b;
   int          exp_a, exp_b;
+  bit          nan_a, nan_b;
 
   sign_bit      = 32'd1 << (F + 8);
   value_mask    = (sign_bit << 1) - 1;
   canonical_nan = (32'hFF << F) | (32'd1 << (F - 1));
   exp_a         = int'((a >> F) & 32'hFF);
   exp_b         = int'((b >> F) & 32'hFF);
+  nan_a         = exp_a == 255 && (a & (sign_bit - 1) & ~(32'hFF << F)) != 0;
+  nan_b         = exp_b == 255 && (b & (sign_bit - 1) & ~(32'hFF << F)) != 0;
 
-  if (exp_a == 255 && (a & (sign_bit - 1) & ~(32'hFF << F)) != 0) return canonical_nan;
-  if (exp_b == 255 && (b & (sign_bit - 1) & ~(32'hFF << F)) != 0) return canonical_nan;
+  if (nan_a && nan_b) return canonical_nan;
+  if (nan_a) return b & value_mask;
+  if (nan_b) return a & value_mask;
 
   // Sign-magnitude to an unsigned order in which -0 sorts below +0
   key_a = ((a & sign_bit) != 0) ? (~a & value_mask) : ((a & value_mask) | sign_bit);
--- a/tb/rce_tb_models.svh
+++ b/tb/rce_tb_models.svh
@@ -70,10 +70,14 @@
 int           arith_list [4][$];
 bit           arith_loaded = 1'b0;
 
-task automatic load_arith_vectors();
+// A vector file fills arith_vectors from its start and sorts its lines by
+// fmt/op. The random file has 2048 lines and every fmt/op; a directed file
+// (full = 0) has at most 2048 lines and any fmt/op.
+task automatic read_vector_file(input string file, input bit full);
   int loaded;
+  for (int c = 0; c < 4; c++) arith_list[c].delete();
   for (int i = 0; i < 2048; i++) arith_vectors[i] = '1;
-  $readmemh(arith_file, arith_vectors);
+  $readmemh(file, arith_vectors);
   loaded = 0;
   for (int i = 0; i < 2048; i++) begin
     if (arith_vectors[i] != '1) begin
@@ -81,12 +85,17 @@
       arith_list[arith_vectors[i][97:96]].push_back(i);
     end
   end
-  if (loaded != 2048) fail($sformatf("arithmetic vectors: %0d of 2048 lines read from %s", loaded, arith_file));
+  if (full && loaded != 2048) fail($sformatf("arithmetic vectors: %0d of 2048 lines read from %s", loaded, file));
+  if (!full && loaded == 0) fail($sformatf("arithmetic vectors: no line read from %s", file));
   for (int c = 0; c < 4; c++) begin
-    if (arith_list[c].size() == 0) fail($sformatf("arithmetic vectors: no line for fmt/op %0d", c));
+    if (full && arith_list[c].size() == 0) fail($sformatf("arithmetic vectors: no line for fmt/op %0d", c));
   end
-  arith_loaded = (loaded == 2048);
-  note($sformatf("arithmetic vectors: %0d lines from %s", loaded, arith_file));
+  arith_loaded = full ? (loaded == 2048) : (loaded != 0);
+  note($sformatf("arithmetic vectors: %0d lines from %s", loaded, file));
+endtask
+
+task automatic load_arith_vectors();
+  read_vector_file(arith_file, 1'b1);
 endtask
 
 // =============================================================================
--- a/tb/rce_tb_tests.svh
+++ b/tb/rce_tb_tests.svh
@@ -2348,6 +2348,69 @@
 endtask
 
 // =============================================================================
+// maxnum_vectors, maxnum_chain: the max rule of ECO maxnum
+// =============================================================================
+
+// The directed NaN cases of tests/cases/maxnum_vectors.hex (+maxnum_file),
+// each vector in all eight lanes and all four slices, as in lane_vectors
+task automatic run_maxnum_vectors();
+  string file;
+  int    d, lines;
+  watchdog_ns = 40000.0;
+  start_up(1'b0);
+  if (!$value$plusargs("maxnum_file=%s", file)) file = "tests/cases/maxnum_vectors.hex";
+  read_vector_file(file, 1'b0);
+  for (int combo = 0; combo < 4 && arith_loaded; combo++) begin
+    if (arith_list[combo].size() == 0) continue;
+    lines = (arith_list[combo].size() + 3) / 4 * 4;
+    d = new_descriptor(new_region(64'(lines) * 128), combo[1], combo[0], 32'd128, lines, 32'd0, 1, 32'd0, 1, 0, 6);
+    descriptors[d].base[8:7]   = 2'b00;
+    descriptors[d].arith       = 1'b1;
+    descriptors[d].arith_combo = 2'(combo);
+    descriptors[d].arith_lanes = 1'b1;
+    commit_and_push(d);
+  end
+  final_checks(1'b0);
+endtask
+
+// A NaN, then a number, then a NaN into one sector. For each fmt/op,
+// tests/cases/maxnum_chain.hex (+maxnum_chain) holds groups of 96 lines:
+// three steps of 32 chains, one chain in each word of the four sectors of a
+// line, and each step's old value the result of the step before. The line
+// of a group is updated three times in a row (stride0 0), so the second and
+// third updates take the forwarded result, and the lines of four groups go
+// to four slices. Every result is checked at its L2 writeback.
+task automatic run_maxnum_chain();
+  string file;
+  int    d, groups, size;
+  watchdog_ns = 40000.0;
+  start_up(1'b0);
+  if (!$value$plusargs("maxnum_chain=%s", file)) file = "tests/cases/maxnum_chain.hex";
+  read_vector_file(file, 1'b0);
+  for (int combo = 0; combo < 4 && arith_loaded; combo++) begin
+    size = arith_list[combo].size();
+    if (size == 0) continue;
+    if (size % 96 != 0) begin
+      fail($sformatf("%s: %0d lines for fmt/op %0d, not groups of 96", file, size, combo));
+      continue;
+    end
+    for (int i = 0; i < size; i++) begin
+      if (i % 96 >= 32 && arith_vectors[arith_list[combo][i]][95:64] != arith_vectors[arith_list[combo][i - 32]][31:0]) begin
+        fail($sformatf("%s: line %0d does not start from the result of line %0d", file, arith_list[combo][i],
+                       arith_list[combo][i - 32]));
+      end
+    end
+    groups = size / 96;
+    d = new_descriptor(new_region(64'(groups) * 128), combo[1], combo[0], 32'd0, 3, 32'd128, groups, 32'd0, 1, 0, 6);
+    descriptors[d].base[8:7]   = 2'b00;
+    descriptors[d].arith       = 1'b1;
+    descriptors[d].arith_combo = 2'(combo);
+    commit_and_push(d);
+  end
+  final_checks(1'b0);
+endtask
+
+// =============================================================================
 // buffer_reach: a revisited line served from the result buffer, every entry
 // =============================================================================
 
@@ -2668,6 +2731,8 @@
     "fill_park":       return 31;
     "fill_fallback":   return 32;
     "fill_gap":        return 33;
+    "maxnum_vectors":  return 34;
+    "maxnum_chain":    return 35;
     default:           return 0;
   endcase
 endfunction
@@ -2810,3 +2875,5 @@
 initial forever begin wait (test_number == 31); run_fill_park();        test_finished = 1'b1; wait (test_number != 31); end
 initial forever begin wait (test_number == 32); run_fill_fallback();    test_finished = 1'b1; wait (test_number != 32); end
 initial forever begin wait (test_number == 33); run_fill_gap();         test_finished = 1'b1; wait (test_number != 33); end
+initial forever begin wait (test_number == 34); run_maxnum_vectors();   test_finished = 1'b1; wait (test_number != 34); end
+initial forever begin wait (test_number == 35); run_maxnum_chain();     test_finished = 1'b1; wait (test_number != 35); end
