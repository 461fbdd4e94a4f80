diff -ruN a/rtl/bpe_ctrl.sv b/rtl/bpe_ctrl.sv
--- a/rtl/bpe_ctrl.sv
+++ b/rtl/bpe_ctrl.sv
@@ -301,21 +301,25 @@
   logic                 readback_result_clk;
   logic [BACKLOG_W-1:0] readback_backlog;
   logic [7:0]           readback_bitmap;
+  logic                 readback_uncorrectable;
   logic [BACKLOG_W-1:0] result_backlog;
   logic [7:0]           result_bitmap;
+  logic                 result_uncorrectable;
 
   assign readback_level_ok = (cmd_data[2:0] >= 3'd1) & (cmd_data[2:0] <= 3'd5);
   assign readback_granted  = ps_grant & (ps_kind == KIND_READBACK);
 
   always_comb begin
-    readback_result = 1'b0;
-    result_backlog  = '0;
-    result_bitmap   = '0;
+    readback_result      = 1'b0;
+    result_backlog       = '0;
+    result_bitmap        = '0;
+    result_uncorrectable = 1'b0;
     for (int level = 1; level <= 5; level++) begin
       readback_result = readback_result | readback[level].valid;
       if (readback[level].valid) begin
-        result_backlog = result_backlog | readback[level].backlog;
-        result_bitmap  = result_bitmap | readback[level].bitmap;
+        result_backlog       = result_backlog | readback[level].backlog;
+        result_bitmap        = result_bitmap | readback[level].bitmap;
+        result_uncorrectable = result_uncorrectable | readback[level].uncorrectable;
       end
     end
   end
@@ -356,6 +360,15 @@
     end
   end
 
+  // The status bit loads with the result but on the free-running clock, so
+  // that its spare flip-flop can join a clock leaf with slew to spare; the
+  // gated clock's three leaves have none. A write with a valid level does
+  // not load it, so it reads through done, which the write clears.
+  always_ff @(posedge clk) begin
+    if (readback_capture | rst)
+      readback_uncorrectable <= !(rst | write_readback) & result_uncorrectable;
+  end
+
   // Target node as a queue id prefix
   logic [QID_W-1:0] readback_qid;
 
@@ -669,6 +682,7 @@
     status_live.readback_pending       = readback_waiting | (readback_in_flight & !readback_discard);
     status_live.readback_backlog       = readback_backlog;
     status_live.readback_bitmap        = readback_bitmap;
+    status_live.readback_uncorrectable = readback_uncorrectable & readback_done;
     status_live.l1_corrected           = l1_corrected;
     status_live.l1_uncorrectable       = l1_uncorrectable;
     status_live.l1_error_logged        = l1_error_logged;
diff -ruN a/rtl/bpe_file_level.sv b/rtl/bpe_file_level.sv
--- a/rtl/bpe_file_level.sv
+++ b/rtl/bpe_file_level.sv
@@ -252,9 +252,10 @@
 
   // Readback result of lane 1, or of lane 0 where it was folded in
   always_comb begin
-    readback.valid   = readback_q;
-    readback.backlog = result_q[!readback_folded_q][BACKLOG_W-1:0];
-    readback.bitmap  = {{(8 - CHILDREN){1'b0}}, result_q[!readback_folded_q][FIELD_W-1:BACKLOG_W]};
+    readback.valid         = readback_q;
+    readback.uncorrectable = 1'b0;
+    readback.backlog       = result_q[!readback_folded_q][BACKLOG_W-1:0];
+    readback.bitmap        = {{(8 - CHILDREN){1'b0}}, result_q[!readback_folded_q][FIELD_W-1:BACKLOG_W]};
   end
 
 endmodule
diff -ruN a/rtl/bpe_level1.sv b/rtl/bpe_level1.sv
--- a/rtl/bpe_level1.sv
+++ b/rtl/bpe_level1.sv
@@ -383,9 +383,10 @@
   end
 
   // A level-1 pseudo-update never meets lane 0, so its result is lane 1's
-  assign readback.valid   = readback_q;
-  assign readback.backlog = forward_q[0][1][BACKLOG_W-1:0];
-  assign readback.bitmap  = forward_q[0][1][ECC_DATA_W-1:BACKLOG_W];
+  assign readback.valid         = readback_q;
+  assign readback.uncorrectable = dropped_q[0][1];
+  assign readback.backlog       = forward_q[0][1][BACKLOG_W-1:0];
+  assign readback.bitmap        = forward_q[0][1][ECC_DATA_W-1:BACKLOG_W];
 
   // ============================================================================
   // Encode and error injection
diff -ruN a/rtl/bpe_level2.sv b/rtl/bpe_level2.sv
--- a/rtl/bpe_level2.sv
+++ b/rtl/bpe_level2.sv
@@ -417,11 +417,14 @@
     end
   end
 
-  // Readback result of lane 1, or of lane 0 where it was folded in
+  // Readback result of lane 1, or of lane 0 where it was folded in. A level-2
+  // pseudo-update issues only beside another bank, so it never folds in here
+  // and its read is lane 1's.
   always_comb begin
-    readback.valid   = readback_q;
-    readback.backlog = forward_q[0][!readback_folded_q][BACKLOG_W-1:0];
-    readback.bitmap  = forward_q[0][!readback_folded_q][ECC_DATA_W-1:BACKLOG_W];
+    readback.valid         = readback_q;
+    readback.uncorrectable = dropped_q[0][1];
+    readback.backlog       = forward_q[0][!readback_folded_q][BACKLOG_W-1:0];
+    readback.bitmap        = forward_q[0][!readback_folded_q][ECC_DATA_W-1:BACKLOG_W];
   end
 
   // ============================================================================
diff -ruN a/rtl/bpe_pkg.sv b/rtl/bpe_pkg.sv
--- a/rtl/bpe_pkg.sv
+++ b/rtl/bpe_pkg.sv
@@ -94,6 +94,7 @@
 
   typedef struct packed {
     logic                 valid;
+    logic                 uncorrectable;
     logic [BACKLOG_W-1:0] backlog;
     logic [7:0]           bitmap;
   } readback_t;
@@ -153,6 +154,7 @@
 
   // Main-domain values that the ring reads
   typedef struct packed {
+    logic                        readback_uncorrectable;
     logic [3:0]                  port_enable;
     logic                        scrub_enable;
     logic [SCRUB_INTERVAL_W-1:0] scrub_interval;
diff -ruN a/rtl/bpe_ring.sv b/rtl/bpe_ring.sv
--- a/rtl/bpe_ring.sv
+++ b/rtl/bpe_ring.sv
@@ -178,7 +178,7 @@
         read_value[2:0]   = status.readback_level;
         read_value[26:16] = status.readback_node;
       end
-      REG_READBACK_STATUS:  read_value[1:0] = {status.readback_pending, status.readback_done};
+      REG_READBACK_STATUS:  read_value[2:0] = {status.readback_uncorrectable, status.readback_pending, status.readback_done};
       REG_READBACK_BACKLOG: read_value[BACKLOG_W-1:0] = status.readback_backlog;
       REG_READBACK_BITMAP:  read_value[7:0] = status.readback_bitmap;
       REG_L1_CORRECTED:     read_value[COUNTER_W-1:0] = status.l1_corrected;
