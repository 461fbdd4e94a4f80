diff --git a/model/bpe_model.py b/model/bpe_model.py
index bff96a0..7a1104c 100644
--- a/model/bpe_model.py
+++ b/model/bpe_model.py
@@ -191,6 +191,7 @@ class NodeState:
         self.corrected = dict.fromkeys(SRAM_LEVELS, 0)
         self.uncorrectable = dict.fromkeys(SRAM_LEVELS, 0)
         self.last_error = dict.fromkeys(SRAM_LEVELS, 0)
+        self.cycle_errors = {level: [] for level in SRAM_LEVELS}
         self.injection = None
         self.readback_result = None
 
@@ -231,7 +232,7 @@ class NodeState:
         data = node_data(self.backlog[level][node], self.bitmap[level][node]) ^ ecc_data(flips)
         return data & BACKLOG_MAX, data >> 28
 
-    def _read(self, level, node):
+    def _read(self, level, node, lane):
         """Check one read of a word and return True when it is uncorrectable."""
         syndrome = ecc_syndrome(self.flips[level][node])
         if syndrome == 0:
@@ -241,9 +242,23 @@ class NodeState:
             self.uncorrectable[level] = min(self.uncorrectable[level] + 1, COUNTER_MAX)
         else:
             self.corrected[level] = min(self.corrected[level] + 1, COUNTER_MAX)
-        self.last_error[level] = (1 << 31) | (broken << 30) | (node << 8) | syndrome
+        entry = (1 << 31) | (broken << 30) | (node << 8) | syndrome
+        self.cycle_errors[level].append((broken, lane, entry))
         return broken
 
+    def _log(self, level):
+        """Log one of the errors that the reads of one cycle found at a level.
+
+        An uncorrectable error stays logged until the main reset. Otherwise an
+        uncorrectable error goes ahead of a corrected one, then lane 1 ahead of
+        lane 0, whatever the order of the reads.
+        """
+        errors = self.cycle_errors[level]
+        self.cycle_errors[level] = []
+        if not errors or self.last_error[level] >> 30 == 0b11:
+            return
+        self.last_error[level] = max(errors)[2]
+
     def _write(self, level, node):
         flips = 0
         if self.injection and self.injection[0] == level:
@@ -254,7 +269,7 @@ class NodeState:
     def _pseudo(self, level, node, kind):
         """Scrub or readback of one node, alone on lane 1."""
         if level in SRAM_LEVELS:
-            broken = self._read(level, node)
+            broken = self._read(level, node, 1)
             result = self.as_read(level, node)
             if not broken:
                 self.backlog[level][node], self.bitmap[level][node] = result
@@ -268,7 +283,7 @@ class NodeState:
     # Node update
     # --------------------------------------------------------------------------
 
-    def _update(self, level, node, delta, ops):
+    def _update(self, level, node, lane, delta, ops):
         """Apply one update and return True when a carry goes to the parent.
 
         An uncorrectable word fails active: the backlog as read, every bitmap bit
@@ -276,7 +291,7 @@ class NodeState:
         """
         broken = False
         if level in SRAM_LEVELS:
-            broken = self._read(level, node)
+            broken = self._read(level, node, lane)
             self.backlog[level][node], self.bitmap[level][node] = self.as_read(level, node)
 
         bitmap = self.bitmap[level][node]
@@ -334,7 +349,7 @@ class NodeState:
                 if index == 0 and joined:
                     delta += group.lane1.delta
 
-                changed = self._update(level, node, delta, ops)
+                changed = self._update(level, node, index, delta, ops)
                 if changed and level < 5:
                     next_carry[index] = (child_index(lane.qid, level + 1), self.active(level, node))
 
@@ -350,6 +365,8 @@ class NodeState:
                                              self.reported_active(level, node),
                                              self.backlog[level][node]))
 
+            if level in SRAM_LEVELS:
+                self._log(level)
             carry = next_carry
 
         return updates
