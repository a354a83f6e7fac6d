--- a/tb/eps_tb.sv
+++ b/tb/eps_tb.sv
@@ -708,38 +708,57 @@
 
   // Sample-domain engine: one pass per rising clk edge
 
-  function automatic int held_at(longint cycle);
-    int count;
-    count = 0;
+  // Descriptors held and shape changes waiting for the loader in a cycle, as upper bounds
+  // A dropped descriptor leaves the head by max(a + 8, t + 1), where t is when the one ahead of it
+  // left. A change's load launches at max(a + 2, retire of the change ahead + 1, launch ahead + 8)
+  // and takes 8 cycles, so a long run of dropped changes waits far longer than its own lead.
+  function automatic void ready_counts(longint cycle, output int held, output int changes);
+    longint leave;
+    longint gone;
+    longint launch;
+    longint change_gone;
+    bit change_seen;
+    held = 0;
+    changes = 0;
+    leave = -1000;
+    launch = -1000;
+    change_gone = -1000;
+    change_seen = 1'b0;
     foreach (edges[i]) begin
+      if (edges[i].dropped) begin
+        gone = (edges[i].accepted + 8 > leave + 1) ? edges[i].accepted + 8 : leave + 1;
+      end else begin
+        gone = edges[i].start;
+      end
+      leave = gone;
       if (edges[i].accepted < cycle) begin
         if (edges[i].dropped) begin
-          if (cycle - edges[i].accepted < 8) begin
-            count++;
+          if (cycle < gone) begin
+            held++;
           end
         end else if (!edges[i].issued || cycle - edges[i].start < 4) begin
-          count++;
+          held++;
         end
       end
-    end
-    return count;
-  endfunction
-
-  function automatic int changes_at(longint cycle);
-    int count;
-    count = 0;
-    foreach (edges[i]) begin
-      if (edges[i].change && edges[i].accepted < cycle) begin
-        if (edges[i].dropped) begin
-          if (cycle - edges[i].accepted < 24) begin
-            count++;
+      if (edges[i].change) begin
+        longint earliest;
+        earliest = edges[i].accepted + 2;
+        if (change_seen) begin
+          if (change_gone + 1 > earliest) begin
+            earliest = change_gone + 1;
           end
-        end else if (!edges[i].issued || cycle - edges[i].start < 4) begin
-          count++;
+          if (launch + SEGMENTS > earliest) begin
+            earliest = launch + SEGMENTS;
+          end
+        end
+        launch = earliest;
+        change_gone = gone;
+        change_seen = 1'b1;
+        if (edges[i].accepted < cycle && cycle < ((launch + SEGMENTS > gone) ? launch + SEGMENTS : gone) + 4) begin
+          changes++;
         end
       end
     end
-    return count;
   endfunction
 
   localparam int SCAN_QUIET_CYCLES = 4;
@@ -793,8 +812,12 @@
         fail("desc_ready low in the first cycle after reset");
       end
       if (ending_valid && ready_sampled === 1'b0 && !previous_low) begin
-        if (held_at(ending) < READY_HELD_ROOM && changes_at(ending) < READY_CHANGE_ROOM) begin
-          fail($sformatf("desc_ready low in cycle %0d with %0d descriptors held", ending, held_at(ending)));
+        int held;
+        int changes;
+        ready_counts(ending, held, changes);
+        if (held < READY_HELD_ROOM && changes < READY_CHANGE_ROOM) begin
+          fail($sformatf("desc_ready low in cycle %0d with %0d descriptors held and %0d shape changes waiting",
+                         ending, held, changes));
         end
       end
     end
@@ -898,6 +921,14 @@
   bit ring_armed = 1'b0;
   bit ring_idle_random = 1'b1;
 
+  // Answers a scenario accepts for an access, and what a write must have left behind
+  localparam int ANSWER_OK = 1;
+  localparam int ANSWER_RESET = 2;
+  localparam int ANSWER_BUSY = 4;
+  localparam int WORD_OLD = 0;
+  localparam int WORD_NEW = 1;
+  localparam int WORD_EITHER = 2;
+
   logic [6:0] frame_command_low = 7'h00;
   int drive_id = -1;
   int drive_pos = 0;
@@ -1026,6 +1057,9 @@
     end
   end
 
+  // While a scenario holds it, clk stays low from its next falling edge, then resumes on its own grid
+  bit clk_held = 1'b0;
+
   // Scenarios and the tasks they share, as class methods so that each is built once
   class Bench;
 
@@ -1199,6 +1233,18 @@
       wait_cycles(4);
     endtask
 
+    // Quiet ring and running clocks for the next test of a run
+    task automatic end_of_test();
+      clk_held = 1'b0;
+      scan_en_request = 1'b0;
+      rst_request = 1'b1;
+      ring_rst_request = 1'b1;
+      while (ring_queue.size() > 0 || drive_id >= 0) begin
+        @(negedge ring_clk);
+      end
+      repeat (RING_FORWARD_CYCLES + 2) @(negedge ring_clk);
+    endtask
+
     function automatic void queue_edge(longint start, int offset, int fraction, longint step, int shape,
                                        int level, longint not_before, bit exact = 1'b0, bit timed = 1'b0);
       send_t item;
@@ -1356,15 +1402,73 @@
   // ------------------------------------------------------------------
   // Watchdog and run
 
+  // Every test of a run gets the full time of its own
+  localparam realtime WATCHDOG_NS = 400000.0;
+  realtime watchdog_end = WATCHDOG_NS;
+
   initial begin
-    #(400us);
+    while ($realtime < watchdog_end) begin
+      #(watchdog_end - $realtime);
+    end
     fail("watchdog: run did not finish");
     finish_run();
   end
 
+  // Tests of the ring handshake, run one after another under one name
+  string handshake_tests[$] = '{"ring_timeout", "ring_reset_sample", "ring_slot_race", "ring_reset_phase",
+                                "ring_scan_access", "ring_clock_stop", "ring_stop_cut"};
+
+  // +test takes one name or several separated by commas
+  function automatic void test_list(string text, ref string names[$]);
+    int from;
+    string name;
+    from = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text.getc(i) == ",") begin
+        name = text.substr(from, i - 1);
+        if (name == "ring_handshake") begin
+          foreach (handshake_tests[j]) begin
+            names.push_back(handshake_tests[j]);
+          end
+        end else begin
+          names.push_back(name);
+        end
+        from = i + 1;
+      end
+    end
+  endfunction
+
   Bench bench;
 
