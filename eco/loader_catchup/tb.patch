--- a/tb/eps_tb.sv
+++ b/tb/eps_tb.sv
@@ -141,6 +141,10 @@
     bit broken;
     bit timed;
     longint valid_from;
+    bit guarded;
+    bit behind_drop;
+    bit behind_break;
+    bit restart;
   } edge_t;
 
   edge_t edges[$];
@@ -158,6 +162,24 @@
   longint last_start;
   int catch_up;
 
+  // Drops in stream order
+  // With drop_order set, the edges ahead of a dropped descriptor keep every sample, and the
+  // edges behind it are unspecified until the second shape change that keeps both input rules.
+  // Checked lanes are tallied as ahead of a drop (0), after the catch-up (1) or elsewhere (2).
+  // An edge issued after a broken rule and checked in full also counts as after the catch-up.
+  bit drop_order = 1'b0;
+  bit drop_seen;
+  bit drop_restart;
+  bit break_seen;
+  longint catch_up_first;
+  int catch_up_first_lanes;
+  int catch_up_first_wrong;
+  string catch_up_first_lane;
+  longint drop_compared[3];
+  longint drop_wrong[3];
+  longint show_from = -1;
+  longint show_to = -1;
+
   // Table as written, and each load's copy of it
   shape_coef_t table_coef[32];
   shape_bp_t table_bp[32];
@@ -188,6 +210,7 @@
   int expect_alt[HISTORY][LANES];
   int expect_load[HISTORY][LANES];
   int expect_check[HISTORY][LANES];
+  int expect_owner[HISTORY][LANES];
 
   // Cycle numbering
   bit armed = 1'b0;
@@ -200,6 +223,7 @@
   int stash_alt[2][LANES];
   int stash_load[2][LANES];
   int stash_check[2][LANES];
+  int stash_group[2][LANES];
   longint stash_cycle[2];
   bit count_valid = 1'b0;
   longint count_now = 0;
@@ -227,6 +251,7 @@
     longint not_before;
     bit exact;
     bit timed;
+    bit late;
   } send_t;
 
   send_t send_queue[$];
@@ -404,6 +429,13 @@
     last_issue_cycle = -1000;
     last_start = -1000;
     catch_up = 0;
+    drop_seen = 1'b0;
+    drop_restart = 1'b0;
+    break_seen = 1'b0;
+    catch_up_first = -1;
+    catch_up_first_lanes = 0;
+    catch_up_first_wrong = 0;
+    catch_up_first_lane = "";
     first_bus_nonzero = -1;
     first_model_nonzero = -1;
   endfunction
@@ -428,6 +460,10 @@
     e.timed = item.timed;
     e.valid_from = -1;
     e.old_level = 0;
+    e.guarded = 1'b0;
+    e.behind_drop = drop_order && drop_seen;
+    e.behind_break = 1'b0;
+    e.restart = 1'b0;
     e.change = (last_shape < 0) || (item.shape != last_shape);
     if (e.change) begin
       e.load = new_load(item.shape);
@@ -452,12 +488,21 @@
       end
       e.valid_from = cycle + 9;
     end
-    // Dropped for certain: start passed at acceptance, or not after an edge ahead of it
-    if (lead <= 0 || item.start <= last_start) begin
+    // Dropped for certain: start passed at acceptance, or not after an edge ahead of it. A
+    // late one is dropped because the drop ahead of it holds the head.
+    if (lead <= 0 || item.start <= last_start || item.late) begin
       e.dropped = 1'b1;
       error_bits[ERR_LATE] = 1'b1;
       dropped_count++;
-      if (e.broken) begin
+      if (drop_order) begin
+        drop_seen = 1'b1;
+        drop_restart = 1'b1;
+        foreach (edges[i]) begin
+          if (!edges[i].dropped) begin
+            edges[i].guarded = 1'b1;
+          end
+        end
+      end else if (e.broken) begin
         catch_up = 2;
       end
     end else if (lead < LEAD_MIN) begin
@@ -468,6 +513,10 @@
                $realtime, cycle, e.start, e.offset, e.fraction, e.raw_step, e.shape, e.level,
                e.change ? " change" : "", e.dropped ? " dropped" : "");
     end
+    if (!e.dropped && drop_restart) begin
+      e.restart = 1'b1;
+      drop_restart = 1'b0;
+    end
     edges.push_back(e);
     if (!e.dropped) begin
       pending.push_back(edges.size() - 1);
@@ -504,7 +553,10 @@
         last_change_issue = cycle;
         widen_load(edges[index].load);
       end
-      // After a broken rule, samples are unspecified until the second good shape change
+      // After a broken rule or a drop, samples are unspecified until the second good shape change
+      if (edges[index].restart) begin
+        catch_up = 2;
+      end
       if (edges[index].broken) begin
         catch_up = 2;
       end else if (edges[index].timed) begin
@@ -515,6 +567,10 @@
       if (catch_up > 0) begin
         edges[index].mode = MODE_LEVEL_ONLY;
       end
+      if (edges[index].broken) begin
+        break_seen = drop_order;
+      end
+      edges[index].behind_break = break_seen;
       issued_count++;
       last_issue_cycle = cycle;
       if (trace) begin
@@ -535,6 +591,7 @@
       expect_value[slot][k] = 0;
       expect_alt[slot][k] = 0;
       expect_load[slot][k] = -1;
