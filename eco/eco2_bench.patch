diff -ruN a/model/bpe_model.py b/model/bpe_model.py
--- a/model/bpe_model.py
+++ b/model/bpe_model.py
@@ -124,6 +124,14 @@
     lane0: Lane | None
     lane1: Lane | None = None
 
+    def __post_init__(self):
+        # A pseudo-update at level 1 or 2 takes only a slot whose lane 0 is on another bank
+        if self.lane0 is None or self.lane1 is None or self.lane1.pseudo not in (SCRUB, READBACK):
+            return
+        bank = {1: l1_bank, 2: l2_bank}.get(self.lane1.level)
+        if bank and bank(self.lane0.qid) == bank(self.lane1.qid):
+            raise ValueError(f"level-{self.lane1.level} pseudo-update on the bank of lane 0")
+
     @property
     def lanes(self):
         return (self.lane0, self.lane1)
@@ -194,6 +202,8 @@
         self.cycle_errors = {level: [] for level in SRAM_LEVELS}
         self.injection = None
         self.readback_result = None
+        self.readback_uncorrectable = False
+        self.update_broken = False
 
     def active(self, level, node):
         return self.bitmap[level][node] != 0
@@ -266,8 +276,22 @@
             self.injection = None
         self.flips[level][node] = flips
 
+    def command_readback(self, level):
+        """A write of READBACK_CMD, which clears the uncorrectable bit.
+
+        A level outside 1 to 5 completes at once with a zero result, and the
+        return value tells whether a pseudo-update follows.
+        """
+        self.readback_uncorrectable = False
+        if level in LEVELS:
+            self.readback_result = None
+            return True
+        self.readback_result = (0, 0)
+        return False
+
     def _pseudo(self, level, node, kind):
         """Scrub or readback of one node, alone on lane 1."""
+        broken = False
         if level in SRAM_LEVELS:
             broken = self._read(level, node, 1)
             result = self.as_read(level, node)
@@ -278,6 +302,7 @@
             result = self.readback(level, node)
         if kind == READBACK:
             self.readback_result = result
+            self.readback_uncorrectable = broken
 
     # --------------------------------------------------------------------------
     # Node update
@@ -293,6 +318,7 @@
         if level in SRAM_LEVELS:
             broken = self._read(level, node, lane)
             self.backlog[level][node], self.bitmap[level][node] = self.as_read(level, node)
+        self.update_broken = broken
 
         bitmap = self.bitmap[level][node]
         was_active = bitmap != 0
@@ -353,10 +379,12 @@
                 if changed and level < 5:
                     next_carry[index] = (child_index(lane.qid, level + 1), self.active(level, node))
 
-                # A readback folded into this update reads its result
+                # A readback folded into this update reads its result, and the
+                # uncorrectable bit of this update's own read
                 folded = group.lane1 is not None and group.lane1.pseudo == READBACK
                 if index == 0 and folded and level == join:
                     self.readback_result = self.readback(level, node)
+                    self.readback_uncorrectable = self.update_broken
 
                 # Bus entry
                 announce = lane.pseudo == ANNOUNCE and level == 5
diff -ruN a/tb/bpe_tb.sv b/tb/bpe_tb.sv
--- a/tb/bpe_tb.sv
+++ b/tb/bpe_tb.sv
@@ -303,7 +303,8 @@
   int        readback_blocked;
   int        readback_slot_edge;
   real       readback_slot_time;
-  bit [35:0] readback_candidates[$];
+  bit [36:0] readback_candidates[$];
+  bit        readback_candidate_broken[$];
   int        readback_hold_slot;
   bit        readback_in_model = 1'b0;
   bit [13:0] watch_qid         = '0;
@@ -386,6 +387,7 @@
     readback_slot_edge = -1;
     readback_hold_slot = -1;
     readback_candidates.delete();
+    readback_candidate_broken.delete();
   endfunction
 
   // A main reset aborts every command and clears the enables
@@ -873,7 +875,7 @@
     int        port;
     bit        lane1_free;
     bit        slot_free;
-    bit [35:0] state;
+    bit [36:0] view;
     model.apply_group(group, cycle);
     for (int level = 1; level <= 5; level++) begin
       for (int lane = 0; lane < 2; lane++) begin
@@ -900,8 +902,7 @@
     if (group.kind != GROUP_NONE) groups_issued++;
     if (group.kind != GROUP_NONE && main_state == MAIN_RUN) bus_quiet = 1'b0;
     if (watch_issue_edge < 0 && group.kind != GROUP_NONE &&
-        ((group.first.is_deq && group.first.qid == watch_qid) ||
-         (group.kind != GROUP_LONE && group.second.is_deq && group.second.qid == watch_qid)))
+        (group.first.qid == watch_qid || (group.kind != GROUP_LONE && group.second.qid == watch_qid)))
       watch_issue_edge = cycle;
     if (model.split_pending) splits_seen++;
 
@@ -932,13 +933,17 @@
         slot_free = 1'b0;
       if (slot_free) begin
         readback_blocked = 0;
+        view             = model.readback_view(readback_level, readback_node, cycle);
         if (readback_in_model && readback_slot_edge < 0) begin
           model.pseudo_touch(readback_level, readback_node, cycle);
           readback_in_model = 1'b0;
         end
-        state = model.read_view(readback_level, readback_node);
-        if (readback_candidates.size() == 0 || readback_candidates[readback_candidates.size() - 1] != state)
-          readback_candidates.push_back(state);
+        if (readback_candidates.size() == 0 || readback_candidates[readback_candidates.size() - 1] != view) begin
+          readback_candidates.push_back(view);
+          readback_candidate_broken.push_back(readback_level > 2 && group.kind != GROUP_NONE &&
+                                              node_of(group.first.qid, readback_level) == readback_node &&
+                                              model.lane0_broken);
+        end
         if (readback_slot_edge < 0) begin
           readback_slot_edge = cycle;
           readback_slot_time = $realtime;
@@ -1193,6 +1198,7 @@
   real       job_sampled_at;
   bit [27:0] job_backlog;
   bit [7:0]  job_bitmap;
+  bit        job_uncorrectable;
   int        jobs_posted = 0;
   int        jobs_done   = 0;
 
@@ -1281,37 +1287,40 @@
     bit [31:0] status;
     bit [31:0] value;
     bit [31:0] map;
