--- a/rtl/bpe_ctrl.sv
+++ b/rtl/bpe_ctrl.sv
@@ -532,9 +532,24 @@
   logic [3:0]            l2_corrected_step;
   logic [3:0]            l2_uncorrectable_step;
 
-  // Lane 1 holds the later event of a pair, so it wins the log
-  assign l1_latest = ecc_l1[1].valid ? ecc_l1[1] : ecc_l1[0];
-  assign l2_latest = ecc_l2[1].valid ? ecc_l2[1] : ecc_l2[0];
+  logic                  l1_log_held;
+  logic                  l2_log_held;
+  logic                  l1_lane1_logged;
+  logic                  l2_lane1_logged;
+
+  // An uncorrectable error stays logged until the main reset, because the
+  // write-back clears it from the word and the log is its only record
+  assign l1_log_held = l1_error_logged & l1_error_uncorrectable;
+  assign l2_log_held = l2_error_logged & l2_error_uncorrectable;
+
+  // Uncorrectable ahead of corrected, then lane 1, which holds the later event
+  assign l1_lane1_logged = ecc_l1[1].valid
+                         & (ecc_l1[1].uncorrectable | !(ecc_l1[0].valid & ecc_l1[0].uncorrectable));
+  assign l2_lane1_logged = ecc_l2[1].valid
+                         & (ecc_l2[1].uncorrectable | !(ecc_l2[0].valid & ecc_l2[0].uncorrectable));
+
+  assign l1_latest = l1_lane1_logged ? ecc_l1[1] : ecc_l1[0];
+  assign l2_latest = l2_lane1_logged ? ecc_l2[1] : ecc_l2[0];
 
   assign l1_corrected_step     = 4'(ecc_l1[0].valid & !ecc_l1[0].uncorrectable)
                                + 4'(ecc_l1[1].valid & !ecc_l1[1].uncorrectable);
@@ -570,10 +585,12 @@
     end else begin
       l1_corrected           <= count_up(l1_corrected, l1_corrected_step);
       l1_uncorrectable       <= count_up(l1_uncorrectable, l1_uncorrectable_step);
-      l1_error_logged        <= 1'b1;
-      l1_error_uncorrectable <= l1_latest.uncorrectable;
-      l1_error_node          <= l1_latest.node[L1_NODE_W-1:0];
-      l1_error_syndrome      <= l1_latest.syndrome;
+      if (!l1_log_held) begin
+        l1_error_logged        <= 1'b1;
+        l1_error_uncorrectable <= l1_latest.uncorrectable;
+        l1_error_node          <= l1_latest.node[L1_NODE_W-1:0];
+        l1_error_syndrome      <= l1_latest.syndrome;
+      end
     end
   end
 
@@ -588,10 +605,12 @@
     end else begin
       l2_corrected           <= count_up(l2_corrected, l2_corrected_step);
       l2_uncorrectable       <= count_up(l2_uncorrectable, l2_uncorrectable_step);
-      l2_error_logged        <= 1'b1;
-      l2_error_uncorrectable <= l2_latest.uncorrectable;
-      l2_error_node          <= l2_latest.node[L2_NODE_W-1:0];
-      l2_error_syndrome      <= l2_latest.syndrome;
+      if (!l2_log_held) begin
+        l2_error_logged        <= 1'b1;
+        l2_error_uncorrectable <= l2_latest.uncorrectable;
+        l2_error_node          <= l2_latest.node[L2_NODE_W-1:0];
+        l2_error_syndrome      <= l2_latest.syndrome;
+      end
     end
   end
 
