diff --git a/rtl/rce_alu_lane.sv b/rtl/rce_alu_lane.sv
index a2c1350..f88fec4 100644
--- a/rtl/rce_alu_lane.sv
+++ b/rtl/rce_alu_lane.sv
@@ -112,7 +112,8 @@ module rce_alu_lane (
   assign upper_old_larger = upper_greater || (upper_equal && (bf16_pipe[1] || middle_not_less));
   assign lower_old_larger = bf16_pipe[1] ? lower_not_less : upper_old_larger;
 
-  // Max winner, or else the larger magnitude, goes on top
+  // Max winner, or else the larger magnitude, goes on top. Max takes the
+  // other input when one is a NaN (maxNum); two NaNs give the canonical NaN.
   logic upper_keep_old;
   logic lower_keep_old;
   logic upper_take_old;
@@ -120,10 +121,12 @@ module rce_alu_lane (
 
   assign upper_keep_old = (old_upper_sign != update_upper_sign) ? !old_upper_sign : (upper_old_larger != old_upper_sign);
   assign lower_keep_old = (old_lower_sign != update_lower_sign) ? !old_lower_sign : (lower_not_less != old_lower_sign);
-  assign upper_take_old = max_pipe[1] ? upper_keep_old : upper_old_larger;
-  assign lower_take_old = bf16_pipe[1] ? (max_pipe[1] ? lower_keep_old : lower_not_less) : upper_take_old;
+  assign upper_take_old = max_pipe[1] ? (update_upper_nan || (upper_keep_old && !old_upper_nan)) : upper_old_larger;
+  assign lower_take_old = bf16_pipe[1] ? (max_pipe[1] ? (update_lower_nan || (lower_keep_old && !old_lower_nan)) : lower_not_less)
+                                       : upper_take_old;
 
-  // Canonical NaN results, including the sum of opposite infinities
+  // Canonical NaN results: any NaN input of an add, the sum of opposite
+  // infinities, and two NaN inputs of a max
   logic upper_invalid;
   logic lower_invalid;
   logic upper_nan;
@@ -131,8 +134,8 @@ module rce_alu_lane (
 
   assign upper_invalid = old_upper_infinity && update_upper_infinity && (old_upper_sign != update_upper_sign);
   assign lower_invalid = old_lower_infinity && update_lower_infinity && (old_lower_sign != update_lower_sign);
-  assign upper_nan     = old_upper_nan || update_upper_nan || (!max_pipe[1] && upper_invalid);
-  assign lower_nan     = old_lower_nan || update_lower_nan || (!max_pipe[1] && lower_invalid);
+  assign upper_nan     = max_pipe[1] ? (old_upper_nan && update_upper_nan) : (old_upper_nan || update_upper_nan || upper_invalid);
+  assign lower_nan     = max_pipe[1] ? (old_lower_nan && update_lower_nan) : (old_lower_nan || update_lower_nan || lower_invalid);
 
   // Swap register: the smaller magnitude keeps only its exponent and fraction
   logic [31:0] swap_value;