+      expect_owner[slot][k] = owner;
       if (owner >= 0) begin
         phase = edges[owner].phase + (longint'(16) * (cycle - edges[owner].start) + k) * edges[owner].step;
         if (phase < 0) begin
@@ -615,6 +672,55 @@
     return matched;
   endfunction
 
+  function automatic int drop_group(int owner);
+    if (owner < 0) begin
+      return 2;
+    end
+    if (edges[owner].behind_drop) begin
+      return (edges[owner].mode == MODE_FULL) ? 1 : 2;
+    end
+    if (edges[owner].guarded) begin
+      return 0;
+    end
+    return (edges[owner].behind_break && edges[owner].mode == MODE_FULL) ? 1 : 2;
+  endfunction
+
+  // Tally of one cycle under the drop rule, and its lanes in the shown window: '=' checked and
+  // equal to the model, 'x' checked and wrong, '.' and '~' unspecified and equal or not
+  function automatic void drop_tally(longint cycle, logic [BUS_WIDTH-1:0] bus, int value[LANES], int alt[LANES],
+                                     int check[LANES], int group[LANES]);
+    int got;
+    bit equal;
+    string map;
+    map = "";
+    for (int k = 0; k < LANES; k++) begin
+      got = lane_sample(bus, k);
+      equal = (got == value[k]) || (check[k] == CHECK_EITHER && got == alt[k]);
+      if (check[k] == CHECK_NONE) begin
+        map = {map, equal ? "." : "~"};
+      end else begin
+        drop_compared[group[k]]++;
+        if (!equal) begin
+          drop_wrong[group[k]]++;
+        end
+        if (group[k] == 1 && (catch_up_first < 0 || catch_up_first == cycle)) begin
+          if (catch_up_first_lanes == 0) begin
+            catch_up_first_lane = $sformatf("lane %0d reads %0d, model %0d", k, got, value[k]);
+          end
+          catch_up_first = cycle;
+          catch_up_first_lanes++;
+          if (!equal) begin
+            catch_up_first_wrong++;
+          end
+        end
+        map = {map, equal ? "=" : "x"};
+      end
+    end
+    if (cycle >= show_from && cycle <= show_to) begin
+      $display("cycle %0d lanes 0-15 %s", cycle, map);
+    end
+  endfunction
+
   // DAC bus check of one bus cycle
   function automatic void check_bus(int kind, int old_index, longint bus_cycle, logic [BUS_WIDTH-1:0] bus);
     longint cycle;
@@ -641,6 +747,10 @@
     if (kind == KIND_OLD) begin
       void'(compare_lanes(stash_cycle[old_index], bus, stash_value[old_index], stash_alt[old_index],
                           stash_load[old_index], stash_check[old_index]));
