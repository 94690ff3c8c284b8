# ===========================================================================
# subset_maxstar.patch : subset max-star of the final revision
# ===========================================================================

--- a/rtl/tdec_subset_tree.sv
+++ b/rtl/tdec_subset_tree.sv
@@ -2,10 +2,12 @@
 // tdec_subset_tree.sv : pair sums to subset metrics and indices
 // ===========================================================================
 
-// The minimum over the eight pair sums of a subset is a three-level tree.
-// The pair sums and level 1 form the first stage, levels 2 and 3 the second,
-// so each stage carries two levels of logic. A third register between
-// levels 2 and 3 leaves every stage with one level of a longer operator.
+// Each level of the tree joins the neighbours u = 2p and 2p + 1 in two ways.
+// A plain minimum of the pair sums steers the best-point index, and a
+// max-star gives the subset metric. The pair sums and level 1 form the first
+// stage, levels 2 and 3 the second. Level 1 registers its plain minimum and
+// a correction bit rather than both the minimum and the max-star, which
+// saves a 5-bit register for every pair.
 
 module tdec_subset_tree
     import tdec_pkg::*;
@@ -17,6 +19,32 @@
     output logic [8*INDEX_BITS-1:0]         best_index
 );
 
+    typedef logic [SUBSET_METRIC_BITS-1:0] metric_t;
+
+    // The max-star correction is one for operands at most one apart
+    function automatic logic within_one(input metric_t a, input metric_t b);
+        logic [SUBSET_METRIC_BITS:0] difference;
+        difference = {1'b0, a} - {1'b0, b};
+        return (difference == '0) || (difference == 'd1) || (difference == '1);
+    endfunction
+
+    // The decrements run beside the comparison, so only a select follows it.
+    // A result never goes below zero.
+    function automatic metric_t max_star(input metric_t a, input metric_t b);
+        logic    upper;
+        logic    near;
+        metric_t a_less;
+        metric_t b_less;
+        upper  = b < a;
+        near   = within_one(a, b);
+        a_less = (a == '0) ? a : a - 1'b1;
+        b_less = (b == '0) ? b : b - 1'b1;
+        if (near) begin
+            return upper ? b_less : a_less;
+        end
+        return upper ? b : a;
+    endfunction
+
     // -----------------------------------------------------------------------
     // Pair sums and level 1
     // -----------------------------------------------------------------------
@@ -24,6 +52,7 @@
     logic [7:0][7:0][PAIR_SUM_BITS-1:0] pair_sum;
     logic [7:0][3:0][PAIR_SUM_BITS-1:0] level_1_metric;
     logic [7:0][3:0]                    level_1_upper;
+    logic [7:0][3:0]                    level_1_correct;
 
     // Point indices of subset c and uncoded bits u
     function automatic int first_point(int c, int u);
@@ -47,8 +76,9 @@
     always_comb begin
         for (int c = 0; c < 8; c++) begin
             for (int p = 0; p < 4; p++) begin
-                level_1_upper[c][p]  = pair_sum[c][2*p+1] < pair_sum[c][2*p];
-                level_1_metric[c][p] = level_1_upper[c][p] ? pair_sum[c][2*p+1] : pair_sum[c][2*p];
+                level_1_upper[c][p]   = pair_sum[c][2*p+1] < pair_sum[c][2*p];
+                level_1_metric[c][p]  = level_1_upper[c][p] ? pair_sum[c][2*p+1] : pair_sum[c][2*p];
+                level_1_correct[c][p] = within_one(pair_sum[c][2*p], pair_sum[c][2*p+1]) && (level_1_metric[c][p] != '0);
             end
         end
     end
@@ -59,22 +89,34 @@
 
     logic [7:0][3:0][PAIR_SUM_BITS-1:0] stage_1_metric;
     logic [7:0][3:0]                    stage_1_upper;
+    logic [7:0][3:0]                    stage_1_correct;
 
     always_ff @(posedge clk) begin
-        stage_1_metric <= level_1_metric;
-        stage_1_upper  <= level_1_upper;
+        stage_1_metric  <= level_1_metric;
+        stage_1_upper   <= level_1_upper;
+        stage_1_correct <= level_1_correct;
     end
 
     // -----------------------------------------------------------------------
     // Levels 2 and 3
     // -----------------------------------------------------------------------
 
-    logic [7:0][1:0][PAIR_SUM_BITS-1:0] level_2_metric;
-    logic [7:0][1:0][1:0]               level_2_index;
-    logic [7:0][1:0]                    level_2_upper;
-    logic [7:0][SUBSET_METRIC_BITS-1:0] level_3_metric;
-    logic [7:0][INDEX_BITS-1:0]         level_3_index;
-    logic [7:0]                         level_3_upper;
+    logic [7:0][3:0][SUBSET_METRIC_BITS-1:0] level_1_star;
+    logic [7:0][1:0][PAIR_SUM_BITS-1:0]      level_2_metric;
+    logic [7:0][1:0][SUBSET_METRIC_BITS-1:0] level_2_star;
+    logic [7:0][1:0][1:0]                    level_2_index;
+    logic [7:0][1:0]                         level_2_upper;
+    logic [7:0][SUBSET_METRIC_BITS-1:0]      level_3_star;
+    logic [7:0][INDEX_BITS-1:0]              level_3_index;
+    logic [7:0]                              level_3_upper;
+
+    always_comb begin
+        for (int c = 0; c < 8; c++) begin
+            for (int p = 0; p < 4; p++) begin
+                level_1_star[c][p] = stage_1_metric[c][p] - SUBSET_METRIC_BITS'(stage_1_correct[c][p]);
+            end
+        end
+    end
 
     always_comb begin
         for (int c = 0; c < 8; c++) begin
@@ -83,15 +125,16 @@
                 level_2_metric[c][h] = level_2_upper[c][h] ? stage_1_metric[c][2*h+1] : stage_1_metric[c][2*h];
                 level_2_index[c][h]  = level_2_upper[c][h] ? {1'b1, stage_1_upper[c][2*h+1]}
                                                            : {1'b0, stage_1_upper[c][2*h]};
+                level_2_star[c][h]   = max_star(level_1_star[c][2*h], level_1_star[c][2*h+1]);
             end
         end
     end
 
     always_comb begin
         for (int c = 0; c < 8; c++) begin
-            level_3_upper[c]  = level_2_metric[c][1] < level_2_metric[c][0];
-            level_3_metric[c] = level_3_upper[c] ? level_2_metric[c][1] : level_2_metric[c][0];
-            level_3_index[c]  = level_3_upper[c] ? {1'b1, level_2_index[c][1]} : {1'b0, level_2_index[c][0]};
+            level_3_upper[c] = level_2_metric[c][1] < level_2_metric[c][0];
+            level_3_index[c] = level_3_upper[c] ? {1'b1, level_2_index[c][1]} : {1'b0, level_2_index[c][0]};
+            level_3_star[c]  = max_star(level_2_star[c][0], level_2_star[c][1]);
         end
     end
 
@@ -100,7 +143,7 @@
     // -----------------------------------------------------------------------
 
     always_ff @(posedge clk) begin
-        subset_metric <= level_3_metric;
+        subset_metric <= level_3_star;
         best_index    <= level_3_index;
     end
 
