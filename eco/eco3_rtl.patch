diff -ruN a/rtl/bpe_ctrl.sv b/rtl/bpe_ctrl.sv
--- a/rtl/bpe_ctrl.sv
+++ b/rtl/bpe_ctrl.sv
@@ -499,25 +499,35 @@
     end
   end
 
-  // An announcement or readback that has waited 64 cycles asks the intake to
-  // hold ready low for one cycle, and asks again every 64 cycles after that.
+  // Urgent requests. The wait counter runs while any announcement or readback
+  // waits, and no grant restarts it. When it reaches 64 cycles the requests
+  // turn urgent, and they stay urgent, later ones included, until none waits.
   logic                     urgent_waiting;
   logic                     urgent_granted;
+  logic                     urgent_due;
+  logic                     urgent;
   logic [URGENT_WAIT_W-1:0] urgent_count;
 
   assign urgent_waiting = announce_any | readback_waiting;
   assign urgent_granted = ps_grant & ((ps_kind == KIND_ANNOUNCE) | (ps_kind == KIND_READBACK));
+  assign urgent_due     = urgent_waiting & (urgent_count == '1);
 
+  // The intake holds ready low from the first urgent cycle until a grant or
+  // an empty request register. While requests are urgent, the hold is asked
+  // for again after an empty request register or one that holds a scrub
+  // (announcements and readbacks have bit 1 of the kind set). Nothing is asked
+  // for while no announcement is pending and the readback waits only for the
+  // result of the one it replaced, so that no slot is freed for a scrub.
   always_ff @(posedge clk) begin
     if (rst) begin
       urgent_count <= '0;
+      urgent       <= 1'b0;
       ps_urgent    <= 1'b0;
-    end else if (urgent_waiting & !urgent_granted) begin
-      urgent_count <= urgent_count + 1'b1;
-      ps_urgent    <= (urgent_count == '1);
     end else begin
-      urgent_count <= '0;
-      ps_urgent    <= 1'b0;
+      urgent_count <= urgent_waiting ? urgent_count + 1'b1 : '0;
+      urgent       <= urgent_waiting & (urgent | urgent_due);
+      ps_urgent    <= (announce_any | readback_ready)
+                    & ((urgent_due & !urgent_granted) | (urgent & !(ps_valid & ps_kind[1])));
     end
   end
 