diff --git a/tb/bpe_tb.sv b/tb/bpe_tb.sv
index caf6c80..f2f58b6 100644
--- a/tb/bpe_tb.sv
+++ b/tb/bpe_tb.sv
@@ -2851,6 +2851,230 @@ module bpe_tb;
              model.corrected[2], model.uncorrectable[1], model.uncorrectable[2], passes[15:0]);
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Error logs
+  // ----------------------------------------------------------------------------
+  int log_corrected     [3];
+  int log_uncorrectable [3];
+
+  function automatic bit mask_uncorrectable(bit [42:0] mask);
+    bit [6:0] syndrome;
+    syndrome = syndrome_of(mask);
+    return !(syndrome[6] && syndrome[5:0] < 43);
+  endfunction
+
+  // One flipped bit, or two for an uncorrectable word
+  function automatic bit [42:0] damage_mask(bit uncorrectable);
+    int first;
+    int second;
+    first  = rand_range(42);
+    second = -1;
+    if (uncorrectable) begin
+      do begin
+        second = rand_range(42);
+      end while (second == first);
+    end
+    return position_mask(first, second);
+  endfunction
+
+  function automatic bit [31:0] log_entry(int level, int node, bit [42:0] mask);
+    bit [31:0] entry;
+    entry      = '0;
+    entry[31]  = 1'b1;
+    entry[30]  = mask_uncorrectable(mask);
+    entry[6:0] = syndrome_of(mask);
+    if (level == 1) entry[18:8] = 11'(node);
+    else            entry[15:8] = 8'(node);
+    return entry;
+  endfunction
+
+  function automatic void tally_error(int level, bit [42:0] mask);
+    if (mask_uncorrectable(mask)) log_uncorrectable[level]++;
+    else                          log_corrected[level]++;
+  endfunction
+
+  // The case's own expectation first holds the scoreboard to the rule, and
+  // every error register is then read against the scoreboard
+  task automatic expect_log(int level, bit [31:0] entry, string where);
+    if (model.last_error[level] != entry || model.corrected[level] != log_corrected[level] ||
+        model.uncorrectable[level] != log_uncorrectable[level])
+      fail($sformatf("%s: scoreboard level-%0d log %h with %0d + %0d errors, expected %h with %0d + %0d",
+                     where, level, model.last_error[level], model.corrected[level], model.uncorrectable[level],
+                     entry, log_corrected[level], log_uncorrectable[level]));
+    check_error_registers();
+  endtask
+
+  // A damaged word in the node of a queue, stored by a lone enqueue
+  task automatic plant_error(int level, bit [13:0] queue, bit [42:0] mask);
+    arm_injection(level, mask);
+    push_event(0, queue, 1000 + rand_range(3000), 1'b1);
+    drain();
+    if (model.inject_armed) fail("model did not take the injection");
+  endtask
+
+  task automatic lone_error(int level, bit uncorrectable, output bit [31:0] entry);
+    bit [13:0] queue;
+    bit [42:0] mask;
+    queue = 14'(rand32());
+    mask  = damage_mask(uncorrectable);
+    plant_error(level, queue, mask);
+    push_event(0, queue, 1 + rand_range(99), 1'b0);
+    drain();
+    tally_error(level, mask);
+    entry = log_entry(level, node_of(queue, level), mask);
+  endtask
+
+  // Corrected error found by a readback's pseudo-update in an idle engine
+  task automatic readback_error(int level, output bit [31:0] entry);
+    bit [13:0] queue;
+    bit [42:0] mask;
+    queue = 14'(rand32());
+    mask  = damage_mask(1'b0);
+    plant_error(level, queue, mask);
+    readback_exact(level, node_of(queue, level));
+    model.pseudo_touch(level, node_of(queue, level), cycle);
+    tally_error(level, mask);
+    entry = log_entry(level, node_of(queue, level), mask);
+  endtask
+
+  // Damaged words under both lanes of one pair, so that both errors reach the
+  // level's log in one cycle. Lane 0 carries the enqueue and lane 1 the dequeue.
+  task automatic pair_errors(int level, bit lane0_uncorrectable, bit lane1_uncorrectable,
+                             output bit [31:0] entries [2]);
+    bit [13:0] enqueue_qid;
+    bit [13:0] dequeue_qid;
+    bit [42:0] lane0_mask;
+    bit [42:0] lane1_mask;
+    int        pairs_before;
+
+    pair_meeting(level + 1 + rand_range(5 - level), enqueue_qid, dequeue_qid);
+    lane0_mask = damage_mask(lane0_uncorrectable);
+    do begin
+      lane1_mask = damage_mask(lane1_uncorrectable);
+    end while (syndrome_of(lane1_mask) == syndrome_of(lane0_mask));
+    plant_error(level, enqueue_qid, lane0_mask);
+    plant_error(level, dequeue_qid, lane1_mask);
+
+    pairs_before = pairs_seen;
+    push_event(0, enqueue_qid, 1 + rand_range(99), 1'b0);
+    push_event(1, dequeue_qid, 1, 1'b0);
+    drain();
+    if (pairs_seen != pairs_before + 1) fail("the two damaged words were not read by one pair");
+    tally_error(level, lane0_mask);
+    tally_error(level, lane1_mask);
+    entries[0] = log_entry(level, node_of(enqueue_qid, level), lane0_mask);
+    entries[1] = log_entry(level, node_of(dequeue_qid, level), lane1_mask);
+  endtask
+
+  // Both links go idle first, so that no event waits for the new ready while
+  // the bench arms an injection. The buffers and pipelines are still full.
+  task automatic reset_in_traffic();
+    random_len_max = 3000;
+    traffic        = TRAFFIC_RANDOM;
+    clk_cycles(100 + rand_range(100));
+    traffic = TRAFFIC_IDLE;
+    while (link_busy[0] || link_busy[1] || stimulus_size(0) > 0 || stimulus_size(1) > 0) @(clk_tick);
+    #(clk_period * 0.37);
+    rst_n = 1'b0;
+    clk_cycles(20);
+    @(negedge clk);
+    rst_n = 1'b1;
+    for (int level = 1; level <= 2; level++) begin
+      log_corrected[level]     = 0;
+      log_uncorrectable[level] = 0;
+    end
+  endtask
+
+  task automatic test_ecc_log();
+    bit [31:0] entries [2];
+    bit [31:0] entry;
+    bit [31:0] held    [3];
+    bit [42:0] mask;
+    bit [13:0] queue;
+    int        planted_at;
+
+    for (int level = 1; level <= 2; level++) begin
+      log_corrected[level]     = 0;
+      log_uncorrectable[level] = 0;
+    end
+
+    // Two corrected errors in one cycle
+    for (int level = 1; level <= 2; level++) begin
+      pair_errors(level, 1'b0, 1'b0, entries);
+      expect_log(level, entries[1], "corrected errors on both lanes");
+    end
+
+    // Level 1 holds its uncorrectable error while level 2 keeps logging
+    pair_errors(1, 1'b0, 1'b1, entries);
+    expect_log(1, entries[1], "corrected error on lane 0 and uncorrectable on lane 1");
+    held[1] = entries[1];
+    lone_error(1, 1'b0, entry);
+    expect_log(1, held[1], "level-1 corrected error after an uncorrectable one");
+    lone_error(2, 1'b0, entry);
+    expect_log(2, entry, "level-2 corrected error while level 1 holds an uncorrectable one");
+    lone_error(1, 1'b1, entry);
+    expect_log(1, held[1], "second level-1 uncorrectable error");
+    pair_errors(1, 1'b1, 1'b0, entries);
+    expect_log(1, held[1], "two level-1 errors in one cycle on a held log");
+
+    // Level 2 in turn
+    pair_errors(2, 1'b0, 1'b1, entries);
+    expect_log(2, entries[1], "corrected error on lane 0 and uncorrectable on lane 1");
+    held[2] = entries[1];
+    lone_error(2, 1'b0, entry);
+    expect_log(2, held[2], "level-2 corrected error after an uncorrectable one");
+    lone_error(2, 1'b1, entry);
+    expect_log(2, held[2], "second level-2 uncorrectable error");
+    pair_errors(2, 1'b1, 1'b1, entries);
+    expect_log(2, held[2], "two level-2 errors in one cycle on a held log");
+    expect_log(1, held[1], "level 1 after the level-2 errors");
+
+    // A main reset clears both logs and what they held
+    reset_in_traffic();
+    wait_ready();
+    expect_log(1, 0, "level 1 after the main reset");
+    expect_log(2, 0, "level 2 after the main reset");
+    for (int level = 1; level <= 2; level++) begin
+      lone_error(level, 1'b0, entry);
+      expect_log(level, entry, "first corrected error after the main reset");
+      readback_error(level, entry);
+      expect_log(level, entry, "corrected error found by a readback");
+    end
+
+    // Uncorrectable on lane 0 ahead of corrected on lane 1
+    for (int level = 1; level <= 2; level++) begin
+      pair_errors(level, 1'b1, 1'b0, entries);
+      expect_log(level, entries[0], "uncorrectable error on lane 0 and corrected on lane 1");
+    end
+
+    // First error after a second reset, armed while the SRAM clear runs.
+    // INJECT_MASK_HI is still zero from the reset.
+    reset_in_traffic();
+    mask  = position_mask(rand_range(31), -1);
+    queue = 14'(rand32());
+    command(REG_INJECT_MASK_LO, mask[31:0]);
+    command(REG_INJECT_CTRL, 32'h1);
+    model.inject_armed = 1'b1;
+    model.inject_level = 1;
+    model.inject_mask  = mask;
+    planted_at = cycle - reset_rise_edge;
+    push_event(0, queue, 1000 + rand_range(3000), 1'b1);
+    push_gap(0, 8);
+    push_event(0, queue, 1 + rand_range(99), 1'b0);
+    drain();
+    if (model.inject_armed) fail("model did not take the injection");
+    $display("ecc_log: first event after the main reset presented %0d edges after rst_n rose", planted_at);
+    tally_error(1, mask);
+    expect_log(1, log_entry(1, node_of(queue, 1), mask), "corrected error right after the main reset");
+    expect_log(2, 0, "level 2 after the second main reset");
+
+    // Two uncorrectable errors in one cycle
+    for (int level = 1; level <= 2; level++) begin
+      pair_errors(level, 1'b1, 1'b1, entries);
+      expect_log(level, entries[1], "uncorrectable errors on both lanes");
+    end
+  endtask
+
   // ----------------------------------------------------------------------------
   // Backlog saturation
   // ----------------------------------------------------------------------------
@@ -3586,6 +3810,7 @@ module bpe_tb;
       "lanes":      watchdog_cycles = 80000;
       "saturation": watchdog_cycles = 60000;
       "ecc":        watchdog_cycles = 200000;
+      "ecc_log":    watchdog_cycles = 40000;
       "random":     watchdog_cycles = 80000;
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
@@ -3668,6 +3893,14 @@ module bpe_tb;
     end
   end
 
+  initial begin
+    wait (engine_up);
+    if (test_name == "ecc_log") begin
+      test_ecc_log();
+      finish_run();
+    end
+  end
+
   initial begin
     wait (engine_up);
     if (test_name == "saturation") begin
diff --git a/tb/bpe_tb_pkg.sv b/tb/bpe_tb_pkg.sv
index 9e4447a..fdbe1fd 100644
--- a/tb/bpe_tb_pkg.sv
+++ b/tb/bpe_tb_pkg.sv
@@ -213,6 +213,11 @@ package bpe_tb_pkg;
     int        uncorrectable [3];
     bit [31:0] last_error    [3];
 
+    // Errors of the read cycle in progress at each level
+    int        log_edge      [3];
+    int        log_rank      [3];
+    bit        log_held      [3];
+
     // Armed error injection
     bit        inject_armed;
     int        inject_level;
@@ -252,6 +257,9 @@ package bpe_tb_pkg;
         corrected[level]     = 0;
         uncorrectable[level] = 0;
         last_error[level]    = '0;
+        log_edge[level]      = NEVER;
+        log_rank[level]      = -1;
+        log_held[level]      = 1'b0;
       end
       inject_armed  = 1'b0;
       inject_level  = 1;
@@ -266,6 +274,28 @@ package bpe_tb_pkg;
       return (value < COUNTER_MAX) ? value + 1 : value;
     endfunction
 
+    // --------------------------------------------------------------------------
+    // Error logs
+    // --------------------------------------------------------------------------
+
+    // Reads with one read edge are one cycle, ranked uncorrectable first and
+    // then lane 1, so the order of the calls does not decide the log. Scrub
+    // passes put many reads on one edge, and an equal rank then logs as
+    // sequential reads would.
+    function void log_error(int level, int lane, int read_edge, bit [31:0] entry);
+      int rank;
+      if (read_edge != log_edge[level]) begin
+        log_edge[level] = read_edge;
+        log_rank[level] = -1;
+        log_held[level] = last_error[level][31] && last_error[level][30];
+      end
+      if (log_held[level]) return;
+      rank = 2 * int'(entry[30]) + lane;
+      if (rank < log_rank[level] || (rank == log_rank[level] && entry[30])) return;
+      log_rank[level]   = rank;
+      last_error[level] = entry;
+    endfunction
+
     // --------------------------------------------------------------------------
     // SRAM words
     // --------------------------------------------------------------------------
@@ -274,8 +304,9 @@ package bpe_tb_pkg;
     // replaces the node state only when no newer write is still in flight, and
     // then an uncorrectable word is reported so that the caller can fail
     // active or drop its write.
-    function bit sram_read(int level, int node, int read_edge);
+    function bit sram_read(int level, int node, int lane, int read_edge);
       int        index;
+      bit [31:0] report;
       int        entry;
       bit        found;
       bit        current;
@@ -302,12 +333,13 @@ package bpe_tb_pkg;
       if (syndrome != '0) begin
         if (single) corrected[level] = bump(corrected[level]);
         else        uncorrectable[level] = bump(uncorrectable[level]);
-        last_error[level] = '0;
-        last_error[level][31] = 1'b1;
-        last_error[level][30] = !single;
-        if (level == 1) last_error[level][18:8] = node[10:0];
-        else            last_error[level][15:8] = node[7:0];
-        last_error[level][6:0] = syndrome;
+        report     = '0;
+        report[31] = 1'b1;
+        report[30] = !single;
+        if (level == 1) report[18:8] = node[10:0];
+        else            report[15:8] = node[7:0];
+        report[6:0] = syndrome;
+        log_error(level, lane, read_edge, report);
       end
       if (!current) return 1'b0;
       if (syndrome != '0 && !single) return 1'b1;
@@ -357,7 +389,7 @@ package bpe_tb_pkg;
     // --------------------------------------------------------------------------
     // One node update
     // --------------------------------------------------------------------------
-    function void update_node(int level, int node, int delta, bitop_t first_op, bitop_t second_op,
+    function void update_node(int level, int node, int lane, int delta, bitop_t first_op, bitop_t second_op,
                               int issue_edge, output bit active, output bit [27:0] new_backlog,
                               output bit changed);
       int        index;
@@ -368,7 +400,7 @@ package bpe_tb_pkg;
       bit [7:0]  map;
       index  = level_base(level) + node;
       broken = 1'b0;
-      if (level <= 2) broken = sram_read(level, node, issue_edge + 2);
+      if (level <= 2) broken = sram_read(level, node, lane, issue_edge + 2);
 
       // An uncorrectable word fails active: backlog as read, every bitmap bit set
       if (broken) begin
@@ -397,11 +429,11 @@ package bpe_tb_pkg;
       changed     = (active != was_active) || broken;
     endfunction
 
-    // Pseudo-update that the bench knows has issued while no event was in
-    // flight. On an uncorrectable word it writes nothing, so the error stays.
+    // Pseudo-update on lane 1 that the bench knows has issued while no event
+    // was in flight. On an uncorrectable word it writes nothing, so the error stays.
     function void pseudo_touch(int level, int node, int issue_edge);
       if (level > 2) return;
-      if (sram_read(level, node, issue_edge + 2)) return;
+      if (sram_read(level, node, 1, issue_edge + 2)) return;
       sram_write(level, node, issue_edge + ((level == 1) ? 5 : 6));
     endfunction
 
@@ -495,7 +527,7 @@ package bpe_tb_pkg;
         for (int lane = 0; lane < 2; lane++) begin
           if (lane_on[lane]) begin
             node = node_of(qid[lane], level);
-            update_node(level, node, delta[lane], ops[lane][0], ops[lane][1], issue_edge,
+            update_node(level, node, lane, delta[lane], ops[lane][0], ops[lane][1], issue_edge,
                         active, value, changed);
             result[level][lane].valid      = 1'b1;
             result[level][lane].node       = node[10:0];
diff --git a/tests/test_model.py b/tests/test_model.py
index bbe06dc..baa38cf 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -644,6 +644,106 @@ def test_readback_folded_into_failing_update():
     assert state.readback_result == ((500 ^ 1) + 10, 0xFF)
 
 
+# ------------------------------------------------------------------------------
+# Error logs
+# ------------------------------------------------------------------------------
+
+CORRECTED     = 1 << bpe.DATA_POSITIONS[9]
+UNCORRECTABLE = data_mask(2, 30)
+MASKS         = {"corrected": CORRECTED, "uncorrectable": UNCORRECTABLE}
+
+# Lane 0 and lane 1 of a pair that never meet, so both read their own word at levels 1 and 2
+LANE_QIDS = (0x0000, 0x1048)
+
+
+def log_entry(node, mask):
+    syndrome = bpe.ecc_syndrome(mask)
+    return (1 << 31) | (not bpe.ecc_correctable(syndrome)) << 30 | node << 8 | syndrome
+
+
+def damage_and_read(engine, level, qid, mask):
+    """Store a damaged word through one enqueue and read it with a second."""
+    engine.state.arm_injection(level, mask)
+    engine.run(enq=[(engine.intake.cycle, enqueue(qid, 500, flag=True))])
+    engine.run(enq=[(engine.intake.cycle, enqueue(qid, 1))])
+
+
+def two_lane_cycle(state, level, lane0_mask, lane1_mask):
+    """One pair whose two reads at a level find the given damage in one cycle."""
+    nodes = [node_id(qid, level) for qid in LANE_QIDS]
+    state.flips[level][nodes[0]] = lane0_mask
+    state.flips[level][nodes[1]] = lane1_mask
+    group = bpe.Group(*(bpe.Lane.from_events(enqueue(qid, 10)) for qid in LANE_QIDS))
+    assert group.join_level == 0
+    state.apply(group)
+    return nodes
+
+
+def check_held_log(state_class):
+    """An uncorrectable error stays logged, and the other level keeps its own log."""
+    engine = Engine()
+    engine.state = state_class()
+    state = engine.state
+    first = 0x0100
+    damage_and_read(engine, 1, first, UNCORRECTABLE)
+    held = log_entry(node_id(first, 1), UNCORRECTABLE)
+    assert state.last_error[1] == held
+
+    damage_and_read(engine, 1, 0x2345, CORRECTED)
+    damage_and_read(engine, 1, 0x3F00, data_mask(7, 8))
+    assert state.last_error[1] == held
+    assert (state.corrected[1], state.uncorrectable[1]) == (1, 2)
+
+    damage_and_read(engine, 2, 0x2345, CORRECTED)
+    assert state.last_error[2] == log_entry(node_id(0x2345, 2), CORRECTED)
+
+    two_lane_cycle(state, 1, CORRECTED, UNCORRECTABLE)
+    assert state.last_error[1] == held
+    assert (state.corrected[1], state.uncorrectable[1]) == (2, 3)
+
+
+def check_log_priority(state_class, level, lane0, lane1):
+    state = state_class()
+    nodes = two_lane_cycle(state, level, MASKS[lane0], MASKS[lane1])
+    winner = 0 if lane0 == "uncorrectable" and lane1 == "corrected" else 1
+    kinds = (lane0, lane1)
+    assert state.last_error[level] == log_entry(nodes[winner], MASKS[kinds[winner]])
+    assert state.corrected[level] == kinds.count("corrected")
+    assert state.uncorrectable[level] == kinds.count("uncorrectable")
+    assert state.last_error[3 - level] == 0
+
+
+LOG_CASES = list(itertools.product(MASKS, MASKS))
+
+
+def test_uncorrectable_error_stays_logged():
+    check_held_log(bpe.NodeState)
+
+
+@pytest.mark.parametrize("lane0, lane1", LOG_CASES)
+@pytest.mark.parametrize("level", [1, 2])
+def test_log_priority_in_one_cycle(level, lane0, lane1):
+    check_log_priority(bpe.NodeState, level, lane0, lane1)
+
+
+@pytest.mark.parametrize("kind", [bpe.SCRUB, bpe.READBACK])
+@pytest.mark.parametrize("level", [1, 2])
+@pytest.mark.parametrize("event_mask, pseudo_mask", [(UNCORRECTABLE, CORRECTED), (CORRECTED, UNCORRECTABLE)])
+def test_log_priority_beside_pseudo_update(kind, level, event_mask, pseudo_mask):
+    state = bpe.NodeState()
+    event_node, pseudo_node = (node_id(qid, level) for qid in LANE_QIDS)
+    state.flips[level][event_node] = event_mask
+    state.flips[level][pseudo_node] = pseudo_mask
+    group = bpe.Group(bpe.Lane.from_events(enqueue(LANE_QIDS[0], 10)),
+                      bpe.Lane.pseudo_update(kind, level, pseudo_node))
+    assert group.join_level == 0
+    state.apply(group)
+
+    broken_node = pseudo_node if pseudo_mask == UNCORRECTABLE else event_node
+    assert state.last_error[level] == log_entry(broken_node, UNCORRECTABLE)
+    assert (state.corrected[level], state.uncorrectable[level]) == (1, 1)
+
+
 # ------------------------------------------------------------------------------
 # Wrong models
 # ------------------------------------------------------------------------------
@@ -669,6 +769,27 @@ class HeadsOnly(Intake):
         return heads[1] if len(heads) == 2 else None
 
 
+class LastErrorLogged(bpe.NodeState):
+    """Release 1.0 log: the last read's error, of either kind."""
+
+    def _log(self, level):
+        errors = self.cycle_errors[level]
+        self.cycle_errors[level] = []
+        if errors:
+            self.last_error[level] = errors[-1][2]
+
+
+class LoggedPerRead(bpe.NodeState):
+    """Held log applied read by read, so lane 0's uncorrectable error blocks lane 1's."""
+
+    def _log(self, level):
+        errors = self.cycle_errors[level]
+        self.cycle_errors[level] = []
+        for _, _, entry in errors:
+            if self.last_error[level] >> 30 != 0b11:
+                self.last_error[level] = entry
+
+
 def check_all_splits(intake_class):
     for case in SPLIT_CASES:
         check_bank_split(intake_class, *case, deq_first=False)
@@ -684,3 +805,22 @@ def test_wrong_model_fails(variant, check):
     check(Intake)
     with pytest.raises(AssertionError):
         check(variant)
+
+
+def check_uncorrectable_on_lane0(state_class):
+    check_log_priority(state_class, 2, "uncorrectable", "corrected")
+
+
+def check_two_uncorrectable(state_class):
+    check_log_priority(state_class, 1, "uncorrectable", "uncorrectable")
+
+
+@pytest.mark.parametrize("variant, check", [
+    (LastErrorLogged, check_held_log),
+    (LastErrorLogged, check_uncorrectable_on_lane0),
+    (LoggedPerRead,   check_two_uncorrectable),
+])
+def test_wrong_log_model_fails(variant, check):
+    check(bpe.NodeState)
+    with pytest.raises(AssertionError):
+        check(variant)