+      if (drop_order) begin
+        drop_tally(stash_cycle[old_index], bus, stash_value[old_index], stash_alt[old_index],
+                   stash_check[old_index], stash_group[old_index]);
+      end
       return;
     end
     if (bus != '0 && first_bus_nonzero < 0) begin
@@ -667,6 +777,13 @@
       end
       matched = compare_lanes(cycle, bus, expect_value[slot], expect_alt[slot], expect_load[slot],
                               expect_check[slot]);
+      if (drop_order) begin
+        int group[LANES];
+        for (int k = 0; k < LANES; k++) begin
+          group[k] = drop_group(expect_owner[slot][k]);
+        end
+        drop_tally(cycle, bus, expect_value[slot], expect_alt[slot], expect_check[slot], group);
+      end
     end
     if (matched != LANES) begin
       mismatch_cycles++;
@@ -691,10 +808,12 @@
       stash_cycle[i] = cycle;
       slot = int'(cycle % HISTORY);
       for (int k = 0; k < LANES; k++) begin
+        stash_group[i][k] = 2;
         if (cycle < 0) begin
           stash_value[i][k] = 0;
           stash_check[i][k] = CHECK_EXACT;
         end else if (expect_cycle[slot] == cycle) begin
+          stash_group[i][k] = drop_group(expect_owner[slot][k]);
           stash_value[i][k] = expect_value[slot][k];
           stash_alt[i][k] = expect_alt[slot][k];
           stash_load[i][k] = expect_load[slot][k];
@@ -1246,7 +1365,8 @@
     endtask
 
     function automatic void queue_edge(longint start, int offset, int fraction, longint step, int shape,
-                                       int level, longint not_before, bit exact = 1'b0, bit timed = 1'b0);
+                                       int level, longint not_before, bit exact = 1'b0, bit timed = 1'b0,
+                                       bit late = 1'b0);
       send_t item;
       item.start = start;
       item.offset = offset;
@@ -1257,6 +1377,7 @@
       item.not_before = not_before;
       item.exact = exact;
       item.timed = timed;
+      item.late = late;
       send_queue.push_back(item);
     endfunction
 
@@ -1462,6 +1583,21 @@
       "scan_guard": bench.test_scan_guard();
       "vectors": bench.test_vectors();
       "random": bench.test_random();
+      "drop_d1": bench.test_drop_d1();
+      "drop_d2": bench.test_drop_d2();
+      "drop_d3": bench.test_drop_d3();
+      "drop_d4": bench.test_drop_d4();
+      "drop_two": bench.test_drop_two();
+      "drop_three": bench.test_drop_three();
+      "drop_same_shape": bench.test_drop_same_shape();
+      "drop_passed": bench.test_drop_passed();
+      "drop_reset": bench.test_drop_reset();
+      "drop_clear": bench.test_drop_clear();
+      "drop_queue_full": bench.test_drop_queue_full();
+      "drop_catch_up": bench.test_drop_catch_up();
+      "catch_up_spacing": bench.test_catch_up_spacing();
+      "catch_up_three_drops": bench.test_catch_up_three_drops();
+      "far_start": bench.test_far_start();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
--- a/tb/eps_tb_tests.svh
+++ b/tb/eps_tb_tests.svh
@@ -867,7 +867,7 @@
     end
 
     // Late result of a read held up by the loader
-    // Sixteen dropped shape changes hold the tables for 128 cycles. The slot order goes round
+    // Sixteen shape changes hold the tables for 128 cycles. The slot order goes round
     // before the 4-byte read finishes, and the 5-byte read that now owns its slot is given up, so
     // it must leave zero and not the held word.
     write_random_shape(1, -1);
@@ -876,9 +876,7 @@
     ring_write(coef_address(7, 0), held_word);
     wait_tables();
     stall = now() + 40;
-    for (int i = 0; i < 16; i++) begin
-      queue_edge(stall + i - 3, 0, 0, longint'(1) << 28, (i % 2) ? 2 : 1, 0, stall + i);
-    end
+    hold_tables_from(stall, 16);
     wait_until(stall - 15);
     @(negedge ring_clk);
     void'(ring_frame(0, 1'b0, coef_address(7, 0), '0, 1, 0, 4));
@@ -897,7 +895,7 @@
   endtask
 
   // Ring access behind a long table hold
-  // Forty dropped shape changes hold the tables for about 320 cycles, so the
+  // Forty shape changes hold the tables for about 320 cycles, so the
   // read behind them is answered BUSY. The write queued behind that read must
   // take effect when it is answered OK, and a read answered OK must carry
   // the word that is stored. The specification's input rules are broken
@@ -918,9 +916,7 @@
     ring_write(coef_address(7, 0), held_word);
     wait_tables();
     stall = now() + 40;
-    for (int i = 0; i < 40; i++) begin
-      queue_edge(stall + i - 3, 0, 0, longint'(1) << 28, (i % 2) ? 2 : 1, 0, stall + i);
-    end
+    hold_tables_from(stall, 40);
     wait_until(stall - 15);
     @(negedge ring_clk);
     held = ring_frame(0, 1'b0, coef_address(7, 0), '0, 1);
@@ -968,18 +964,23 @@
     return table_coef[(address - REG_COEF_BASE) / 8][64*((address - REG_COEF_BASE) % 8) +: 64];
   endfunction
 
-  // Dropped shape changes, which keep the loader and so the tables busy for 8 cycles each
-  task automatic hold_tables(int count);
-    longint first;
+  // Shape changes that keep the loader and so the tables busy for 8 cycles each, from two cycles
+  // after the first is accepted
+  // They issue 8 cycles apart, as fast as the loads follow each other, which breaks the spacing
+  // rule. None may be dropped, because a dropped change gets no load.
+  task automatic hold_tables_from(longint first, int count);
     int shape;
-    first = now() + 2;
     shape = (last_shape == 1) ? 2 : 1;
     for (int i = 0; i < count; i++) begin
-      queue_edge(first + i - 3, 0, 0, longint'(1) << 28, shape, 0, first + i);
+      queue_edge(first + 8 * i + 9, 0, 0, longint'(1) << 28, shape, 0, first + i);
       shape = 3 - shape;
     end
   endtask
 
+  task automatic hold_tables(int count);
+    hold_tables_from(now() + 2, count);
+  endtask
+
   // rst_n low at exactly one rising clk edge; called at a falling clk edge
   task automatic reset_pulse();
     rst_request = 1'b0;
@@ -2143,3 +2144,531 @@
     wait_settled();
     expect_registers();
   endtask
+
+  // ------------------------------------------------------------------
+  // Dropped descriptors ahead of and behind issued edges
+
+  // Shapes far enough apart that a sample read from the wrong bank shows
+  task automatic drop_start();
+    int shapes[$];
+    shapes = '{1, 2, 3, 4, 5};
+    start_run(shapes, '{-1, 0, 2, 0, 2});
+    drop_order = 1'b1;
+    drop_compared = '{0, 0, 0};
+    drop_wrong = '{0, 0, 0};
+    show_from = -1;
+    show_to = -1;
+  endtask
+
+  // Every trial starts from a sample reset, so its cycles read as in the review cases
+  task automatic drop_trial();
+    wait_settled();
+    @(negedge ring_clk);
+    sample_reset(3);
+  endtask
+
+  task automatic drop_finish(string name, bit catch_up_expected);
+    $display("%s: %0d wrong samples (%0d of %0d ahead of a drop, %0d of %0d after the catch-up, %0d elsewhere)",
+             name, drop_wrong[0] + drop_wrong[1] + drop_wrong[2], drop_wrong[0], drop_compared[0],
+             drop_wrong[1], drop_compared[1], drop_wrong[2]);
+    if (drop_compared[0] == 0) begin
+      fail($sformatf("%s compared no sample of an edge ahead of a drop", name));
+    end
+    if (catch_up_expected && drop_compared[1] == 0) begin
+      fail($sformatf("%s compared no sample after the catch-up", name));
+    end
+    drop_order = 1'b0;
+    show_from = -1;
+    show_to = -1;
+  endtask
+
+  localparam int DROP_LONG = 4000;
+
+  // A long edge A of shape 1 in cycle 100, accepted in cycle 60 (first change after reset)
+  task automatic drop_edge_a();
+    queue_edge(100, 3, 0, step_for(DROP_LONG), 1, 7000, 60, 1'b1);
+  endtask
+
+  // Two good shape changes from cycle 200, accepted in the given cycle and the next
+  task automatic drop_changes_after(int accepted, int first_shape, int second_shape);
+    queue_edge(200, 6, 0, step_for(800), first_shape, -3000, accepted, 1'b1);
+    queue_edge(212, 9, 0, step_for(800), second_shape, 5000, accepted + 1, 1'b1);
+  endtask
+
+  // D1: A issues in cycle 100 and the change X behind it, due in 90, drops in the same cycle.
+  // X's load has not started (A is a change, so X's load waits for A's issue), is running or
+  // has finished (A follows P in the same shape, so X loads two cycles after its acceptance).
+  // The change behind X must not load into A's bank while A still ramps.
+  task automatic test_drop_d1();
+    int accepted;
+    drop_start();
+    for (int state = 0; state < 3; state++) begin
+      drop_trial();
+      if (state == 0) begin
+        accepted = 81;
+      end else begin
+        accepted = (state == 1) ? 93 : 81;
+        queue_edge(30, 0, 0, step_for(64), 1, 2000, 10, 1'b1);
+      end
+      drop_edge_a();
+      queue_edge(90, 0, 0, step_for(200), 2, -5000, accepted, 1'b1);
+      drop_changes_after(accepted + 1, 3, 4);
+      wait_settled();
+      expect_registers();
+    end
+    drop_finish("drop_d1", 1'b1);
+  endtask
+
+  // D2: X is due in 105 behind A2 (109) and drops in 109. B in 112 loads only after the drop
+  // and may play wrong. C is the second good change behind the drop. It starts 14 cycles after
+  // B, because B's load cannot launch before 110, and a change 12 cycles after B would then
+  // find its last word a cycle late.
+  task automatic test_drop_d2();
+    drop_start();
+    drop_trial();
+    queue_edge(100, 2, 0, step_for(400), 1, 6000, 70, 1'b1);
+    queue_edge(109, 5, 300, step_for(2000), 1, -6000, 80, 1'b1);
+    queue_edge(105, 0, 0, step_for(200), 2, 3000, 82, 1'b1);
+    queue_edge(112, 7, 0, step_for(600), 3, 4000, 83, 1'b1);
+    queue_edge(126, 1, 0, step_for(600), 4, -4000, 84, 1'b1);
+    queue_edge(138, 11, 0, step_for(600), 5, 2000, 85, 1'b1);
+    wait_settled();
+    ring_expect(REG_DROPPED, 64'd1);
+    expect_registers();
+    drop_finish("drop_d2", 1'b1);
+  endtask
+
+  // D3: a change X accepted after its start drops behind A, and Z of X's shape plays from X's
+  // bank. Then a change X at A's start with a change C of A's shape two cycles later, which is
+  // classed against X: LEAD at its acceptance and SPACING at its issue.
+  task automatic test_drop_d3();
+    drop_start();
+    drop_trial();
+    queue_edge(100, 4, 0, step_for(600), 1, 6000, 70, 1'b1);
+    queue_edge(95, 0, 0, step_for(200), 2, -6000, 102, 1'b1);
+    queue_edge(120, 8, 0, step_for(600), 2, 3000, 103, 1'b1);
+    queue_edge(140, 2, 0, step_for(600), 3, -2000, 104, 1'b1);
+    queue_edge(152, 13, 0, step_for(600), 4, 7000, 105, 1'b1);
+    wait_settled();
+    ring_expect(REG_ERRORS, (64'h1 << ERR_LATE) | (64'h1 << ERR_LEAD));
+    expect_registers();
+
+    drop_trial();
+    queue_edge(100, 4, 0, step_for(600), 1, 6000, 70, 1'b1);
+    queue_edge(100, 0, 0, step_for(200), 2, -6000, 90, 1'b1);
+    queue_edge(102, 6, 0, step_for(600), 1, 3000, 93, 1'b1);
+    queue_edge(130, 10, 0, step_for(600), 3, -5000, 94, 1'b1);
+    queue_edge(142, 3, 0, step_for(600), 4, 4000, 95, 1'b1);
+    wait_settled();
+    ring_expect(REG_ERRORS, (64'h1 << ERR_LATE) | (64'h1 << ERR_LEAD) | (64'h1 << ERR_SPACING));
+    expect_registers();
+    drop_finish("drop_d3", 1'b1);
+  endtask
+
+  // D4: X at A's start drops in 100 and holds the head, so B in 101 drops too. A is the
+  // shortest edge (16 samples). The second trial makes X and B a change and its follower.
+  task automatic test_drop_d4();
+    drop_start();
+    for (int trial = 0; trial < 2; trial++) begin
+      drop_trial();
+      queue_edge(100, 0, 0, longint'(STEP_MAX), 1, 5000, 70, 1'b1);
+      queue_edge(100, 4, 0, step_for(100), 1 + trial, -5000, 71, 1'b1);
+      queue_edge(101, 2, 0, step_for(100), 1 + trial, -2000, 72, 1'b1, 1'b0, 1'b1);
+      wait_settled();
+      ring_expect(REG_DROPPED, 64'd2);
+      ring_expect(REG_ISSUED, 64'd1);
+      expect_registers();
+    end
+    drop_finish("drop_d4", 1'b0);
+  endtask
+
+  // Two drops in a row behind A: two changes, a change and its follower, a follower of A and a
+  // change, and a change due before A then a change whose start passes at the head
+  task automatic test_drop_two();
+    int shapes[4][2];
+    shapes = '{'{2, 3}, '{2, 2}, '{1, 2}, '{2, 3}};
+    drop_start();
+    for (int trial = 0; trial < 4; trial++) begin
+      drop_trial();
+      drop_edge_a();
+      queue_edge(95, 0, 0, step_for(200), shapes[trial][0], -5000, 81, 1'b1);
+      if (trial < 3) begin
+        queue_edge(96, 1, 0, step_for(200), shapes[trial][1], 5000, 82, 1'b1);
+        drop_changes_after(83, 4, 5);
+      end else begin
+        queue_edge(130, 1, 0, step_for(200), shapes[trial][1], 5000, 131, 1'b1);
+        drop_changes_after(132, 4, 5);
+      end
+      wait_settled();
+      expect_registers();
+    end
+    drop_finish("drop_two", 1'b1);
+  endtask
+
+  // Three drops in a row behind A. In the last trial B and C follow at the spacing limit, which
+  // C meets only if no load is spent on the three dropped changes.
+  task automatic test_drop_three();
+    int shapes[4][3];
+    shapes = '{'{2, 3, 4}, '{2, 3, 3}, '{2, 2, 3}, '{2, 3, 4}};
+    drop_start();
+    for (int trial = 0; trial < 4; trial++) begin
+      drop_trial();
+      drop_edge_a();
+      for (int i = 0; i < 3; i++) begin
+        queue_edge(95 + i, i, 0, step_for(200), shapes[trial][i], -5000 + 3000 * i, 81 + i, 1'b1);
+      end
+      if (trial < 3) begin
+        drop_changes_after(84, 5, 1);
+      end else begin
+        queue_edge(112, 6, 0, step_for(800), 5, -3000, 84, 1'b1);
+        queue_edge(124, 9, 0, step_for(800), 1, 5000, 85, 1'b1);
+        queue_edge(136, 4, 0, step_for(800), 2, -1000, 86, 1'b1);
+      end
+      wait_settled();
+      expect_registers();
+    end
+    drop_finish("drop_three", 1'b1);
+  endtask
+
+  // Dropped edges of A's shape: one, two in a row, one whose start passes at the head, and one
+  // that drops while the load of A, accepted exactly 12 cycles ahead, is still writing
+  task automatic test_drop_same_shape();
+    drop_start();
+    for (int trial = 0; trial < 4; trial++) begin
+      drop_trial();
+      case (trial)
+        0, 1: begin
+          drop_edge_a();
+          queue_edge(95, 0, 0, step_for(200), 1, -5000, 81, 1'b1);
+          if (trial == 1) begin
+            queue_edge(96, 5, 0, step_for(200), 1, 5000, 82, 1'b1);
+          end
+          drop_changes_after(83, 2, 3);
+        end
+        2: begin
+          drop_edge_a();
+          queue_edge(150, 0, 0, step_for(200), 1, -5000, 152, 1'b1);
+          drop_changes_after(153, 2, 3);
+        end
+        default: begin
+          queue_edge(100, 3, 0, step_for(DROP_LONG), 1, 7000, 100 - CHANGE_LEAD_MIN, 1'b1);
+          queue_edge(99, 0, 0, step_for(200), 1, -5000, 89, 1'b1);
+          drop_changes_after(90, 2, 3);
+        end
+      endcase
+      wait_settled();
+      expect_registers();
+    end
+    drop_finish("drop_same_shape", 1'b1);
+  endtask
+
+  // A change X due after A whose start has passed when it reaches the head, accepted five
+  // cycles late, so its load runs when it drops
+  task automatic test_drop_passed();
+    drop_start();
+    drop_trial();
+    drop_edge_a();
+    queue_edge(120, 0, 0, step_for(200), 2, -5000, 125, 1'b1);
+    queue_edge(250, 6, 0, step_for(800), 3, -3000, 126, 1'b1);
+    queue_edge(262, 9, 0, step_for(800), 4, 5000, 127, 1'b1);
+    wait_settled();
+    expect_registers();
+    drop_finish("drop_passed", 1'b1);
+  endtask
+
+  // A sample reset around a drop, one and three cycles long. P of shape 1 plays from cycle 40
+  // and is still ramping when the reset's first low edge ends the drop's cycle, so the two
+  // cycles that the bus still shows after it are P's. In the first set A follows P in 100 and
+  // X, due in 95, drops behind A in 100 (reset edges ending cycles 98 to 103). In the second X
+  // is accepted in 94 after its start and drops when it reaches the head, which the descriptor
+  // path places in cycles 95 to 102, all of which the reset edges cover. The stream after the
+  // reset must play exactly.
+  task automatic test_drop_reset();
+    int edge_cycle;
+    drop_start();
+    for (int trial = 0; trial < 28; trial++) begin
+      drop_trial();
+      queue_edge(40, 3, 0, step_for(DROP_LONG), 1, 7000, 10, 1'b1);
+      if (trial < 12) begin
+        queue_edge(100, 5, 0, step_for(DROP_LONG), 1, -7000, 60, 1'b1);
+        queue_edge(95, 0, 0, step_for(200), 2, -5000, 81, 1'b1);
+        queue_edge(200, 6, 0, step_for(800), 3, -3000, 83, 1'b1);
+        edge_cycle = 98 + trial % 6;
+      end else begin
+        queue_edge(90, 0, 0, step_for(200), 2, -5000, 94, 1'b1);
+        queue_edge(200, 6, 0, step_for(800), 3, -3000, 95, 1'b1);
+        edge_cycle = 95 + (trial - 12) % 8;
+      end
+      wait_until(edge_cycle - 1);
+      sample_reset(((trial < 12) ? trial / 6 : (trial - 12) / 8) ? 3 : 1);
+      queue_edge(CHANGE_LEAD_MIN, 3, 0, step_for(300), 2, 4000, 0, 1'b1);
+      queue_edge(40, 5, 0, step_for(300), 2, -3000, 1, 1'b1);
+      queue_edge(52, 7, 0, step_for(300), 3, 5000, 2, 1'b1);
+      queue_edge(64, 1, 0, step_for(300), 1, -6000, 3, 1'b1);
+      wait_settled();
+      expect_registers();
+    end
+    drop_finish("drop_reset", 1'b0);
+  endtask
+
+  // Clearing write to ERRORS against X's drop. The write starts in cycle 40 and its clearing
+  // cycle is estimated from the clock periods; the drop moves over 25 cycles around it. A
+  // descriptor with a step above 2^28 is accepted in the drop's cycle, so LATE and STEP occur
+  // in the same cycle and must both stay set or both be cleared.
+  localparam int DROP_CLEAR_SPAN = 12;
+
+  task automatic test_drop_clear();
+    int estimate;
+    int start;
+    int id;
+    int kept;
+    int cleared;
+    logic [63:0] data;
+    logic [7:0] status;
+    drop_start();
+    estimate = 40 + int'(14.6 * ring_period_ns / period_ns);
+    kept = 0;
+    cleared = 0;
+    for (int shift = -DROP_CLEAR_SPAN; shift <= DROP_CLEAR_SPAN; shift++) begin
+      start = estimate + shift;
+      drop_trial();
+      queue_edge(start, 3, 0, step_for(DROP_LONG), 1, 7000, 20, 1'b1);
+      queue_edge(start - 5, 0, 0, step_for(200), 2, -5000, 21, 1'b1);
+      queue_edge(start + 100, 6, 0, step_for(800), 3, -3000, 22, 1'b1);
+      queue_edge(start + 106, 2, 0, (longint'(1) << 28) + 5, 3, 2000, start, 1'b1);
+      queue_edge(start + 118, 9, 0, step_for(800), 4, 5000, start + 1, 1'b1);
+      queue_edge(start + 130, 12, 0, step_for(800), 5, -1000, start + 2, 1'b1);
+      wait_until(40);
+      id = ring_frame(0, 1'b1, REG_ERRORS, 64'hf);
+      ring_wait(id);
+      if (frames[id].status !== RING_OK) begin
+        fail($sformatf("clearing write with the drop in cycle %0d: status %h", start, frames[id].status));
+      end
+      wait_settled();
+      ring_read(REG_ERRORS, data, status);
+      if (trace) begin
+        $display("drop_clear: drop in cycle %0d leaves ERRORS %h", start, data[3:0]);
+      end
+      if (status !== RING_OK || data[ERR_LATE] !== data[ERR_STEP] || data[ERR_LEAD] || data[ERR_SPACING]) begin
+        fail($sformatf("ERRORS %h (status %h) after a clearing write around the drop in cycle %0d", data, status, start));
+      end
+      if (data[ERR_LATE]) begin
+        kept++;
+      end else begin
+        cleared++;
+      end
+      error_bits = data[3:0];
+      expect_registers();
+    end
+    $display("drop_clear: LATE kept in %0d trials and cleared in %0d", kept, cleared);
+    if (kept == 0 || cleared == 0) begin
+      fail("drop_clear: the drops did not straddle the clearing write");
+    end
+    drop_finish("drop_clear", 1'b1);
+  endtask
+
+  // X drops in A's start cycle while the shape-change queue is full: X and fifteen changes
+  // behind it wait, and a sixteenth is held off by desc_ready
+  task automatic test_drop_queue_full();
+    longint start;
+    drop_start();
+    drop_trial();
+    start = 300;
+    queue_edge(start, 3, 0, step_for(2400), 1, 7000, 10, 1'b1);
+    queue_edge(start - 5, 0, 0, step_for(200), 2, -5000, 11, 1'b1);
+    for (int i = 0; i < 16; i++) begin
+      queue_edge(start + 100 + SPACING_MIN * i, i % 16, 0, step_for(300), 3 + i % 3, (i % 2) ? 4000 : -4000,
+                 12 + i, 1'b0);
+    end
+    wait_until(start - 20);
+    if (accepted_total == 0 || !(desc_valid === 1'b1 && desc_ready === 1'b0)) begin
+      fail("drop_queue_full: the shape-change queue is not full before the drop");
+    end
+    wait_settled();
+    expect_registers();
+    drop_finish("drop_queue_full", 1'b1);
+  endtask
+
+  // Catch-up after a drop, shown cycle by cycle. In the first trial B and C are the first and
+  // second good changes behind the drop. In the second a change 5 cycles after B breaks the
+  // spacing rule, so the count starts again and D is the second good change after it.
+  task automatic test_drop_catch_up();
+    drop_start();
+    for (int trial = 0; trial < 2; trial++) begin
+      drop_trial();
+      drop_edge_a();
+      queue_edge(96, 0, 0, step_for(200), 2, -5000, 81, 1'b1);
+      queue_edge(130, 6, 0, step_for(400), 3, -3000, 82, 1'b1);
+      if (trial == 1) begin
+        queue_edge(135, 4, 0, step_for(400), 2, 1000, 83, 1'b1);
+      end
+      queue_edge(147, 9, 512, step_for(400), 4, 5000, 84, 1'b1);
+      queue_edge(159, 2, 0, step_for(400), 5, -7000, 85, 1'b1);
+      queue_edge(171, 14, 0, step_for(400), 1, 6000, 86, 1'b1);
+      if (trial == 0) begin
+        $display("drop_catch_up: A 100, X dropped in 100, B 130, C 147, D 159, E 171");
+      end else begin
+        $display("drop_catch_up: A 100, X dropped in 100, B 130, B2 135 (spacing), C 147, D 159, E 171");
+      end
+      show_from = 126;
+      show_to = 175;
+      wait_settled();
+      expect_registers();
+    end
+    drop_finish("drop_catch_up", 1'b1);
+  endtask
+
+  // ------------------------------------------------------------------
+  // Catch-up of the loader after a broken input rule
+
+  // Six shapes, each with its own a0, so that even lane 0 shows a read from the wrong bank or from
+  // one not yet valid
+  task automatic catch_up_start();
+    int shapes[$];
+    shape_coef_t coef;
+    shape_bp_t bp;
+    shapes = '{30, 5, 26, 19, 3, 20};
+    reset_both();
+    bp = uniform_breakpoints();
+    foreach (shapes[i]) begin
+      for (int g = 0; g < 8; g++) begin
+        coef[64*g +: 64] = coef_word(-1500 * (i % 3), 1000 * (i % 2), 16384 - 2048 * i, 1200 + 700 * i + 50 * g);
+      end
+      write_shape(shapes[i], coef, bp);
+    end
+    wait_tables();
+    drop_order = 1'b1;
+    drop_compared = '{0, 0, 0};
+    drop_wrong = '{0, 0, 0};
+  endtask
+
+  // The catch-up change must be checked in every lane from its first cycle on
+  task automatic catch_up_finish(string name, longint catch_up_cycle);
+    $display("%s: %0d wrong samples (%0d of %0d from the catch-up in cycle %0d, %0d of %0d ahead of a drop, %0d elsewhere)",
+             name, drop_wrong[0] + drop_wrong[1] + drop_wrong[2], drop_wrong[1], drop_compared[1], catch_up_first,
+             drop_wrong[0], drop_compared[0], drop_wrong[2]);
+    $display("%s: first cycle %0d, %0d of %0d lanes wrong, %s", name, catch_up_first, catch_up_first_wrong,
+             catch_up_first_lanes, catch_up_first_lane);
+    if (catch_up_first != catch_up_cycle || catch_up_first_lanes != LANES) begin
+      fail($sformatf("%s checks %0d lanes of cycle %0d first, not all lanes of cycle %0d", name,
+                     catch_up_first_lanes, catch_up_first, catch_up_cycle));
+    end
+    drop_order = 1'b0;
+    show_from = -1;
+    show_to = -1;
+  endtask
+
+  // Three changes break the spacing rule, at 9, 2 and 5 cycles. The change of cycle 55 is the
+  // first to keep both rules and 67 the second, which must play its own shape from its first
+  // cycle. A loader that still runs the load of the change of 43, which issued before its load
+  // could start, finishes the load of 67 a cycle late.
+  task automatic test_catch_up_spacing();
+    longint step;
+    catch_up_start();
+    drop_trial();
+    step = longint'(1) << 24;
+    queue_edge(27, 0, 0, step, 30, 662, 3, 1'b1);
+    queue_edge(36, 0, 0, step, 5, 3292, 22, 1'b1);
+    queue_edge(38, 0, 0, step, 30, -7563, 23, 1'b1);
+    queue_edge(43, 0, 0, step, 26, -5271, 29, 1'b1);
+    queue_edge(55, 0, 0, step, 19, -3205, 42, 1'b1);
+    queue_edge(67, 0, 0, step, 3, 6470, 53, 1'b1);
+    queue_edge(85, 0, 0, step, 20, 4167, 72, 1'b1);
+    $display("catch_up_spacing: changes in 27, 36, 38 and 43 (spacing), 55, 67 (catch-up), 85");
+    show_from = 53;
+    show_to = 70;
+    wait_settled();
+    ring_expect(REG_ERRORS, 64'h1 << ERR_SPACING);
+    expect_registers();
+    catch_up_finish("catch_up_spacing", 67);
+  endtask
+
+  // A in cycle 100, then three changes of A's start cycle, dropped in a row, and changes every
+  // 12 cycles from 112, each accepted 14 cycles ahead. The change of 124 is the second behind
+  // the drops. Its load must not wait for loads of the three dropped changes. A reaches its level
+  // in its first cycle, so that a load behind the drops into A's bank, which drop_three covers,
+  // does not show here.
+  task automatic test_catch_up_three_drops();
+    int shapes[9];
+    int levels[9];
+    longint step;
+    catch_up_start();
+    drop_trial();
+    shapes = '{30, 5, 26, 19, 3, 20, 30, 5, 26};
+    levels = '{5000, -5000, 2000, -2000, -6000, 7000, -4000, 3000, -7000};
+    step = longint'(1) << 24;
+    queue_edge(100, 0, 0, longint'(STEP_MAX), shapes[0], levels[0], 50, 1'b1);
+    for (int i = 1; i <= 3; i++) begin
+      queue_edge(100, 0, 0, step, shapes[i], levels[i], 51 + i, 1'b1);
+    end
+    for (int i = 4; i < 9; i++) begin
+      queue_edge(112 + SPACING_MIN * (i - 4), 0, 0, step, shapes[i], levels[i], 98 + SPACING_MIN * (i - 4), 1'b1);
+    end
+    $display("catch_up_three_drops: A 100, three changes dropped behind it, changes in 112, 124 (catch-up), 136, 148, 160");
+    show_from = 110;
+    show_to = 127;
+    wait_settled();
+    ring_expect(REG_ERRORS, 64'h1 << ERR_LATE);
+    ring_expect(REG_DROPPED, 64'd3);
+    expect_registers();
+    catch_up_finish("catch_up_three_drops", 124);
+  endtask
+
+  // ------------------------------------------------------------------
+  // Start cycles far ahead
+
+  // A1 to A3 fill the edge queue and B waits behind them in the last slot, so B's start moves
+  // through every slot before it reaches the head. B must neither issue in cycle FAR_LOW, where
+  // its low bits alone would put it, nor change the level that A3 holds there. The sample reset
+  // at the end empties the queue. Each trial starts in cycle 0.
+  localparam longint FAR_LOW = 100;
+
+  task automatic far_start_trial(longint ahead, bit late);
+    int errors_before;
+    longint issued_expected;
+    logic [63:0] issued;
+    logic [7:0] status;
+    errors_before = errors;
+    queue_edge(40, 3, 0, step_for(64), 1, 6000, 10, 1'b1);
+    queue_edge(50, 7, 0, step_for(64), 1, -6000, 11, 1'b1);
+    queue_edge(60, 11, 0, step_for(64), 1, 3000, 12, 1'b1);
+    queue_edge(FAR_LOW + ahead, 0, 0, step_for(64), 1, -7000, 13, 1'b1, 1'b0, late);
+    wait_until(FAR_LOW + LATENCY + 24);
+    issued_expected = issued_count;
+
+    ring_read(REG_ISSUED, issued, status);
+    if (status !== RING_OK || issued !== 64'(issued_expected)) begin
+      fail($sformatf("ring read of ISSUED: %h (status %h), expected %0d", issued, status, issued_expected));
+    end
+    ring_expect(REG_DROPPED, {32'h0, 32'(dropped_count)});
+    ring_expect(REG_ERRORS, {60'h0, error_bits});
+    sample_reset(3);
+    if (errors != errors_before) begin
+      $display("far_start: B at %0d + 0x%h fails with %0d errors, ISSUED %0d where %0d edges issued",
+               FAR_LOW, ahead, errors - errors_before, issued, issued_expected);
+    end
+  endtask
+
+  // B ahead by 2^k for each bit k from 12 to 46, then with all these bits set, which is just
+  // under 2^47. The ring reads of a trial end well before cycle 4096. A start 2^47 ahead or more
+  // reads as passed, because compares are modulo 2^48, so that B is dropped as late when it
+  // reaches the head.
+  task automatic test_far_start();
+    int shapes[$];
+    shapes = '{1, 2};
+    start_run(shapes, '{-1, 0});
+    sample_reset(3);
+    for (int bit_index = 12; bit_index < 47; bit_index++) begin
+      far_start_trial(longint'(1) << bit_index, 1'b0);
+    end
+    far_start_trial((longint'(1) << 47) - (longint'(1) << 12), 1'b0);
+    far_start_trial(longint'(1) << 47, 1'b1);
+
+    // Edges and shape changes after the reset that ended B's wait
+    queue_edge(CHANGE_LEAD_MIN, 5, 0, step_for(300), 2, 4000, 0, 1'b1);
+    queue_edge(30, 9, 200, step_for(100), 1, -5000, 1, 1'b1);
+    queue_edge(31, 2, 0, step_for(100), 1, 2000, 2, 1'b1);
+    queue_edge(45, 12, 0, step_for(400), 2, -3000, 3, 1'b1);
+    wait_settled();
+    expect_registers();
+  endtask