+  task automatic run_test(string name);
+    case (name)
+      "workload": bench.test_workload();
+      "transitions": bench.test_transitions();
+      "loader_window": bench.test_loader_window();
+      "reset_sample": bench.test_reset_sample();
+      "reset_ring": bench.test_reset_ring();
+      "errors": bench.test_errors();
+      "ring_access": bench.test_ring_access();
+      "ring_frames": bench.test_ring_frames();
+      "ring_timeout": bench.test_ring_timeout();
+      "ring_reset_sample": bench.test_ring_reset_sample();
+      "ring_slot_race": bench.test_ring_slot_race();
+      "ring_reset_phase": bench.test_ring_reset_phase();
+      "ring_scan_access": bench.test_ring_scan_access();
+      "ring_clock_stop": bench.test_ring_clock_stop();
+      "ring_stop_cut": bench.test_ring_stop_cut();
+      "ring_stop_cut_held": bench.test_ring_stop_cut_held();
+      "table_rewrite": bench.test_table_rewrite();
+      "scan_guard": bench.test_scan_guard();
+      "vectors": bench.test_vectors();
+      "random": bench.test_random();
+      default: fail($sformatf("no test named %s", name));
+    endcase
+  endtask
+
   initial begin
+    string names[$];
+    int errors_before;
     read_options();
     void'($urandom(seed));
 
@@ -1374,7 +1478,10 @@
         clk = 1'b0;
         #0.001;
         forever begin
-          #(period_ns / 2.0) clk = ~clk;
+          #(period_ns / 2.0);
+          if (clk || !clk_held) begin
+            clk = ~clk;
+          end
         end
       end
       begin
@@ -1389,22 +1496,20 @@
     model_reset();
     bench = new;
     #1;
-    case (test_name)
-      "workload": bench.test_workload();
-      "transitions": bench.test_transitions();
-      "loader_window": bench.test_loader_window();
-      "reset_sample": bench.test_reset_sample();
-      "reset_ring": bench.test_reset_ring();
-      "errors": bench.test_errors();
-      "ring_access": bench.test_ring_access();
-      "ring_frames": bench.test_ring_frames();
-      "ring_timeout": bench.test_ring_timeout();
-      "table_rewrite": bench.test_table_rewrite();
-      "scan_guard": bench.test_scan_guard();
-      "vectors": bench.test_vectors();
-      "random": bench.test_random();
-      default: fail($sformatf("no test named %s", test_name));
-    endcase
+    test_list(test_name, names);
+    foreach (names[i]) begin
+      if (names.size() > 1) begin
+        // Each test starts with both resets, once the frames of the one before have left
+        bench.end_of_test();
+        test_name = names[i];
+        watchdog_end = $realtime + WATCHDOG_NS;
+        errors_before = errors;
+      end
+      run_test(names[i]);
+      if (names.size() > 1) begin
+        $display("TEST %s %s", names[i], (errors == errors_before) ? "PASS" : "FAIL");
+      end
+    end
     finish_run();
   end
 
--- a/tb/eps_tb_tests.svh
+++ b/tb/eps_tb_tests.svh
@@ -896,10 +896,9 @@
     ring_expect(coef_address(6, 2), value);
   endtask
 
-  // Ring access behind a table hold longer than the node's time-out
-  // Forty dropped shape changes hold the tables for about 320 cycles, longer
-  // than the node waits for the sample side (15 ring cycles), so the read
-  // behind them is answered BUSY. The write queued behind that read must
+  // Ring access behind a long table hold
+  // Forty dropped shape changes hold the tables for about 320 cycles, so the
+  // read behind them is answered BUSY. The write queued behind that read must
   // take effect when it is answered OK, and a read answered OK must carry
   // the word that is stored. The specification's input rules are broken
   // here, which leaves samples unspecified but not register accesses.
@@ -943,6 +942,885 @@
     end
   endtask
 