-    bit [35:0] result;
+    bit [36:0] result;
     bit        found;
     server_command(REG_READBACK_CMD, {5'd0, 11'(node), 13'd0, 3'(level)}, HOOK_READBACK);
     while ($realtime < readback_deadline) begin
       server_read(REG_READBACK_STATUS, status);
       if (status[1:0] == 2'b11) fail("READBACK_STATUS shows done and pending together");
+      if (status[2:1] == 2'b11) fail("READBACK_STATUS shows uncorrectable while pending");
     end
     ring_cycles(REFRESH_LIMIT + 2);
     server_read(REG_READBACK_STATUS, status);
-    if (status[1:0] != 2'b01)
-      fail($sformatf("READBACK_STATUS %b after the readback of level %0d node %0d", status[1:0], level, node));
+    if (status[31:3] != '0 || status[1:0] != 2'b01)
+      fail($sformatf("READBACK_STATUS %h after the readback of level %0d node %0d", status, level, node));
     server_read(REG_READBACK_BACKLOG, value);
     server_read(REG_READBACK_BITMAP, map);
     if (value[31:28] != '0 || map[31:8] != '0 || (level >= 3 && map[7:4] != '0))
       fail($sformatf("readback bits beyond the fields: backlog %h bitmap %h", value, map));
-    result = {map[7:0], value[27:0]};
+    result = {status[2], map[7:0], value[27:0]};
     found  = 1'b0;
     foreach (readback_candidates[index]) begin
       if (readback_candidates[index] == result) found = 1'b1;
     end
     if (!found) begin
       foreach (readback_candidates[index])
-        $display("  candidate %0d: backlog %0d bitmap %h", index, readback_candidates[index][27:0],
-                 readback_candidates[index][35:28]);
-      fail($sformatf("readback of level %0d node %0d gave backlog %0d bitmap %h, none of %0d possible states",
-                     level, node, value[27:0], map[7:0], readback_candidates.size()));
-    end
-    readback_pending = 1'b0;
-    prior_pending    = 1'b0;
-    job_backlog      = value[27:0];
-    job_bitmap       = map[7:0];
+        $display("  candidate %0d: backlog %0d bitmap %h uncorrectable %0b", index,
+                 readback_candidates[index][27:0], readback_candidates[index][35:28],
+                 readback_candidates[index][36]);
+      fail($sformatf("readback of level %0d node %0d gave backlog %0d bitmap %h uncorrectable %0b, none of %0d possible results",
+                     level, node, value[27:0], map[7:0], status[2], readback_candidates.size()));
+    end
+    readback_pending  = 1'b0;
+    prior_pending     = 1'b0;
+    job_backlog       = value[27:0];
+    job_bitmap        = map[7:0];
+    job_uncorrectable = status[2];
   endtask
 
   initial begin : ring_server
@@ -1408,11 +1417,12 @@
   task automatic readback_exact(int level, int node);
     bit [27:0] backlog;
     bit [7:0]  bitmap;
+    bit [36:0] expected;
+    expected = {model.quiet_uncorrectable(level, node), model.read_view(level, node)};
     readback(level, node, backlog, bitmap);
-    if ({bitmap, backlog} != model.read_view(level, node))
-      fail($sformatf("readback of level %0d node %0d gave backlog %0d bitmap %h, expected %0d %h", level, node,
-                     backlog, bitmap, model.read_view(level, node) & 36'hFFF_FFFF,
-                     model.read_view(level, node) >> 28));
+    if ({job_uncorrectable, bitmap, backlog} != expected)
+      fail($sformatf("readback of level %0d node %0d gave backlog %0d bitmap %h uncorrectable %0b, expected %0d %h %0b",
+                     level, node, backlog, bitmap, job_uncorrectable, expected[27:0], expected[35:28], expected[36]));
   endtask
 
   // ============================================================================
@@ -2445,13 +2455,26 @@
   int error_first    [ERROR_CASES];
   int error_second   [ERROR_CASES];
 
+  // Data bits are given as 1000 + bit and codeword positions as they are. The
+  // literals hold constants and the positions are looked up one by one,
+  // because an array literal in Verilator evaluates only its first call.
+  localparam int DATA_BIT = 1000;
+
+  int error_first_code  [ERROR_CASES] = '{DATA_BIT + 5, 0, 16, 42, DATA_BIT + 31, DATA_BIT + 12, 32, DATA_BIT + 35,
+                                          DATA_BIT + 20, 1, DATA_BIT + 3, DATA_BIT + 26, DATA_BIT + 7, DATA_BIT + 9,
+                                          MASK_ALL, MASK_ALL, MASK_ODD, MASK_EVEN, DATA_BIT + 13, DATA_BIT + 2};
+  int error_second_code [ERROR_CASES] = '{-1, -1, -1, -1, -1, -1, -1, -1, DATA_BIT + 24, 2, 8, DATA_BIT + 27, -1, -1,
+                                          -1, -1, -1, -1, DATA_BIT + 30, DATA_BIT + 34};
+
+  function automatic int error_position(int code);
+    return (code >= DATA_BIT) ? data_position(code - DATA_BIT) : code;
+  endfunction
+
   initial begin
-    error_first  = '{data_position(5), 0, 16, 42, data_position(31), data_position(12), 32, data_position(35),
-                     data_position(20), 1, data_position(3), data_position(26), data_position(7),
-                     data_position(9), MASK_ALL, MASK_ALL, MASK_ODD, MASK_EVEN, data_position(13),
-                     data_position(2)};
-    error_second = '{-1, -1, -1, -1, -1, -1, -1, -1, data_position(24), 2, 8, data_position(27), -1, -1,
-                     -1, -1, -1, -1, data_position(30), data_position(34)};
+    for (int index = 0; index < ERROR_CASES; index++) begin
+      error_first[index]  = error_position(error_first_code[index]);
+      error_second[index] = error_position(error_second_code[index]);
+    end
   end
 
   // One flipped bit written by a lone enqueue and read eight groups later
@@ -2786,6 +2809,15 @@
       dropped_pseudo_case(level);
     end
 
+    // Readback status
+    for (int level = 1; level <= 2; level++) begin
+      readback_flag_case(level);
+      forwarded_readback_case(level);
+      unfolded_readback_case(level);
+    end
+    for (int level = 3; level <= 5; level++) folded_readback_case(level);
+    replaced_flag_case();
+
     // Scrub finds one damaged word at each level in an idle engine, the
     // level-1 word near the end of its walk and the level-2 word near the
     // start. One uncorrectable word at each level in mid-walk is read on every
@@ -3068,6 +3100,10 @@
     expect_log(1, log_entry(1, node_of(queue, 1), mask), "corrected error right after the main reset");
     expect_log(2, 0, "level 2 after the second main reset");
 
+    // Errors found by the scrub and by a readback beside an event error
+    scrub_log_case();
+    for (int level = 1; level <= 2; level++) meeting_case(level);
+
     // Two uncorrectable errors in one cycle
     for (int level = 1; level <= 2; level++) begin
       pair_errors(level, 1'b1, 1'b1, entries);
@@ -3076,6 +3112,488 @@
   endtask
 
   // ----------------------------------------------------------------------------
+  // Readback status
+  // ----------------------------------------------------------------------------
+
+  // Lone events from the stimulus queue are presented one a cycle, so an event
+  // inserted at a position issues that many cycles after the insertion
+  localparam int GAP_POSITION = 24;
+
+  function automatic void insert_event(int link, int position, bit [13:0] qid, int len, bit flag);
+    stimulus_t item;
+    item      = '{default: 0};
+    item.qid  = qid;
+    item.len  = len[13:0];
+    item.flag = flag;
+    if (link == 0) enqueue_stimulus.insert(position, item);
+    else           dequeue_stimulus.insert(position, item);
+  endfunction
+
+  // Lone events on other nodes of the bank of a level-1 or level-2 node, which
+  // leave a pseudo-update of that node no slot
+  function automatic void bank_mates(int level, int node, int count);
+    bit [13:0] mate;
+    for (int index = 0; index < count; index++) begin
+      do begin
+        mate = 14'(rand32());
+        if (level == 1) mate[6:3] = 4'(bank_of(1, node));
+        else            mate[8:6] = 3'(bank_of(2, node));
+      end while (node_of(mate, level) == node);
+      push_event(0, mate, 1 + rand_range(99), 1'b0);
+    end
+  endfunction
+
+  function automatic bit [13:0] off_bank_qid(int level, int node);
+    bit [13:0] qid;
+    do begin
+      qid = 14'(rand32());
+    end while (bank_of(level, node_of(qid, level)) == bank_of(level, node));
+    return qid;
+  endfunction
+
+  // A readback waits beside lone events of its node's bank and takes the slot
+  // of the one lone event on another bank (gap_qid), which is inserted when
+  // the command is sampled. An event of the node issues at the given distance
+  // in groups from the gap, negative for one ahead of it. The result must be
+  // that of the gap's group, so the bench's slot is checked as well.
+  task automatic gap_readback(int level, int node, bit [13:0] gap_qid, int distance);
+    bit [27:0] backlog;
+    bit [7:0]  bitmap;
+    bit [13:0] own_qid;
+    own_qid = qid_under(level, node);
+    bank_mates(level, node, 120);
+    readback_in_model = 1'b1;
+    watch_qid         = gap_qid;
+    watch_issue_edge  = -1;
+    fork
+      readback(level, node, backlog, bitmap);
+      begin
+        wait (readback_pending);
+        if (distance < 0) begin
+          insert_event(0, GAP_POSITION + distance, own_qid, 1 + rand_range(999), 1'b0);
+          insert_event(0, GAP_POSITION, gap_qid, 1 + rand_range(999), 1'b0);
+        end else begin
+          insert_event(0, GAP_POSITION, gap_qid, 1 + rand_range(999), 1'b0);
+          insert_event(0, GAP_POSITION + distance, own_qid, 1 + rand_range(999), 1'b0);
+        end
+      end
+    join
+    drain();
+    if (watch_issue_edge < 0 || readback_slot_edge != watch_issue_edge)
+      fail($sformatf("level-%0d readback found slot %0d, not the gap at %0d", level, readback_slot_edge,
+                     watch_issue_edge));
+    if ({job_uncorrectable, job_bitmap, job_backlog} != readback_candidates[0])
+      fail($sformatf("level-%0d readback gave backlog %0d bitmap %h uncorrectable %0b, not the result of the gap",
+                     level, job_backlog, job_bitmap, job_uncorrectable));
+  endtask
+
+  // The bit follows the word that each readback read: set for an
+  // uncorrectable word at either SRAM level, clear for a corrected or clean
+  // one, and zero at levels 3 to 5 and for a bad level, which must also clear
+  // a bit left set by the readback before
+  task automatic readback_flag_case(int level);
+    int        node;
+    int        other;
+    int        upper;
+    bit [13:0] queue;
+    bit [42:0] mask;
+
+    node  = idle_node(level);
+    queue = child_queue(level, node, 5);
+    arm_injection(level, position_mask(data_position(8), data_position(27)));
+    push_event(0, queue, 100 + rand_range(900), 1'b1);
+    drain();
+    for (int round = 0; round < 4; round++) begin
+      readback_in_model = 1'b1;
+      readback_exact(level, node);
+      if (!job_uncorrectable) fail($sformatf("level-%0d readback of an uncorrectable word left the bit clear", level));
+      case (round)
+        0: begin
+          upper = 3 + rand_range(2);
+          readback_exact(upper, node_of(queue, upper));
+        end
+        1: begin
+          command(REG_READBACK_CMD, {5'd0, 11'(node), 13'd0, 3'(6 + rand_range(1))});
+          settle();
+          expect_register(REG_READBACK_STATUS, 32'h1, 32'hFFFF_FFFF, "READBACK_STATUS after a bad level");
+        end
+        2: readback_exact(level, idle_node(level));
+        default: ;
+      endcase
+    end
+
+    // Corrected word
+    other = idle_node(level);
+    mask  = position_mask(data_position(rand_range(35)), -1);
+    arm_injection(level, mask);
+    push_event(0, child_queue(level, other, 2), 1 + rand_range(999), 1'b1);
+    drain();
+    readback_in_model = 1'b1;
+    readback_exact(level, other);
+    if (job_uncorrectable) fail($sformatf("level-%0d readback of a corrected word set the bit", level));
+
+    // The readback's own write takes an armed injection, which the next readback finds
+    arm_injection(level, position_mask(data_position(14), 32));
+    readback_in_model = 1'b1;
+    readback_exact(level, other);
+    if (model.inject_armed) fail("model did not give the injection to the readback's write");
+    readback_in_model = 1'b1;
+    readback_exact(level, other);
+    if (!job_uncorrectable) fail("readback after an injection into a readback's write left the bit clear");
+
+    // Events clear both words, failing active
+    push_event(0, child_queue(level, node, 1), 1, 1'b0);
+    push_event(0, child_queue(level, other, 1), 1, 1'b0);
+    drain();
+    expect_bitmap(level, node, 8'hFF, "event after readbacks of an uncorrectable word");
+    expect_bitmap(level, other, 8'hFF, "event after readbacks of an injected word");
+    check_error_registers();
+  endtask
+
+  // A readback one to three groups (four at level 2) behind an event of its
+  // node gets the event's result by forwarding, and the bit stays clear even
+  // though the word it read is uncorrectable. One group ahead of the event
+  // it reads the word, sets the bit and is not forwarded, so the event reads
+  // the word again and fails active.
+  task automatic forwarded_readback_case(int level);
+    int        node;
+    bit [13:0] queue;
+    node  = idle_node(level);
+    queue = child_queue(level, node, 4);
+    for (int round = 0; round < 2; round++) begin
+      arm_injection(level, position_mask(data_position(2 + round), data_position(31)));
+      push_event(0, queue, 1000 + rand_range(999), 1'b1);
+      drain();
+      if (round == 0) begin
+        gap_readback(level, node, off_bank_qid(level, node), -1 - rand_range(level == 1 ? 2 : 3));
+        if (job_uncorrectable) fail($sformatf("level-%0d readback forwarded from an event shows uncorrectable", level));
+      end else begin
+        gap_readback(level, node, off_bank_qid(level, node), 1);
+        if (!job_uncorrectable) fail($sformatf("level-%0d readback ahead of an event left the bit clear", level));
+      end
+      expect_bitmap(level, node, 8'hFF, "event beside a readback of an uncorrectable word");
+    end
+
+    // Lane 0 beside the readback fails active on its own word, which leaves
+    // the readback's bit clear
+    queue = off_bank_qid(level, node);
+    arm_injection(level, position_mask(data_position(16), data_position(17)));
+    push_event(0, queue, 1 + rand_range(999), 1'b1);
+    drain();
+    gap_readback(level, node, queue, 3);
+    if (job_uncorrectable) fail($sformatf("level-%0d readback took the bit of lane 0's uncorrectable word", level));
+    expect_bitmap(level, node_of(queue, level), 8'hFF, "event beside a readback of a clean word");
+    check_error_registers();
+  endtask
+
+  // An event on the readback's own node never takes a level-1 or level-2
+  // readback in. Lone events on other nodes of its bank run from before the
+  // command, so it waits for the held ready. Events of the node are inserted
+  // after the command, the first of them reading an uncorrectable word, so a
+  // readback folded into it would return the failed update with the bit set.
+  task automatic unfolded_readback_case(int level);
+    int        node;
+    bit [13:0] queue;
+    bit [27:0] backlog;
+    bit [7:0]  bitmap;
+    node  = idle_node(level);
+    queue = child_queue(level, node, 7);
+    arm_injection(level, position_mask(data_position(20), data_position(30)));
+    push_event(0, queue, 1000 + rand_range(999), 1'b1);
+    drain();
+    bank_mates(level, node, 200);
+    watch_qid        = child_queue(level, node, 6);
+    watch_issue_edge = -1;
+    fork
+      readback(level, node, backlog, bitmap);
+      begin
+        wait (readback_pending);
+        for (int index = 0; index < 8; index++)
+          insert_event(0, GAP_POSITION + 2 * index, (index == 0) ? watch_qid : qid_under(level, node),
+                       1 + rand_range(999), 1'b0);
+      end
+    join
+    drain();
+    if (watch_issue_edge < 0 || watch_issue_edge >= readback_slot_edge)
+      fail("event on an uncorrectable word did not issue while its node's readback waited");
+    if (job_uncorrectable || readback_candidates.size() != 1)
+      fail($sformatf("level-%0d readback beside events of its node shows uncorrectable %0b with %0d slots", level,
+                     job_uncorrectable, readback_candidates.size()));
+    expect_bitmap(level, node, 8'hFF, "event on an uncorrectable word beside its node's readback");
+    check_error_registers();
+  endtask
+
+  // At levels 3 to 5 a readback folds into lane 0's update of its node. The
+  // events that follow its command pass through uncorrectable level-1 words,
+  // and the folded readback still reads zero.
+  localparam int FOLD_WORDS = 12;
+
+  task automatic folded_readback_case(int level);
+    int        node;
+    int        index;
+    bit [13:0] words [FOLD_WORDS];
+    bit [13:0] queue;
+    bit [27:0] backlog;
+    bit [7:0]  bitmap;
+    bit        found;
+    node = rand_range(level_nodes(level) - 1);
+    for (index = 0; index < FOLD_WORDS; index++) begin
+      do begin
+        words[index] = qid_under(level, node);
+      end while (model.stored_flips(1, node_of(words[index], 1)) != '0);
+      arm_injection(1, position_mask(data_position(4), data_position(25 + index % 8)));
+      push_event(0, words[index], 1 + rand_range(999), 1'b1);
+      drain();
+    end
+    for (index = 0; index < 200; index++) begin
+      do begin
+        queue = qid_under(level, node);
+      end while (model.stored_flips(1, node_of(queue, 1)) != '0);
+      push_event(0, queue, 1 + rand_range(99), 1'b0);
+    end
+    fork
+      readback(level, node, backlog, bitmap);
+      begin
+        wait (readback_pending);
+        for (index = 0; index < FOLD_WORDS; index++)
+          insert_event(0, index, words[index], 1 + rand_range(999), 1'b0);
+      end
+    join
+    drain();
+    found = 1'b0;
+    foreach (readback_candidates[slot]) begin
+      if ({job_uncorrectable, job_bitmap, job_backlog} == readback_candidates[slot] && readback_candidate_broken[slot])
+        found = 1'b1;
+    end
+    if (!found) fail($sformatf("level-%0d readback did not fold into an update of an uncorrectable word", level));
+    check_error_registers();
+  endtask
+
+  // A readback of an uncorrectable word waits behind pairs and is replaced by
+  // a write of a bad level, which completes at once. The pair count moves the
+  // first readback's slot across the arrival of the second command, so that
+  // in some rounds its result is in flight then and must be discarded with
+  // its bit.
+  task automatic discarded_readback(int level, int node, int pairs);
+    bit [13:0] queue;
+    bit [13:0] previous;
+    bit [13:0] previous_len;
+    bit [13:0] len;
+    int        accepted;
+
+    previous     = qid_away(level, qid_under(level, node));
+    previous_len = 14'(1 + rand_range(3000));
+    push_event(0, previous, previous_len, 1'b0);
+    drain();
+    @(ring_tick);
+    for (int index = 0; index < pairs; index++) begin
+      do begin
+        queue = qid_away(level, qid_under(level, node));
+      end while (queue[13:3] == previous[13:3] || pair_splits(queue, previous));
+      len = 14'(1 + rand_range(3000));
+      push_event(0, queue, len, 1'b0);
+      push_event(1, previous, previous_len, 1'b0);
+      previous     = queue;
+      previous_len = len;
+    end
+    job_flits.delete();
+    job_flits.push_back(flit(OP_WRITE, 4'd0, REG_READBACK_CMD, {5'd0, 11'(node), 13'd0, 3'(level)}));
+    repeat (8) job_flits.push_back(flit(OP_WRITE, 4'd0, REG_READBACK_CMD, {5'd0, 11'(node), 13'd0, 3'd0}));
+    job_hook = HOOK_READBACK;
+    run_job(JOB_HOOKED_BURST);
+    if (job_outs[0][2:0] != STATUS_ACCEPTED) fail("readback of an uncorrectable word refused");
+    accepted = 0;
+    for (int index = 1; index < job_outs.size(); index++) begin
+      if (job_outs[index][2:0] == STATUS_ACCEPTED && accepted == 0) accepted = index;
+    end
+    if (accepted == 0) fail("bad-level readback behind a readback never accepted");
+    drain();
+    readback_pending = 1'b0;
+    prior_pending    = 1'b0;
+    settle();
+    expect_register(REG_READBACK_STATUS, 32'h1, 32'hFFFF_FFFF, "READBACK_STATUS after a replaced readback");
+    expect_register(REG_READBACK_BACKLOG, 0, 32'hFFFF_FFFF, "READBACK_BACKLOG after a replaced readback");
+    expect_register(REG_READBACK_BITMAP, 0, 32'hFFFF_FFFF, "READBACK_BITMAP after a replaced readback");
+    replaced_read(level, node);
+  endtask
+
+  // A replaced readback of an uncorrectable word may have issued before the
+  // command that replaced it arrived, and its read then counts
+  int replaced_reads = 0;
+
+  task automatic replaced_read(int level, int node);
+    bit [31:0] count;
+    settle();
+    ring_read((level == 1) ? REG_L1_UNCORRECTABLE : REG_L2_UNCORRECTABLE, count);
+    if (count[15:0] == model.uncorrectable[level] + 1) begin
+      model.pseudo_touch(level, node, cycle);
+      replaced_reads++;
+    end else if (count[15:0] != model.uncorrectable[level])
+      fail($sformatf("level-%0d uncorrectable count %0d after a replaced readback, expected %0d or one more",
+                     level, count[15:0], model.uncorrectable[level]));
+  endtask
+
+  task automatic replaced_flag_case();
+    int        node;
+    int        other;
+    bit [13:0] queue;
+    bit [27:0] backlog;
+    bit [7:0]  bitmap;
+
+    node  = idle_node(1);
+    queue = child_queue(1, node, 0);
+    arm_injection(1, position_mask(data_position(9), data_position(19)));
+    push_event(0, queue, 2000 + rand_range(999), 1'b1);
+    drain();
+
+    // Splits on its bank keep the readback of the uncorrectable word waiting,
+    // and a readback of a clean node replaces it
+    splits_bank  = bank_of(1, node);
+    splits_avoid = node;
+    traffic      = TRAFFIC_SPLITS;
+    clk_cycles(100);
+    replaced_readback(1, node, 3, node >> 5, backlog, bitmap);
+    if (job_uncorrectable) fail("readback replacing one of an uncorrectable word shows uncorrectable");
+    drain();
+    replaced_read(1, node);
+
+    // The other way round, with the splits on the clean node's bank
+    do begin
+      other = 16 * rand_range(127) + (bank_of(1, node) + 1 + rand_range(14)) % 16;
+    end while (model.stored_flips(1, other) != '0);
+    splits_bank  = bank_of(1, other);
+    splits_avoid = other;
+    traffic      = TRAFFIC_SPLITS;
+    clk_cycles(100);
+    replaced_readback(1, other, 1, node, backlog, bitmap);
+    if (!job_uncorrectable) fail("readback of an uncorrectable word replacing another left the bit clear");
+    model.pseudo_touch(1, node, cycle);
+    drain();
+    splits_bank  = -1;
+    splits_avoid = -1;
+
+    for (int pairs = OVERTAKE_PAIRS_MIN; pairs < OVERTAKE_PAIRS_MIN + 8; pairs++)
+      discarded_readback(1, node, pairs);
+    $display("ecc: %0d of 9 replaced readbacks of an uncorrectable word had read it", replaced_reads);
+    push_event(0, queue, 1, 1'b0);
+    drain();
+    expect_bitmap(1, node, 8'hFF, "event after replaced readbacks of an uncorrectable word");
+    check_error_registers();
+  endtask
+
+  // A main reset clears the bit with done and pending, after a readback of
+  // an uncorrectable word or while a second one waits. A readback written
+  // just before rst_n rises either reaches the main domain in reset and is
+  // aborted, or arrives in its first cycles after the reset and runs as usual
+  // on the cleared node. The offset moves the rise of rst_n across the
+  // command's arrival.
+  task automatic readback_reset_round(int level, int offset, inout int aborted, inout int taken);
+    int        node;
+    bit [13:0] queue;
+    bit [31:0] status;
+    node  = (level == 1) ? 16 * 127 + rand_range(15) : 8 * 31 + rand_range(7);
+    queue = child_queue(level, node, 6);
+    arm_injection(level, position_mask(data_position(1), data_position(33)));
+    push_event(0, queue, 500 + rand_range(500), 1'b1);
+    drain();
+    readback_in_model = 1'b1;
+    readback_exact(level, node);
+
+    // Odd rounds have a second readback waiting at the reset
+    bank_mates(level, node, 300);
+    if (offset % 2 == 1) begin
+      job_flits.delete();
+      job_flits.push_back(flit(OP_WRITE, 4'd0, REG_READBACK_CMD, {5'd0, 11'(node), 13'd0, 3'(level)}));
+      job_hook = HOOK_READBACK;
+      run_job(JOB_HOOKED_BURST);
+    end
+    clk_cycles(20);
+    enqueue_stimulus.delete();
+    #(clk_period * 0.37);
+    rst_n = 1'b0;
+    clk_cycles(20);
+
+    job_flits.delete();
+    job_flits.push_back(flit(OP_WRITE, 4'd0, REG_READBACK_CMD, {5'd0, 11'(node), 13'd0, 3'(level)}));
+    job_hook = HOOK_READBACK;
+    fork
+      run_job(JOB_HOOKED_BURST);
+      begin
+        wait (ring_in_valid === 1'b1);
+        @(negedge clk);
+        repeat (offset) @(negedge clk);
+        rst_n = 1'b1;
+      end
+    join
+    if (job_outs[0][2:0] != STATUS_ACCEPTED) fail("readback written as the main reset ends was refused");
+    wait_ready();
+    wait_not_busy();
+    ring_read(REG_CMD_STATUS, status);
+    if (status[1]) begin
+      aborted++;
+      readback_pending = 1'b0;
+      settle();
+      expect_register(REG_READBACK_STATUS, 0, 32'hFFFF_FFFF, "READBACK_STATUS after a main reset in mid-readback");
+    end else begin
+      taken++;
+      while (readback_pending && $realtime < readback_deadline) @(clk_tick);
+      readback_pending = 1'b0;
+      clk_cycles(20);
+      settle();
+      expect_register(REG_READBACK_STATUS, 32'h1, 32'hFFFF_FFFF, "READBACK_STATUS of a readback after the main reset");
+      expect_register(REG_READBACK_BACKLOG, 0, 32'hFFFF_FFFF, "READBACK_BACKLOG of a readback after the main reset");
+      expect_register(REG_READBACK_BITMAP, 0, 32'hFFFF_FFFF, "READBACK_BITMAP of a readback after the main reset");
+    end
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Errors found by pseudo-updates
+  // ----------------------------------------------------------------------------
+
+  // An error found by the scrub reaches the log. After the main reset the
+  // walk starts at level-1 node 0, and the long interval leaves one scrub.
+  task automatic scrub_log_case();
+    bit [42:0] mask;
+    real       enabled_at;
+    mask = damage_mask(1'b0);
+    plant_error(1, qid_under(1, 0), mask);
+    command(REG_SCRUB_CTRL, {16'hFFFF, 15'd0, 1'b1});
+    enabled_at = job_sampled_at;
+    wait_count(REG_L1_CORRECTED, model.corrected[1] + 1, enabled_at + 40.0 * RING_PERIOD, "scrub of level-1 node 0");
+    model.pseudo_touch(1, 0, cycle);
+    command(REG_SCRUB_CTRL, 0);
+    tally_error(1, mask);
+    expect_log(1, log_entry(1, 0, mask), "corrected error found by the scrub");
+  endtask
+
+  // Corrected errors found in one cycle by a readback on lane 1 and the event
+  // beside it on lane 0, so lane 1's error is logged. An error logged in two
+  // cycles would leave the later one, which is the event's when the readback
+  // comes first. An event of the readback's node follows after its write-back,
+  // and a readback after it would return its update, so the result shows that
+  // the readback did not come later.
+  task automatic meeting_case(int level);
+    bit [13:0] target;
+    bit [13:0] gap;
+    bit [42:0] target_mask;
+    bit [42:0] gap_mask;
+    int        node;
+    target   = 14'(rand32());
+    node     = node_of(target, level);
+    gap      = off_bank_qid(level, node);
+    gap_mask = damage_mask(1'b0);
+    do begin
+      target_mask = damage_mask(1'b0);
+    end while (syndrome_of(target_mask) == syndrome_of(gap_mask));
+    plant_error(level, gap, gap_mask);
+    plant_error(level, target, target_mask);
+    gap_readback(level, node, gap, level + 3);
+    tally_error(level, gap_mask);
+    tally_error(level, target_mask);
+    expect_log(level, log_entry(level, node, target_mask), "readback error in the cycle of a lane-0 event error");
+  endtask
+
+  // ----------------------------------------------------------------------------
   // Backlog saturation
   // ----------------------------------------------------------------------------
   task automatic check_saturation_counters();
@@ -3161,6 +3679,8 @@
     bit [31:0] status;
     bit [13:0] queue;
     int        limit;
+    int        aborted = 0;
+    int        taken   = 0;
 
     queue = 14'h15A7;
     push_event(0, queue, 4444, 1'b1);
@@ -3225,6 +3745,11 @@
     command(REG_SCRUB_CTRL, 0);
     ring_read(REG_CMD_STATUS, status);
     if (status[1:0] != 2'b00) fail("CMD_STATUS still reports an abort after a completed command");
+
+    // Main reset in mid-readback, and a readback written as it ends
+    for (int offset = 0; offset < 12; offset++) readback_reset_round(1 + offset / 6, offset, aborted, taken);
+    $display("reset_main: %0d readbacks written as the main reset ended were aborted and %0d ran", aborted, taken);
+    if (aborted == 0 || taken == 0) fail("readbacks written as the main reset ended did not fall on both sides of it");
   endtask
 
   // ----------------------------------------------------------------------------
@@ -3441,9 +3966,10 @@
     ring_read(REG_READBACK_STATUS, status);
     ring_read(REG_READBACK_BACKLOG, backlog);
     ring_read(REG_READBACK_BITMAP, map);
-    if (status[1:0] != 2'b01 || {map[7:0], backlog[27:0]} != model.read_view(level, node % level_nodes(level)))
+    if (status != {29'd0, model.quiet_uncorrectable(level, node % level_nodes(level)), 2'b01} ||
+        {map[7:0], backlog[27:0]} != model.read_view(level, node % level_nodes(level)))
       fail($sformatf("%s: readback status %b backlog %0d bitmap %h, expected the level-%0d node %0d state",
-                     where, status[1:0], backlog[27:0], map[7:0], level, node));
+                     where, status[2:0], backlog[27:0], map[7:0], level, node));
     readback_pending = 1'b0;
     prior_pending    = 1'b0;
   endtask
@@ -3522,7 +4048,7 @@
         if (first == 5) readback_result(1, node_a, "readback behind a refused write");
         else if (other == 5 && second == 1) begin
           settle();
-          expect_register(REG_READBACK_STATUS, 32'h1, 32'h3, "READBACK_STATUS after a refused READBACK_CMD");
+          expect_register(REG_READBACK_STATUS, 32'h1, 32'h7, "READBACK_STATUS after a refused READBACK_CMD");
           expect_register(REG_READBACK_BACKLOG, result_backlog, 32'hFFF_FFFF, "READBACK_BACKLOG after a refusal");
           expect_register(REG_READBACK_BITMAP, result_bitmap, 32'hFF, "READBACK_BITMAP after a refusal");
         end
@@ -3804,8 +4330,9 @@
     random_state = (seed * 32'd2654435761) ^ 32'h9E37_79B9;
     if (random_state == 0) random_state = 32'h1;
     case (test_name)
-      "workload", "banked", "ordering", "hazards", "reset_main", "reset_ring":
+      "workload", "banked", "ordering", "hazards", "reset_ring":
                     watchdog_cycles = 40000;
+      "reset_main": watchdog_cycles = 80000;
       "pseudo":     watchdog_cycles = 50000;
       "lanes":      watchdog_cycles = 80000;
       "saturation": watchdog_cycles = 60000;
diff -ruN a/tb/bpe_tb_pkg.sv b/tb/bpe_tb_pkg.sv
--- a/tb/bpe_tb_pkg.sv
+++ b/tb/bpe_tb_pkg.sv
@@ -232,6 +232,9 @@
     // Bus entries of the last applied group, by level and lane
     lane_expect_t result [6][2];
 
+    // Lane 0 of the last applied group read an uncorrectable word
+    bit        lane0_broken;
+
     function new();
       clear();
     endfunction
@@ -386,6 +389,33 @@
       return {bitmap[index], backlog[index]} ^ data_flips(residual_flips(stored_flips(level, node)));
     endfunction
 
+    function automatic bit flips_uncorrectable(bit [42:0] flips);
+      bit [6:0] syndrome;
+      syndrome = syndrome_of(flips);
+      return syndrome != '0 && !(syndrome[6] && syndrome[5:0] < 43);
+    endfunction
+
+    // READBACK_STATUS.uncorrectable of a quiet node
+    function bit quiet_uncorrectable(int level, int node);
+      if (level < 1 || level > 2) return 1'b0;
+      return flips_uncorrectable(stored_flips(level, node));
+    endfunction
+
+    // Result of a readback whose pseudo-update issues at the given edge, with
+    // the uncorrectable bit above the data. A write of the node still in
+    // flight is forwarded, so the bit then stays clear.
+    function bit [36:0] readback_view(int level, int node, int issue_edge);
+      int        index;
+      int        newest;
+      bit [42:0] flips;
+      index = level_base(level) + node;
+      if (level > 2) return {1'b0, bitmap[index], backlog[index]};
+      newest = write_newest[index];
+      if (write_edge[index][newest] >= issue_edge + 2) return {1'b0, bitmap[index], backlog[index]};
+      flips = write_flips[index][newest];
+      return {flips_uncorrectable(flips), {bitmap[index], backlog[index]} ^ data_flips(residual_flips(flips))};
+    endfunction
+
     // --------------------------------------------------------------------------
     // One node update
     // --------------------------------------------------------------------------
@@ -403,6 +433,7 @@
       if (level <= 2) broken = sram_read(level, node, lane, issue_edge + 2);
 
       // An uncorrectable word fails active: backlog as read, every bitmap bit set
+      if (broken && lane == 0) lane0_broken = 1'b1;
       if (broken) begin
         data           = read_view(level, node);
         backlog[index] = data[27:0];
@@ -465,7 +496,8 @@
       bit        changed;
       bitop_t    none;
 
-      none = '{default: 0};
+      none         = '{default: 0};
+      lane0_broken = 1'b0;
       for (int level = 0; level < 6; level++) begin
         for (int lane = 0; lane < 2; lane++) begin
           result[level][lane] = '{default: 0};
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -631,17 +631,114 @@
     assert state.flips[level][node] == 0
 
 
-def test_readback_folded_into_failing_update():
-    qid = 0x0208
-    engine = damaged_node(1, qid, 500, data_mask(28, 0))
-    state = engine.state
+@pytest.mark.parametrize("level", [1, 2])
+def test_pseudo_update_never_shares_a_bank_with_lane_0(level):
     event_lane = bpe.Lane.from_events(enqueue(0x020A, 10, flag=True))
-    group = bpe.Group(event_lane, bpe.Lane.pseudo_update(bpe.READBACK, 1, node_id(qid, 1)))
-    state.apply(group)
+    for qid in (0x0208, 0x1208):
+        with pytest.raises(ValueError):
+            bpe.Group(event_lane, bpe.Lane.pseudo_update(bpe.READBACK, level, node_id(qid, level)))
+    bpe.Group(event_lane, bpe.Lane.pseudo_update(bpe.READBACK, level, node_id(0x0248, level)))
+
+
+# ------------------------------------------------------------------------------
+# Readback status
+# ------------------------------------------------------------------------------
+
+def readback(state, level, node, lane0=None):
+    """One readback on lane 1, beside an event of lane 0 where given."""
+    assert state.command_readback(level)
+    assert state.readback_uncorrectable is False
+    state.apply(bpe.Group(lane0, bpe.Lane.pseudo_update(bpe.READBACK, level, node)))
+    return state.readback_result, state.readback_uncorrectable
+
+
+@pytest.mark.parametrize("level", [1, 2])
+def test_readback_status_follows_the_word(level):
+    qid = 0x2D6B
+    node = node_id(qid, level)
+    engine = damaged_node(level, qid, 3000, data_mask(12, 33))
+    state = engine.state
+    as_read = state.as_read(level, node)
+
+    assert readback(state, level, node) == (as_read, True)
+    assert readback(state, level, node) == (as_read, True)
+    for upper in (3, 4, 5):
+        assert readback(state, upper, node_id(qid, upper)) == ((3000, 1 << bpe.child_index(qid, upper)), False)
+    assert readback(state, level, node) == (as_read, True)
+    assert state.uncorrectable[level] == 3
+
+    # A bad level completes at once and clears the bit
+    assert not state.command_readback(0)
+    assert (state.readback_result, state.readback_uncorrectable) == ((0, 0), False)
+
+    # The next event fails active and rewrites the word
+    engine.run(enq=[(engine.intake.cycle, enqueue(qid, 1))])
+    assert state.bitmap[level][node] == 0xFF
+    assert readback(state, level, node) == ((as_read[0] + 1, 0xFF), False)
+
+
+@pytest.mark.parametrize("level", [1, 2])
+def test_readback_of_corrected_word(level):
+    qid = 0x0C35
+    node = node_id(qid, level)
+    engine = damaged_node(level, qid, 450, data_mask(30))
+
+    assert readback(engine.state, level, node) == ((450, 1 << bpe.child_index(qid, level)), False)
+    assert engine.state.corrected[level] == 1
+
+
+@pytest.mark.parametrize("level", [1, 2])
+def test_readback_behind_event_of_uncorrectable_word(level):
+    # The event issued earlier rewrote the word, so the readback gets its result
+    qid = 0x1F08
+    node = node_id(qid, level)
+    engine = damaged_node(level, qid, 900, data_mask(6, 29))
+    as_read = engine.state.as_read(level, node)
+    engine.run(deq=[(engine.intake.cycle, dequeue(qid, 100))])
+
+    assert readback(engine.state, level, node) == ((as_read[0] - 100, 0xFF), False)
+    assert engine.state.uncorrectable[level] == 1
+
+
+@pytest.mark.parametrize("level", [3, 4, 5])
+def test_folded_readback_reads_zero(level):
+    # Lane 0 fails active on an uncorrectable level-1 word and carries up to
+    # the node of a readback folded into its update
+    qid = 0x1A4C
+    node = node_id(qid, level)
+    engine = damaged_node(1, qid, 700, data_mask(0, 35))
+    state = engine.state
+    event_lane = bpe.Lane.from_events(enqueue(qid, 20))
+    group = bpe.Group(event_lane, bpe.Lane.pseudo_update(bpe.READBACK, level, node))
+    assert group.join_level == level
 
-    assert group.join_level == 1
+    assert state.command_readback(level)
+    state.apply(group)
     assert state.uncorrectable[1] == 1
-    assert state.readback_result == ((500 ^ 1) + 10, 0xFF)
+    assert state.readback_result == state.readback(level, node)
+    assert state.readback_result[0] == 720
+    assert state.readback_uncorrectable is False
+
+
+@pytest.mark.parametrize("level", [1, 2])
+def test_readback_write_takes_injection(level):
+    qid = 0x0777
+    node = node_id(qid, level)
+    engine = run(enq=[(0, enqueue(qid, 60, flag=True))])
+    state = engine.state
+    state.arm_injection(level, data_mask(3, 21))
+
+    clean = (60, 1 << bpe.child_index(qid, level))
+    assert readback(state, level, node) == (clean, False)
+    assert state.injection is None
+    assert readback(state, level, node) == (state.as_read(level, node), True)
+    assert state.as_read(level, node) != clean
+
+
+def test_main_reset_clears_readback_status():
+    engine = damaged_node(2, 0x0040, 10, data_mask(1, 2))
+    assert readback(engine.state, 2, 1)[1]
+    assert bpe.NodeState().readback_uncorrectable is False
 
 
 # ------------------------------------------------------------------------------
@@ -790,6 +887,24 @@
                 self.last_error[level] = entry
 
 
+class ReleaseTwoZero(bpe.NodeState):
+    """Release 2.0: READBACK_STATUS[2] reads zero."""
+
+    def _pseudo(self, level, node, kind):
+        super()._pseudo(level, node, kind)
+        self.readback_uncorrectable = False
+
+
+class FoldedFromAnyRead(bpe.NodeState):
+    """A folded readback takes the bit from every earlier read of its group."""
+
+    def _update(self, level, node, lane, delta, ops):
+        earlier = self.update_broken and level > 1
+        carry = super()._update(level, node, lane, delta, ops)
+        self.update_broken = self.update_broken or earlier
+        return carry
+
+
 def check_all_splits(intake_class):
     for case in SPLIT_CASES:
         check_bank_split(intake_class, *case, deq_first=False)
@@ -815,10 +930,31 @@
     check_log_priority(state_class, 1, "uncorrectable", "uncorrectable")
 
 
+def check_uncorrectable_readback(state_class):
+    engine = Engine()
+    engine.state = state_class()
+    engine.state.arm_injection(1, data_mask(8, 9))
+    engine.run(enq=[(0, enqueue(0x0100, 64, flag=True))])
+    assert readback(engine.state, 1, 0x20)[1]
+
+
+def check_folded_readback(state_class):
+    engine = Engine()
+    engine.state = state_class()
+    engine.state.arm_injection(1, data_mask(8, 9))
+    engine.run(enq=[(0, enqueue(0x0100, 64, flag=True))])
+    group = bpe.Group(bpe.Lane.from_events(enqueue(0x0100, 1)), bpe.Lane.pseudo_update(bpe.READBACK, 3, 1))
+    engine.state.command_readback(3)
+    engine.state.apply(group)
+    assert engine.state.readback_uncorrectable is False
+
+
 @pytest.mark.parametrize("variant, check", [
     (LastErrorLogged, check_held_log),
     (LastErrorLogged, check_uncorrectable_on_lane0),
     (LoggedPerRead,   check_two_uncorrectable),
+    (ReleaseTwoZero,    check_uncorrectable_readback),
+    (FoldedFromAnyRead, check_folded_readback),
 ])
 def test_wrong_log_model_fails(variant, check):
     check(bpe.NodeState)