+  // ------------------------------------------------------------------
+  // Ring handshake against resets, scan, a stopped clk and slot reuse
+
+  // Words of their own in shapes 7 and 8, so that a result handed to another frame shows
+  task automatic write_handshake_words();
+    int addresses[$];
+    logic [63:0] values[$];
+    write_random_shape(1, -1);
+    write_random_shape(2, 0);
+    for (int shape = 7; shape <= 8; shape++) begin
+      for (int g = 0; g < 8; g++) begin
+        addresses.push_back(int'(coef_address(shape, g)));
+        values.push_back({8'(16 * shape + g), 24'($urandom), 32'($urandom)});
+      end
+    end
+    ring_write_burst(addresses, values);
+    wait_tables();
+  endtask
+
+  function automatic logic [63:0] stored_word(logic [15:0] address);
+    if (address == REG_ID) begin
+      return ID_VALUE;
+    end
+    return table_coef[(address - REG_COEF_BASE) / 8][64*((address - REG_COEF_BASE) % 8) +: 64];
+  endfunction
+
+  // Dropped shape changes, which keep the loader and so the tables busy for 8 cycles each
+  task automatic hold_tables(int count);
+    longint first;
+    int shape;
+    first = now() + 2;
+    shape = (last_shape == 1) ? 2 : 1;
+    for (int i = 0; i < count; i++) begin
+      queue_edge(first + i - 3, 0, 0, longint'(1) << 28, shape, 0, first + i);
+      shape = 3 - shape;
+    end
+  endtask
+
+  // rst_n low at exactly one rising clk edge; called at a falling clk edge
+  task automatic reset_pulse();
+    rst_request = 1'b0;
+    @(negedge clk);
+    rst_request = 1'b1;
+  endtask
+
+  // Falling ring_clk edge after the given edge of a frame's first byte
+  task automatic wait_frame_edge(int id, int offset);
+    @(negedge ring_clk);
+    while (frames[id].start_edge < 0 || ring_edges < frames[id].start_edge + offset) begin
+      @(negedge ring_clk);
+    end
+  endtask
+
+  function automatic int clk_per_ring();
+    return int'($ceil(ring_period_ns / period_ns));
+  endfunction
+
+  // The (cycles + 1)th falling clk edge after a rising ring edge counted from a frame's first byte
+  // A reset asked for there is sampled at the first rising clk edge that a clk stopped there misses.
+  task automatic wait_frame_clk(int id, int offset, int cycles);
+    wait_frame_edge(id, offset - 1);
+    @(posedge ring_clk);
+    repeat (cycles + 1) @(negedge clk);
+  endtask
+
+  function automatic string access_kind(bit write);
+    if (write) begin
+      return "write";
+    end
+    return "read";
+  endfunction
+
+  function automatic logic [15:0] frame_address(int id);
+    return {frames[id].bytes[2], frames[id].bytes[3]};
+  endfunction
+
+  // A read answers OK with the word that its own access read, RESET and BUSY with zeros
+  function automatic void check_read_answer(string what, int id, logic [63:0] own, int allowed);
+    logic [7:0] status;
+    status = frames[id].status;
+    if (frames[id].lost) begin
+      fail($sformatf("%s: read of %h lost", what, frame_address(id)));
+    end else if (status === RING_OK && (allowed & ANSWER_OK) != 0) begin
+      if (frames[id].data !== own) begin
+        fail($sformatf("%s: read of %h answered OK with %h, its own word is %h", what, frame_address(id),
+                       frames[id].data, own));
+      end
+    end else if ((status === RING_RESET && (allowed & ANSWER_RESET) != 0)
+                 || (status === RING_BUSY && (allowed & ANSWER_BUSY) != 0)) begin
+      if (frames[id].data !== '0) begin
+        fail($sformatf("%s: read of %h answered %h with data %h", what, frame_address(id), status, frames[id].data));
+      end
+    end else begin
+      fail($sformatf("%s: read of %h answered %h (data %h)", what, frame_address(id), status, frames[id].data));
+    end
+  endfunction
+
+  function automatic void check_write_answer(string what, int id, int allowed);
+    logic [7:0] status;
+    status = frames[id].status;
+    if (frames[id].lost) begin
+      fail($sformatf("%s: write to %h lost", what, frame_address(id)));
+    end else if (!((status === RING_OK && (allowed & ANSWER_OK) != 0)
+                   || (status === RING_RESET && (allowed & ANSWER_RESET) != 0)
+                   || (status === RING_BUSY && (allowed & ANSWER_BUSY) != 0))) begin
+      fail($sformatf("%s: write to %h answered %h", what, frame_address(id), status));
+    end
+  endfunction
+
+  // A written word as read back, old or new as the rule says, taken into the table model
+  function automatic void check_word_value(string what, logic [15:0] address, logic [63:0] data,
+                                           logic [63:0] old_value, logic [63:0] new_value, int rule);
+    if (rule == WORD_NEW && data !== new_value) begin
+      fail($sformatf("%s: write to %h not done, the word is %h, not %h", what, address, data, new_value));
+    end else if (rule == WORD_OLD && data !== old_value) begin
+      fail($sformatf("%s: write to %h was given up but the word is %h, not %h", what, address, data, old_value));
+    end else if (data !== old_value && data !== new_value) begin
+      fail($sformatf("%s: %h holds %h, neither the old %h nor the written %h", what, address, data, old_value,
+                     new_value));
+    end
+    commit_write(address, data);
+  endfunction
+
+  task automatic check_word(string what, logic [15:0] address, logic [63:0] old_value, logic [63:0] new_value,
+                            int rule);
+    logic [63:0] data;
+    logic [7:0] status;
+    ring_read(address, data, status);
+    if (status !== RING_OK) begin
+      fail($sformatf("%s: read back of %h answered %h", what, address, status));
+      return;
+    end
+    check_word_value(what, address, data, old_value, new_value, rule);
+  endtask
+
+  // A read, a write and its read back, queued behind an access
+  typedef struct {
+    int read_id;
+    int write_id;
+    int back_id;
+    logic [15:0] read_address;
+    logic [63:0] read_word;
+    logic [15:0] write_address;
+    logic [63:0] value;
+  } followers_t;
+
+  function automatic followers_t send_followers(logic [15:0] read_address);
+    followers_t after;
+    after.read_address = read_address;
+    after.read_word = stored_word(read_address);
+    after.write_address = coef_address(8, int'(pick(0, 7)));
+    after.value = {$urandom, $urandom};
+    after.read_id = ring_frame(0, 1'b0, read_address, '0);
+    after.write_id = ring_frame(0, 1'b1, after.write_address, after.value);
+    note_write(after.write_address, after.value, NEVER, after.write_id);
+    after.back_id = ring_frame(0, 1'b0, after.write_address, '0);
+    return after;
+  endfunction
+
+  // All three answer OK. A word that the access in front may have written is returned for the
+  // caller to check, any other must read as stored.
+  task automatic check_followers(string what, followers_t after, bit written, output logic [63:0] data);
+    ring_wait(after.read_id);
+    ring_wait(after.write_id);
+    write_answered(after.write_id, !frames[after.write_id].lost && frames[after.write_id].status === RING_OK);
+    ring_wait(after.back_id);
+    data = frames[after.read_id].data;
+    if (!written) begin
+      check_read_answer($sformatf("%s, then", what), after.read_id, after.read_word, ANSWER_OK);
+    end else if (frames[after.read_id].lost || frames[after.read_id].status !== RING_OK) begin
+      fail($sformatf("%s, then: read of %h answered %h", what, after.read_address, frames[after.read_id].status));
+    end
+    check_write_answer($sformatf("%s, then", what), after.write_id, ANSWER_OK);
+    check_read_answer($sformatf("%s, then the read back", what), after.back_id, after.value, ANSWER_OK);
+  endtask
+
+  // A read, a write and its read back, back to back, all answered OK
+  task automatic expect_ring_working(string what);
+    logic [15:0] address;
+    logic [15:0] other;
+    logic [63:0] value;
+    int read_id;
+    int write_id;
+    int back_id;
+    address = coef_address(8, int'(pick(0, 7)));
+    other = coef_address(7, int'(pick(0, 7)));
+    value = {$urandom, $urandom};
+    read_id = ring_frame(0, 1'b0, other, '0);
+    write_id = ring_frame(0, 1'b1, address, value);
+    note_write(address, value, NEVER, write_id);
+    back_id = ring_frame(0, 1'b0, address, '0);
+    ring_wait(read_id);
+    ring_wait(write_id);
+    write_answered(write_id, !frames[write_id].lost && frames[write_id].status === RING_OK);
+    ring_wait(back_id);
+    check_read_answer($sformatf("%s, then", what), read_id, stored_word(other), ANSWER_OK);
+    check_write_answer($sformatf("%s, then", what), write_id, ANSWER_OK);
+    check_read_answer($sformatf("%s, then the read back", what), back_id, value, ANSWER_OK);
+    wait_tables();
+  endtask
+
+  // Every word of shapes 7 and 8 as the model holds it
+  task automatic expect_handshake_words(string what);
+    int ids[$];
+    logic [15:0] addresses[$];
+    for (int shape = 7; shape <= 8; shape++) begin
+      for (int g = 0; g < 8; g++) begin
+        addresses.push_back(coef_address(shape, g));
+        ids.push_back(ring_frame(0, 1'b0, coef_address(shape, g), '0));
+      end
+    end
+    foreach (ids[i]) begin
+      ring_wait(ids[i]);
+      check_read_answer(what, ids[i], stored_word(addresses[i]), ANSWER_OK);
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // One-cycle sample reset during a ring access
+
+  // Reset in a long table wait
+  // The loads keep the tables long after the bank has seen the request, so the reset meets the
+  // access waiting for its grant and must end it with RESET. The node sees in_reset through two
+  // ring_clk flops, so a second reset a few clk cycles later meets the bank waiting for the request
+  // to fall.
+  task automatic table_wait_reset_trial(string what, bit write, logic [15:0] address, int hold, int offset,
+                                        bit twice);
+    int id;
+    logic [63:0] old_value;
+    logic [63:0] value;
+    old_value = stored_word(address);
+    value = {$urandom, $urandom};
+    hold_tables(hold);
+    wait_cycles(4);
+    id = ring_frame(0, write, address, value);
+    wait_frame_clk(id, offset, 0);
+    reset_pulse();
+    if (twice) begin
+      wait_cycles(3);
+      reset_pulse();
+    end
+    ring_wait(id);
+    wait_cycles(8 * hold);
+    if (write) begin
+      check_write_answer(what, id, ANSWER_RESET);
+      check_word(what, address, old_value, value, WORD_EITHER);
+    end else begin
+      check_read_answer(what, id, old_value, ANSWER_RESET);
+    end
+    expect_ring_working(what);
+  endtask
+
+  // Reset at one clk position of a sweep
+  // A read, a write and its read back follow the access, the read being of the written word for a
+  // write. A write leaves a longer gap, so that its reset is over before that read starts.
+  task automatic reset_sweep_trial(bit write, int offset, int position, inout int answers);
+    string what;
+    int id;
+    followers_t after;
+    logic [15:0] address;
+    logic [15:0] other;
+    logic [63:0] old_value;
+    logic [63:0] value;
+    logic [63:0] data;
+    what = $sformatf("one-cycle reset %0d clk cycles after ring cycle %0d of a %s", position, offset,
+                     access_kind(write));
+    address = coef_address(7, position % 8);
+    other = write ? address : coef_address(8, position % 8);
+    old_value = stored_word(address);
+    value = {$urandom, $urandom};
+    id = ring_frame(0, write, address, value, write ? 10 : 1);
+    after = send_followers(other);
+    wait_frame_clk(id, offset, position);
+    reset_pulse();
+    ring_wait(id);
+    check_followers(what, after, write, data);
+    if (write) begin
+      check_write_answer(what, id, ANSWER_OK | ANSWER_RESET);
+      check_word_value(what, address, data, old_value, value,
+                       (frames[id].status === RING_OK) ? WORD_NEW : WORD_EITHER);
+    end else begin
+      check_read_answer(what, id, old_value, ANSWER_OK | ANSWER_RESET);
+    end
+    if (frames[id].status === RING_OK) begin
+      answers |= ANSWER_OK;
+    end else if (frames[id].status === RING_RESET) begin
+      answers |= ANSWER_RESET;
+    end
+    wait_tables();
+  endtask
+
+  task automatic test_ring_reset_sample();
+    int answers;
+    reset_both();
+    write_handshake_words();
+
+    // Idle, and twice in a row
+    // Every synchronizer resets to 1, so the bank stays in WAIT_RELEASE for two clk edges after a
+    // reset at least, and the second reset meets it there.
+    wait_cycles(10);
+    reset_pulse();
+    @(negedge clk);
+    reset_pulse();
+    wait_cycles(10);
+    expect_ring_working("one-cycle resets in idle");
+
+    // Table waits, and a second reset while the bank waits for the request to fall
+    table_wait_reset_trial("reset in a read's table wait", 1'b0, coef_address(7, 0), 24, 8, 1'b0);
+    table_wait_reset_trial("reset in a write's table wait", 1'b1, coef_address(7, 1), 32, 16, 1'b0);
+    table_wait_reset_trial("two resets in a write's table wait", 1'b1, coef_address(7, 2), 32, 16, 1'b1);
+
+    // Every clk cycle across an access
+    // The sweeps start when the access starts (address complete in cycle 3, byte 12 of a write) and
+    // run seven ring cycles, past the release, so a reset meets every state of the bank. OK (reset
+    // before the request or after the access) and RESET must both show up.
+    for (int write = 0; write < 2; write++) begin
+      answers = 0;
+      for (int offset = 3; offset < 10; offset++) begin
+        for (int position = 0; position < clk_per_ring(); position++) begin
+          reset_sweep_trial(write[0], write ? offset + 9 : offset, position, answers);
+        end
+      end
+      if (answers != (ANSWER_OK | ANSWER_RESET)) begin
+        fail($sformatf("the %s sweep of one-cycle resets gave the answers %b of OK and RESET", access_kind(write[0]),
+                       answers));
+      end
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // Acknowledge in the ring cycle in which the frame after next takes the same result slot
+
+  // clk is held while four frames for this node arrive. The node starts the first access, and the
+  // third frame gives up the second and takes the first one's slot at the ring edge after its
+  // first byte. clk then runs for eight cycles from a falling ring edge lead cycles before that
+  // take. The bank acknowledges within four clk edges, before the next rising ring edge, and the
+  // node's two synchronizer flops and state register act two edges later, so lead 3 meets the
+  // take and leads 1 to 5 cover it by two either way. With clk held again the acknowledge stays
+  // high, the third access cannot start before the fourth frame gives it up, and an OK of the
+  // third frame could only carry the first access's result.
+  task automatic slot_race_trial(bit write, int lead);
+    string what;
+    int first;
+    int second;
+    int third;
+    int fourth;
+    logic [15:0] first_address;
+    logic [15:0] third_address;
+    logic [63:0] first_old;
+    logic [63:0] third_old;
+    logic [63:0] first_value;
+    logic [63:0] third_value;
+    what = $sformatf("%s with clk running again %0d ring cycles before the frame after next takes its slot",
+                     access_kind(write), lead);
+    first_address = write ? coef_address(7, 4) : REG_ID;
+    third_address = write ? coef_address(7, 5) : coef_address(7, 3);
+    first_old = stored_word(first_address);
+    third_old = stored_word(third_address);
+    first_value = {$urandom, $urandom};
+    third_value = {$urandom, $urandom};
+    @(negedge clk);
+    clk_held = 1'b1;
+    @(negedge ring_clk);
+    first = ring_frame(0, write, first_address, first_value, 1, ring_edges + 2);
+    second = ring_frame(0, 1'b0, coef_address(8, 1), '0, 1, ring_edges + 16);
+    third = ring_frame(0, write, third_address, third_value, 1, ring_edges + 30);
+    fourth = ring_frame(0, 1'b0, coef_address(8, 2), '0, 1, ring_edges + 44);
+
+    wait_frame_edge(third, 1 - lead);
+    clk_held = 1'b0;
+    repeat (8) @(negedge clk);
+    clk_held = 1'b1;
+    ring_wait(first);
+    ring_wait(second);
+    ring_wait(third);
+    ring_wait(fourth);
+    repeat (3) @(negedge ring_clk);
+    clk_held = 1'b0;
+    wait_cycles(100);
+
+    check_read_answer($sformatf("%s, second frame", what), second, '0, ANSWER_BUSY);
+    check_read_answer($sformatf("%s, fourth frame", what), fourth, '0, ANSWER_BUSY);
+    if (write) begin
+      // The first write started, so it is done whatever it answered
+      check_write_answer($sformatf("%s, first frame", what), first, ANSWER_OK | ANSWER_BUSY);
+      if (frames[third].status === RING_OK) begin
+        fail($sformatf("%s: the frame after next answered OK for a write that was given up", what));
+      end else begin
+        check_write_answer($sformatf("%s, third frame", what), third, ANSWER_BUSY);
+      end
+      check_word($sformatf("%s, first frame", what), first_address, first_old, first_value, WORD_NEW);
+      check_word($sformatf("%s, third frame", what), third_address, third_old, third_value, WORD_OLD);
+    end else begin
+      check_read_answer($sformatf("%s, first frame", what), first, '0, ANSWER_BUSY);
+      if (frames[third].status === RING_OK && frames[third].data === first_old) begin
+        fail($sformatf("%s: the frame after next answered OK with the first read's word %h", what, first_old));
+      end else begin
+        check_read_answer($sformatf("%s, third frame", what), third, '0, ANSWER_BUSY);
+      end
+    end
+    expect_ring_working(what);
+  endtask
+
+  // A one-cycle reset ends a table read whose slot the frame after next, a write, takes at about the
+  // time the node sees the reset. Steps of three clk cycles over the four ring cycles before that
+  // frame move the node's abort by at most one ring edge, from before the take to after it, so one
+  // step meets it exactly. The write starts after the reset and clk stops before the bank sees
+  // it, so it answers BUSY and never the read's RESET.
+  task automatic slot_reset_trial(int position);
+    string what;
+    int first;
+    int second;
+    int third;
+    longint ended;
+    logic [15:0] third_address;
+    logic [63:0] third_old;
+    logic [63:0] third_value;
+    what = $sformatf("one-cycle reset %0d clk cycles into the four ring cycles before the frame after next",
+                     position);
+    third_address = coef_address(7, 1);
+    third_old = stored_word(third_address);
+    third_value = {$urandom, $urandom};
+    hold_tables(48);
+    wait_cycles(4);
+    @(negedge ring_clk);
+    first = ring_frame(0, 1'b0, coef_address(7, 0), '0, 1, ring_edges + 2);
+    second = ring_frame(0, 1'b0, coef_address(8, 1), '0, 1, ring_edges + 16);
+    third = ring_frame(0, 1'b1, third_address, third_value, 1, ring_edges + 30);
+
+    wait_frame_clk(third, -4, position);
+    reset_pulse();
+    ended = ring_edges;
+
+    // The write starts once byte 12 has arrived
+    wait_frame_edge(third, 11);
+    @(negedge clk);
+    clk_held = 1'b1;
+    ring_wait(first);
+    ring_wait(second);
+    ring_wait(third);
+    repeat (3) @(negedge ring_clk);
+    clk_held = 1'b0;
+    wait_cycles(400);
+
+    check_read_answer($sformatf("%s, first frame", what), first, '0, ANSWER_RESET | ANSWER_BUSY);
+    check_read_answer($sformatf("%s, second frame", what), second, '0, ANSWER_RESET | ANSWER_BUSY);
+    if (ended < frames[third].start_edge) begin
+      if (frames[third].status === RING_RESET) begin
+        fail($sformatf("%s: a write that began after the reset answered RESET", what));
+      end else begin
+        check_write_answer($sformatf("%s, third frame", what), third, ANSWER_BUSY);
+      end
+    end else begin
+      check_write_answer($sformatf("%s, third frame", what), third, ANSWER_RESET | ANSWER_BUSY);
+    end
+    check_word($sformatf("%s, third frame", what), third_address, third_old, third_value, WORD_EITHER);
+    expect_ring_working(what);
+  endtask
+
+  task automatic test_ring_slot_race();
+    reset_both();
+    write_handshake_words();
+    for (int write = 0; write < 2; write++) begin
+      for (int lead = 1; lead <= 5; lead++) begin
+        slot_race_trial(write[0], lead);
+      end
+    end
+
+    // RESET of an access whose slot has passed on
+    for (int position = 0; position < 4 * clk_per_ring() - 1; position += 3) begin
+      slot_reset_trial(position);
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // Ring reset at each phase of a handshake
+
+  // Ring reset of length cycles from a cycle of the frame, with the tables free or held by dropped
+  // shape changes. The read sent right after it may only answer OK with its own word or BUSY. In a
+  // table wait the bank finishes the cut access while that read runs, which is where an old
+  // acknowledge could meet a new request.
+  task automatic ring_cut_trial(bit write, int cut_edge, int length, int hold);
+    string what;
+    int id;
+    int next;
+    int rule;
+    logic [15:0] address;
+    logic [15:0] other;
+    logic [63:0] old_value;
+    logic [63:0] value;
+    what = $sformatf("ring reset sampled %0d cycles after the first byte of a %s", cut_edge, access_kind(write));
+    if (hold > 0) begin
+      what = $sformatf("%s in a table wait", what);
+    end
+    address = coef_address(7, (cut_edge + 8) % 8);
+    other = coef_address(8, (cut_edge + 11) % 8);
+    old_value = stored_word(address);
+    value = {$urandom, $urandom};
+    if (hold > 0) begin
+      hold_tables(hold);
+      wait_cycles(4);
+    end
+    id = ring_frame(0, write, address, value);
+    wait_frame_edge(id, cut_edge - 1);
+    ring_rst_request = 1'b0;
+    repeat (length) @(negedge ring_clk);
+    ring_rst_request = 1'b1;
+    next = ring_frame(0, 1'b0, other, '0, 1, ring_edges + 2);
+    ring_wait(id);
+    ring_wait(next);
+    check_read_answer($sformatf("%s, the read right after it", what), next, stored_word(other),
+                      ANSWER_OK | ANSWER_BUSY);
+
+    wait_cycles((hold > 0) ? 8 * hold + 80 : 100);
+    if (!frames[id].lost) begin
+      if (write) begin
+        check_write_answer(what, id, ANSWER_OK | ANSWER_BUSY);
+      end else begin
+        check_read_answer(what, id, old_value, ANSWER_OK | ANSWER_BUSY);
+      end
+    end
+    if (write) begin
+      // A cut before byte 12 arrives leaves no write to start. The sample side has copied a write
+      // request by two ring cycles after its start, and a copied write completes.
+      rule = WORD_EITHER;
+      if (cut_edge < 12) begin
+        rule = WORD_OLD;
+      end else if (cut_edge >= 14 || (!frames[id].lost && frames[id].status === RING_OK)) begin
+        rule = WORD_NEW;
+      end
+      check_word(what, address, old_value, value, rule);
+    end
+    expect_ring_working(what);
+  endtask
+
+  task automatic test_ring_reset_phase();
+    reset_both();
+    write_handshake_words();
+
+    // From before the access starts to after the node's release
+    // The read sweep runs from cycle 2, before its address is complete, the write sweep from cycle
+    // 10, before byte 12, and both run ten cycles, with resets of one to three cycles. Each step
+    // lands in one phase (access waiting, request up, respond, release), and the written word
+    // shows at the ports that the write sweep meets the write before and after its copy.
+    for (int cut_edge = 2; cut_edge <= 12; cut_edge++) begin
+      ring_cut_trial(1'b0, cut_edge, 1 + (cut_edge + 8) % 3, 0);
+    end
+    for (int cut_edge = 10; cut_edge <= 20; cut_edge++) begin
+      ring_cut_trial(1'b1, cut_edge, 1 + (cut_edge + 8) % 3, 0);
+    end
+
+    // In a table wait that ends while the next read is under way
+    // 32 and 40 loads hold the tables for 256 and 320 cycles, well past the last cut.
+    for (int cut_edge = 6; cut_edge <= 16; cut_edge++) begin
+      ring_cut_trial(1'b0, cut_edge, 2, 32);
+    end
+    for (int cut_edge = 14; cut_edge <= 24; cut_edge++) begin
+      ring_cut_trial(1'b1, cut_edge, 1 + cut_edge % 3, 40);
+    end
+    expect_handshake_words("after the ring resets");
+  endtask
+
+  // ------------------------------------------------------------------
+  // Scan shift entered in the middle of an access
+
+  // Shift with both resets held as the integration notes ask, or shift first and both resets
+  // during it, from a clk position of the access. Whatever the access answered, the word it wrote
+  // is old or new, and the ring works once both resets are over.
+  task automatic scan_access_trial(bit write, logic [15:0] address, int hold, int offset, int position,
+                                   bit shift_first, bit ring_first);
+    string what;
+    int id;
+    logic [63:0] old_value;
+    logic [63:0] value;
+    what = $sformatf("shift %s from %0d clk cycles after ring cycle %0d of a %s%s",
+                     shift_first ? "before the resets" : "with both resets held", position, offset,
+                     access_kind(write), (hold > 0) ? " in a table wait" : "");
+    old_value = stored_word(address);
+    value = {$urandom, $urandom};
+    if (hold > 0) begin
+      hold_tables(hold);
+      wait_cycles(4);
+    end
+    id = ring_frame(0, write, address, value);
+    wait_frame_clk(id, offset, position);
+    if (shift_first) begin
+      scan_en_request = 1'b1;
+      for (int i = 0; i < 60; i++) begin
+        scan_in_request = 5'($urandom);
+        if (i == 30) begin
+          rst_request = 1'b0;
+          ring_rst_request = 1'b0;
+        end
+        @(negedge clk);
+      end
+      scan_en_request = 1'b0;
+      scan_in_request = '0;
+      repeat (10) @(negedge ring_clk);
+    end else begin
+      scan_shift(60);
+    end
+
+    if (ring_first) begin
+      ring_rst_request = 1'b1;
+      repeat (3) @(negedge ring_clk);
+      rst_request = 1'b1;
+    end else begin
+      rst_request = 1'b1;
+      wait_cycles(20);
+      ring_rst_request = 1'b1;
+    end
+    ring_wait_forwarded(id);
+    wait_cycles((hold > 0) ? 8 * hold : 100);
+    if (write) begin
+      check_word(what, address, old_value, value,
+                 (frames[id].done && frames[id].status === RING_OK) ? WORD_NEW : WORD_EITHER);
+    end else if (frames[id].done) begin
+      check_read_answer(what, id, old_value, ANSWER_OK | ANSWER_RESET | ANSWER_BUSY);
+    end
+    expect_ring_working(what);
+  endtask
+
+  task automatic test_ring_scan_access();
+    int read_positions[6] = '{0, 5, 1, 4, 8, 2};
+    int write_positions[6] = '{0, 1, 5, 4, 8, 2};
+    reset_both();
+    write_handshake_words();
+
+    // From the start of the access to after its release, a ring cycle a step, with the clk position
+    // and the order of shift and resets changing from step to step
+    for (int step = 0; step < 6; step++) begin
+      scan_access_trial(1'b0, coef_address(7, step), 0, 3 + step, read_positions[step], step[0], step[1]);
+      scan_access_trial(1'b1, coef_address(8, step), 0, 12 + step, write_positions[step], !step[0], step[1]);
+    end
+
+    // A write waiting for its table grant
+    scan_access_trial(1'b1, coef_address(7, 6), 24, 18, 0, 1'b0, 1'b0);
+    scan_access_trial(1'b1, coef_address(7, 7), 24, 18, 0, 1'b1, 1'b1);
+    expect_handshake_words("after scan");
+  endtask
+
+  // ------------------------------------------------------------------
+  // clk stopped in the middle of an access
+
+  // clk stopped from a clk position of an access until its result has left. The access is
+  // answered OK exactly when the bank acknowledged before clk stopped, and BUSY otherwise. A
+  // started access ends only with its acknowledge, so a write is done in either case.
+  task automatic clock_stop_sweep_trial(bit write, int offset, int position, output bit answered);
+    string what;
+    int id;
+    followers_t after;
+    logic [15:0] address;
+    logic [15:0] other;
+    logic [63:0] old_value;
+    logic [63:0] value;
+    logic [63:0] data;
+    what = $sformatf("clk stopped %0d clk cycles after ring cycle %0d of a %s", position, offset,
+                     access_kind(write));
+    address = coef_address(7, position % 8);
+    other = write ? address : coef_address(8, position % 8);
+    old_value = stored_word(address);
+    value = {$urandom, $urandom};
+    id = ring_frame(0, write, address, value);
+    wait_frame_clk(id, offset, position);
+    clk_held = 1'b1;
+    ring_wait(id);
+    @(negedge ring_clk);
+    clk_held = 1'b0;
+    after = send_followers(other);
+    check_followers(what, after, write, data);
+    if (write) begin
+      check_write_answer(what, id, ANSWER_OK | ANSWER_BUSY);
+      check_word_value(what, address, data, old_value, value, WORD_NEW);
+    end else begin
+      check_read_answer(what, id, old_value, ANSWER_OK | ANSWER_BUSY);
+    end
+    answered = (frames[id].status === RING_OK);
+    wait_tables();
+  endtask
+
+  // clk held low from a clk position of the access while three more frames for this node arrive.
+  // The first of them is given up for the second, the second for the third, and all answer BUSY. A
+  // started handshake ends only with its acknowledge, so a write of the access itself is done.
+  task automatic clock_stop_trial(string what, bit write, logic [15:0] address, int hold, int offset, int position,
+                                  int allowed);
+    int id;
+    int first;
+    int second;
+    int third;
+    logic [63:0] old_value;
+    logic [63:0] value;
+    logic [15:0] first_address;
+    logic [15:0] third_address;
+    logic [63:0] first_old;
+    logic [63:0] third_old;
+    logic [63:0] first_value;
+    logic [63:0] third_value;
+    old_value = stored_word(address);
+    value = {$urandom, $urandom};
+    first_address = coef_address(8, 3);
+    third_address = coef_address(8, 5);
+    first_old = stored_word(first_address);
+    third_old = stored_word(third_address);
+    first_value = {$urandom, $urandom};
+    third_value = {$urandom, $urandom};
+    if (hold > 0) begin
+      hold_tables(hold);
+      wait_cycles(4);
+    end
+    id = ring_frame(0, write, address, value);
+    first = ring_frame(0, 1'b1, first_address, first_value);
+    second = ring_frame(0, 1'b0, coef_address(8, 4), '0);
+    third = ring_frame(0, 1'b1, third_address, third_value);
+
+    wait_frame_clk(id, offset, position);
+    clk_held = 1'b1;
+    ring_wait(id);
+    ring_wait(first);
+    ring_wait(second);
+    ring_wait(third);
+    repeat (5) @(negedge ring_clk);
+    clk_held = 1'b0;
+    wait_cycles((hold > 0) ? 8 * hold : 200);
+
+    if (write) begin
+      check_write_answer(what, id, allowed);
+      check_word(what, address, old_value, value, WORD_NEW);
+    end else begin
+      check_read_answer(what, id, old_value, allowed);
+    end
+    check_write_answer($sformatf("%s, first frame behind it", what), first, ANSWER_BUSY);
+    check_read_answer($sformatf("%s, second frame behind it", what), second, '0, ANSWER_BUSY);
+    check_write_answer($sformatf("%s, third frame behind it", what), third, ANSWER_BUSY);
+    check_word($sformatf("%s, first frame behind it", what), first_address, first_old, first_value, WORD_OLD);
+    check_word($sformatf("%s, third frame behind it", what), third_address, third_old, third_value, WORD_EITHER);
+    expect_ring_working(what);
+  endtask
+
+  task automatic test_ring_clock_stop();
+    int offset;
+    int acknowledged;
+    bit answered;
+    reset_both();
+    write_handshake_words();
+
+    // Every clk cycle across an access
+    // The sweeps start a cycle after the access starts and run five ring cycles, past the release,
+    // so clk stops in every state of the bank. The answer turns from BUSY to OK at the cycle in
+    // which the bank acknowledges, which must lie inside the sweep.
+    for (int write = 0; write < 2; write++) begin
+      offset = write ? 12 : 4;
+      acknowledged = -1;
+      for (int position = 0; position < 5 * clk_per_ring(); position++) begin
+        clock_stop_sweep_trial(write[0], offset, position, answered);
+        if (answered && acknowledged < 0) begin
+          acknowledged = position;
+        end else if (!answered && acknowledged >= 0) begin
+          fail($sformatf("a %s answered BUSY with clk stopped %0d clk cycles after ring cycle %0d, after an OK",
+                         access_kind(write[0]), position, offset));
+        end
+      end
+      if (acknowledged <= 0) begin
+        fail($sformatf("the %s sweep of clk stops did not straddle the acknowledge", access_kind(write[0])));
+        acknowledged = clk_per_ring();
+      end
+
+      // With three frames behind, before the acknowledge, at it and once the request is down
+      clock_stop_trial($sformatf("clk stopped three cycles before a %s is acknowledged", access_kind(write[0])),
+                       write[0], coef_address(7, 0), 0, offset, acknowledged - 3, ANSWER_BUSY);
+      clock_stop_trial($sformatf("clk stopped the cycle before a %s is acknowledged", access_kind(write[0])),
+                       write[0], coef_address(7, 1), 0, offset, acknowledged - 1, ANSWER_BUSY);
+      clock_stop_trial($sformatf("clk stopped as the bank acknowledges a %s", access_kind(write[0])), write[0],
+                       coef_address(7, 2), 0, offset, acknowledged, ANSWER_OK);
+      // The node drops the request at the third rising ring edge after the acknowledge (two
+      // synchronizer flops and its state register), and the bank needs two clk edges to see it low.
+      // A stop right after that edge leaves the acknowledge high, which the first frame behind
+      // shows by being given up.
+      clock_stop_trial($sformatf("clk stopped after the node drops a %s's request", access_kind(write[0])), write[0],
+                       coef_address(7, 3), 0, offset + acknowledged / clk_per_ring() + 3, 0, ANSWER_OK);
+    end
+    clock_stop_trial("clk stopped before a register read reaches the bank", 1'b0, REG_ID, 0, 4, 0, ANSWER_BUSY);
+    clock_stop_trial("clk stopped in a write's table wait", 1'b1, coef_address(7, 4), 24, 18, 0, ANSWER_BUSY);
+    expect_handshake_words("after clk stops");
+  endtask
+
+  // ------------------------------------------------------------------
+  // Ring reset with clk stopped while the bank holds a request in its synchronizer only
+
+  // clk is held with the bank idle while a read or write starts, then gives two rising edges, so
+  // that the bank's request synchronizer is high but the bank is still in IDLE. A ring reset then
+  // drops the request, and the node, which still sees the bank idle, is free for the next frame, a
+  // read. One clk edge in ring cycle edge_at of that frame lets the bank take the cut access. For
+  // edge_at 3 and 4 this falls in the two ring cycles before the read starts, where the node has
+  // not yet seen busy, so the read's request rises while the bank works on the cut access. clk runs
+  // again once the read has started, or with pause it gives one more edge and stops for four ring
+  // cycles first. The cut access must end without an acknowledge, the read must answer OK with
+  // its own word or BUSY, and the ring must work afterwards.
+  task automatic stopped_cut_trial(bit write, logic [15:0] address, int edge_at, bit pause);
+    string what;
+    int first;
+    int next;
+    logic [15:0] other;
+    logic [63:0] old_value;
+    logic [63:0] value;
+    what = $sformatf("ring reset in a %s of %h with clk held, one clk edge in ring cycle %0d of the next read",
+                     access_kind(write), address, edge_at);
+    if (pause) begin
+      what = {what, " and one after its start"};
+    end
+    other = coef_address(8, int'(pick(0, 7)));
+    old_value = stored_word(address);
+    value = {$urandom, $urandom};
+    @(negedge clk);
+    clk_held = 1'b1;
+    first = ring_frame(0, write, address, value);
+    if (write) begin
+      note_write(address, value, NEVER, first);
+    end
+
+    // Two edges once the request is up (ring cycle 5 of a read's frame, 13 of a write's), then the
+    // reset
+    wait_frame_edge(first, write ? 13 : 5);
+    clk_held = 1'b0;
+    repeat (2) @(posedge clk);
+    clk_held = 1'b1;
+    ring_reset(1);
+    next = ring_frame(0, 1'b0, other, '0);
+
+    // One edge before the read starts in ring cycle 5, and clk again once it has
+    wait_frame_edge(next, edge_at);
+    clk_held = 1'b0;
+    @(posedge clk);
+    clk_held = 1'b1;
+    wait_frame_edge(next, 6);
+    clk_held = 1'b0;
+    if (pause) begin
+      @(posedge clk);
+      clk_held = 1'b1;
+      repeat (4) @(negedge ring_clk);
+      clk_held = 1'b0;
+    end
+    ring_wait(first);
+    ring_wait(next);
+    wait_cycles(100);
+
+    check_read_answer($sformatf("%s, the read", what), next, stored_word(other), ANSWER_OK | ANSWER_BUSY);
+    if (write) begin
+      write_answered(first, 1'b0);
+      check_word(what, address, old_value, value, WORD_EITHER);
+    end
+    expect_ring_working(what);
+  endtask
+
+  // A table read cut this way. The bank finishes it in TABLE_DATA with the request seen low and
+  // goes back to IDLE, where the next read's request is already high.
+  task automatic test_ring_stop_cut();
+    reset_both();
+    write_handshake_words();
+    for (int edge_at = 2; edge_at <= 5; edge_at++) begin
+      stopped_cut_trial(1'b0, coef_address(7, edge_at), edge_at, 1'b0);
+    end
+  endtask
+
+  // A register read and a table write cut this way, with clk held again after one edge of the
+  // next read. The bank acknowledges the cut access on the request that its synchronizer still
+  // holds from before the reset, and the node takes that acknowledge for the next read, which
+  // answers OK with the cut access's response. This fails on release 1.1 and stays out of its
+  // run list.
+  task automatic test_ring_stop_cut_held();
+    reset_both();
+    write_handshake_words();
+    for (int edge_at = 2; edge_at <= 5; edge_at++) begin
+      stopped_cut_trial(1'b0, REG_ID, edge_at, 1'b1);
+    end
+    for (int edge_at = 2; edge_at <= 5; edge_at++) begin
+      stopped_cut_trial(1'b1, coef_address(7, edge_at), edge_at, 1'b1);
+    end
+  endtask
+
   // ------------------------------------------------------------------
   // Shape tables rewritten during traffic
 
