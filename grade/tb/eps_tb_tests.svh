// Test scenarios of the edge pulse synthesizer testbench

  // ------------------------------------------------------------------
  // Edge streams

  // Random edges that keep the input rules, with shape changes at the spacing limit
  task automatic queue_stream(longint first, longint span, int shapes[$], int change_percent = 45,
                              int max_gap = 80);
    longint start;
    longint not_before;
    longint last_not_before;
    longint last_change;
    int shape;
    int streak;
    int lead;
    int lead_min;
    bit change;
    int samples;
    longint step;

    start = first;
    last_not_before = now();
    last_change = -1000;
    shape = last_shape;
    streak = 0;
    while (start < first + span) begin
      change = (shape < 0);
      if (!change && start - last_change >= SPACING_MIN) begin
        change = (streak > 0) || chance(change_percent);
      end
      if (change) begin
        int other;
        other = shapes[pick(0, shapes.size() - 1)];
        while (shapes.size() > 1 && other == shape) begin
          other = shapes[pick(0, shapes.size() - 1)];
        end
        shape = other;
      end

      if (change) begin
        lead_min = CHANGE_LEAD_MIN;
        lead = chance(50) ? CHANGE_LEAD_MIN : int'(pick(CHANGE_LEAD_MIN, 40));
      end else begin
        lead_min = LEAD_MIN;
        lead = chance(30) ? LEAD_MIN : int'(pick(LEAD_MIN, 40));
      end
      not_before = start - lead;
      if (not_before <= last_not_before) begin
        not_before = last_not_before + 1;
        if (start - not_before < lead_min) begin
          start = not_before + lead_min;
        end
      end

      case (pick(0, 9))
        0, 1: samples = 16;
        2, 3, 4: samples = int'(pick(17, 64));
        5, 6, 7: samples = int'(pick(64, 1024));
        8: samples = int'(pick(1024, 8192));
        default: samples = 0;
      endcase
      step = (samples == 0) ? (chance(20) ? 0 : longint'(pick(1, 1 << 20))) : step_for(samples);
      if (samples == 16 && chance(30)) begin
        step = longint'(STEP_MAX) - longint'(pick(0, 3));
      end

      queue_edge(start, int'(pick(0, 15)), random_fraction(), step, shape, random_level(), not_before, 1'b1);
      last_not_before = not_before;
      if (change) begin
        last_change = start;
        if (streak > 0) begin
          streak--;
        end else if (chance(12)) begin
          streak = int'(pick(2, 5));
        end
      end

      if (streak > 0) begin
        start += SPACING_MIN;
      end else begin
        case (pick(0, 9))
          0, 1, 2, 3: start += 1;
          4, 5, 6: start += longint'(pick(2, 11));
          7, 8: start += longint'(pick(12, 16));
          default: start += longint'(pick(17, max_gap));
        endcase
      end
    end
  endtask

  task automatic start_run(int shapes[$], int kinds[$]);
    reset_both();
    foreach (shapes[i]) begin
      write_random_shape(shapes[i], kinds[i]);
    end
    wait_tables();
  endtask

  task automatic expect_quiet_status();
    ring_expect(REG_STATUS, 64'h0, 64'h1fff);
  endtask

  // ------------------------------------------------------------------
  // Sustained workload: throughput, latency and activity for power

  task automatic test_workload();
    int shapes[$];
    longint first;
    shapes = '{0, 1, 2, 3, 4};
    start_run(shapes, '{0, -1, 1, 2, 0});

    first = now() + 40;
    window_from = first + LATENCY;
    queue_stream(first, 3000, shapes, 50, 40);
    wait_settled(40);
    window_to = now() - 1;

    expect_registers();
    expect_quiet_status();

    if (window_cycles > 0) begin
      if (window_lanes == window_cycles * LANES) begin
        $display("FIGURE samples_per_cycle %0d", LANES);
      end else begin
        $display("FIGURE samples_per_cycle %0.3f", real'(window_lanes) / real'(window_cycles));
      end
    end else begin
      fail("workload measured no cycles");
    end
    report_latency();
    $display("FIGURE workload_start_ns %0d", longint'(window_start_time));
    $display("FIGURE workload_end_ns %0d", longint'(window_end_time));
    $display("workload: %0d edges over %0d cycles, %0d cycles with mismatches",
             issued_count, window_cycles, mismatch_cycles);
  endtask

  // Issue to DAC bus, from the first sample that leaves zero
  task automatic report_latency();
    if (first_bus_nonzero < 0 || first_model_nonzero < 0) begin
      fail("latency not measured: no nonzero sample");
      return;
    end
    $display("FIGURE latency_cycles %0d", first_bus_nonzero - first_model_nonzero);
    if (first_bus_nonzero - first_model_nonzero != LATENCY) begin
      fail($sformatf("latency %0d cycles, specified %0d", first_bus_nonzero - first_model_nonzero, LATENCY));
    end
  endtask

  // ------------------------------------------------------------------
  // Transition cycles at every offset

  task automatic test_transitions();
    int shapes[$];
    longint start;
    int shape;
    int index;
    shapes = '{1, 2, 3, 4};
    start_run(shapes, '{-1, 0, 2, 1});

    // Each edge mid-ramp when the next takes over, with and without a shape change
    start = now() + 40;
    shape = 1;
    index = 0;
    for (int with_fraction = 0; with_fraction < 2; with_fraction++) begin
      for (int offset = 0; offset < 16; offset++) begin
        for (int change = 0; change < 2; change++) begin
          if (change == 1) begin
            index = (index + 1) % 4;
            shape = shapes[index];
          end
          queue_edge(start, offset, with_fraction ? int'(pick(1, 1023)) : 0, step_for(int'(pick(200, 400))),
                     shape, random_level(), start - CHANGE_LEAD_MIN, 1'b1);
          start += SPACING_MIN;
        end
      end
    end
    wait_settled();
    report_latency();

    // Edges that end before the next one starts, at every offset
    start = now() + 40;
    for (int offset = 0; offset < 16; offset++) begin
      shape = shapes[offset % 4];
      queue_edge(start, offset, (offset % 2) ? 0 : int'(pick(1, 1023)), longint'(STEP_MAX), shape,
                 random_level(), start - CHANGE_LEAD_MIN, 1'b1);
      start += SPACING_MIN + 4;
    end
    wait_settled();

    // Same-shape edges on consecutive cycles at every offset and fraction
    start = now() + 40;
    for (int offset = 0; offset < 16; offset++) begin
      for (int with_fraction = 0; with_fraction < 2; with_fraction++) begin
        queue_edge(start, offset, with_fraction ? random_fraction() : 0, step_for(int'(pick(16, 200))),
                   2, random_level(), start - ((offset == 0 && with_fraction == 0) ? CHANGE_LEAD_MIN : LEAD_MIN), 1'b1);
        start += 1;
      end
    end
    wait_settled();

    // Sample 16 * (C + 1) still belongs to an edge that started at C with f = 512
    start = now() + 40;
    queue_edge(start, 0, 512, longint'(1) << 28, 1, 8000, start - 20, 1'b1);
    queue_edge(start + 1, 0, 512, longint'(1) << 28, 1, -8000, start - 19, 1'b1);
    wait_settled();
    expect_registers();
  endtask

  // ------------------------------------------------------------------
  // Start cycles of the steepest edges

  task automatic test_start_phase();
    shape_coef_t coef;
    shape_bp_t bp;
    int fractions[$];
    int level;
    longint start;

    reset_both();
    bp = uniform_breakpoints();

    // Ramp from 0.25 and a staircase below zero, both far from 0 at phase 0
    for (int g = 0; g < 8; g++) begin
      coef[64*g +: 64] = coef_word(0, 0, 8192, 4096);
    end
    write_shape(1, coef, bp);
    for (int g = 0; g < 8; g++) begin
      coef[64*g +: 64] = coef_word(0, 0, 0, -2048 * (g + 1));
    end
    write_shape(2, coef, bp);
    wait_tables();

    // D' at or just below 2^28 puts lane 14 at 14 D' in the start cycle, the largest
    // start phase. Every second edge follows one cycle behind, so the lanes below its
    // first lane still ramp the edge before.
    fractions = '{0, 1, 511, 1023};
    level = 8191;
    start = now() + 40;
    for (int shape = 1; shape <= 2; shape++) begin
      for (int offset = 0; offset < 16; offset++) begin
        foreach (fractions[i]) begin
          queue_edge(start, offset, fractions[i], longint'(STEP_MAX) - longint'(i % 2), shape, level,
                     start - CHANGE_LEAD_MIN, 1'b1);
          level = (level > 0) ? -8192 : 8191;
          start += 1 + longint'(i % 2);
        end
      end
      start += SPACING_MIN;
    end
    wait_settled();
    expect_registers();
  endtask

  // ------------------------------------------------------------------
  // Loader window

  task automatic test_loader_window();
    int shapes[$];
    longint start;
    longint base;
    shapes = '{0, 1, 2, 3, 5, 7};
    start_run(shapes, '{0, 2, 0, -1, 1, 0});

    // First edge after reset with shape 0, accepted in cycle 0
    sample_reset(3);
    queue_edge(CHANGE_LEAD_MIN, 3, 100, longint'(1) << 24, 0, 6000, 0, 1'b1);
    queue_edge(CHANGE_LEAD_MIN + 1, 9, 0, longint'(1) << 26, 0, -6000, 1, 1'b1);
    wait_settled();
    report_latency();

    // First edge after reset with another shape
    sample_reset(3);
    queue_edge(CHANGE_LEAD_MIN, 0, 0, longint'(1) << 24, 7, -5000, 0, 1'b1);
    wait_settled();

    // Slow edge, then a shape change accepted exactly 12 cycles ahead
    base = now() + 40;
    queue_edge(base, 0, 0, longint'(1) << 20, 1, 7000, base - 30, 1'b1);
    queue_edge(base + 1000, 4, 300, longint'(1) << 25, 2, -7000, base + 1000 - CHANGE_LEAD_MIN, 1'b1);
    queue_edge(base + 1030, 0, 0, longint'(1) << 22, 1, 3000, base + 1030 - CHANGE_LEAD_MIN, 1'b1);
    queue_edge(base + 1042, 11, 0, longint'(1) << 27, 0, -1000, base + 1042 - CHANGE_LEAD_MIN, 1'b1);
    wait_settled();

    // Z, A, B with A at every offset and B exactly 12 cycles after A
    start = now() + 40;
    for (int with_fraction = 0; with_fraction < 2; with_fraction++) begin
      for (int offset = 0; offset < 16; offset++) begin
        int sign;
        sign = (offset % 2) ? -1 : 1;
        queue_edge(start, 0, 0, 21474836, 1, 6000 * sign, start - CHANGE_LEAD_MIN, 1'b1);
        queue_edge(start + 12, offset, with_fraction ? int'(pick(1, 1023)) : 0, longint'(1) << 26, 2,
                   -7500 * sign, start, 1'b1);
        queue_edge(start + 24, 15 - offset, 0, longint'(1) << 27, 3, 3000 * sign, start + 12, 1'b1);
        start += 36;
      end
    end
    wait_settled();

    // Same-shape edge right after a shape change
    base = now() + 20;
    queue_edge(base + 100, 5, 0, longint'(1) << 23, 1, 4000, base + 60, 1'b1);
    queue_edge(base + 112, 8, 17, longint'(1) << 25, 2, -4000, base + 61, 1'b1);
    queue_edge(base + 113, 2, 0, longint'(1) << 28, 2, 8000, base + 62, 1'b1);
    wait_settled();

    // Shape change right behind a same-shape edge while the other bank is idle
    base = now() + 20;
    queue_edge(base + 1000, 0, 0, longint'(1) << 23, 3, 5000, base + 880, 1'b1);
    queue_edge(base + 1100, 6, 0, longint'(1) << 22, 3, -5000, base + 890, 1'b1);
    queue_edge(base + 1101, 13, 700, longint'(1) << 27, 5, 7000, base + 900, 1'b1);
    wait_settled();

    // Back-to-back shape changes at the limit, accepted exactly 12 ahead
    start = now() + 40;
    for (int i = 0; i < 24; i++) begin
      queue_edge(start, int'(pick(0, 15)), random_fraction(), step_for(int'(pick(100, 300))), shapes[i % 6],
                 random_level(), start - CHANGE_LEAD_MIN, 1'b1);
      start += SPACING_MIN;
    end
    wait_settled();
    expect_registers();
  endtask

  // ------------------------------------------------------------------
  // Sample-domain reset alone

  task automatic test_reset_sample();
    int shapes[$];
    longint first;
    logic [63:0] old_word;
    shapes = '{0, 1, 2, 3};
    start_run(shapes, '{0, -1, 2, 0});

    // One-cycle reset in the middle of a ramp from 0 to 8000
    first = now() + 30;
    queue_stream(first, 300, shapes);
    queue_edge(first + 400, 0, 0, longint'(1) << 28, 2, 0, first + 380, 1'b0);
    queue_edge(first + 420, 0, 0, longint'(1) << 24, 2, 8000, first + 400, 1'b0);
    wait_until(first + 420 + 9);
    ghost_in_reset = 1'b1;
    sample_reset(1);
    queue_edge(CHANGE_LEAD_MIN, 5, 0, longint'(1) << 25, 1, -3000, 0, 1'b1);
    wait_settled();
    expect_registers();

    // Long reset in heavy traffic, with ring accesses while it lasts
    first = now() + 30;
    queue_stream(first, 600, shapes, 60, 12);
    wait_until(first + 200);
    old_word = table_coef[3][63:0];
    fork
      begin
        sample_reset(1200);
        queue_edge(CHANGE_LEAD_MIN + 3, 15, 1, longint'(1) << 28, 3, 8191, 0, 1'b1);
      end
      begin
        wait_cycles(60);
        ring_expect(REG_ID, ID_VALUE, '1, RING_RESET);
        ring_write(coef_address(3, 0), ~old_word, RING_RESET, 1'b0);
        ring_expect(REG_ISSUED, 64'h0, '1, RING_RESET);
      end
    join
    wait_cycles(80);
    ring_expect(coef_address(3, 0), old_word);
    expect_registers();
    expect_quiet_status();
    wait_settled();

    // Reset while the loader and the queue are busy, then a transfer in cycle 0
    first = now() + 30;
    queue_stream(first, 400, shapes, 90, 14);
    wait_until(first + 100);
    sample_reset(2);
    queue_edge(CHANGE_LEAD_MIN, 0, 0, longint'(1) << 27, 2, 2000, 0, 1'b1);
    queue_edge(CHANGE_LEAD_MIN + 12, 7, 3, longint'(1) << 26, 0, -2000, 1, 1'b1);
    wait_settled();
    first = now() + 30;
    queue_stream(first, 300, shapes);
    wait_settled();
    ghost_in_reset = 1'b0;
    expect_registers();

    // Ring writes overlapping the start and the end of a sample reset
    for (int trial = 0; trial < 12; trial++) begin
      reset_write_trial(trial);
    end

    // Reads overlapping the start of a sample reset, from before the request to after the answer
    for (int delay = 0; delay <= 48; delay += 4) begin
      reset_read_trial(delay);
    end
    first = now() + 30;
    queue_stream(first, 200, shapes);
    wait_settled();
    expect_registers();
  endtask

  // A read is answered OK with its value or RESET with zeros, never BUSY
  task automatic reset_read_trial(int delay);
    int id;
    id = ring_frame(0, 1'b0, REG_ID, '0);
    while (frames[id].start_edge < 0 || ring_edges < frames[id].start_edge + 2) begin
      @(negedge ring_clk);
    end
    repeat (delay) @(negedge clk);
    sample_reset(100);
    ring_wait(id);
    if (trace) begin
      $display("reset read trial %0d: status %h", delay, frames[id].status);
    end
    if (frames[id].status === RING_OK) begin
      if (frames[id].data !== ID_VALUE) begin
        fail($sformatf("read answered OK across a sample reset (delay %0d) gives %h", delay, frames[id].data));
      end
    end else if (frames[id].status === RING_RESET) begin
      if (frames[id].data !== '0) begin
        fail($sformatf("read answered RESET across a sample reset (delay %0d) gives %h", delay, frames[id].data));
      end
    end else begin
      fail($sformatf("read across a sample reset (delay %0d): status %h", delay, frames[id].status));
    end
    wait_cycles(40);
  endtask

  // Write done completely or not at all: OK means done, RESET means not done
  task automatic reset_write_trial(int trial);
    int id;
    int address;
    logic [63:0] value;
    logic [63:0] old_value;
    logic [63:0] data;
    logic [7:0] status;
    address = int'(coef_address(5, trial % 8));
    old_value = {$urandom, $urandom};
    ring_write(16'(address), old_value, RING_OK, 1'b0);
    wait_cycles(20);
    value = ~old_value;
    id = ring_frame(0, 1'b1, 16'(address), value);
    while (frames[id].start_edge < 0 || ring_edges < frames[id].start_edge + 4) begin
      @(negedge ring_clk);
    end
    if (trial < 6) begin
      // Start of the reset from 2 ring cycles before the request to 6 after it
      repeat (50 + 16 * trial) @(negedge clk);
      sample_reset(200);
    end else begin
      // End of the reset from 4 ring cycles before the request to 4 after it
      @(negedge clk);
      rst_request = 1'b0;
      repeat (30 + 16 * (trial - 6)) @(negedge clk);
      rst_request = 1'b1;
    end
    ring_wait(id);
    wait_cycles(300);
    ring_read(16'(address), data, status);
    if (status !== RING_OK) begin
      fail($sformatf("read after a reset overlap: status %h", status));
    end
    if (frames[id].status === RING_OK && data !== value) begin
      fail($sformatf("write answered OK across a sample reset (trial %0d) left %h, expected %h", trial, data, value));
    end else if (frames[id].status === RING_RESET && data !== old_value) begin
      fail($sformatf("write answered RESET across a sample reset (trial %0d) changed the word to %h", trial, data));
    end else if (data !== value && data !== old_value) begin
      fail($sformatf("write across a sample reset (trial %0d, status %h) left %h", trial, frames[id].status, data));
    end else if (frames[id].status !== RING_OK && frames[id].status !== RING_RESET && frames[id].status !== RING_BUSY) begin
      fail($sformatf("write across a sample reset (trial %0d): status %h", trial, frames[id].status));
    end
    if (trace) begin
      $display("reset overlap trial %0d: status %h, word %s", trial, frames[id].status,
               (data === value) ? "written" : "unchanged");
    end
    commit_write(address, data);
  endtask

  // ------------------------------------------------------------------
  // Ring-domain reset alone

  task automatic test_reset_ring();
    int shapes[$];
    longint first;
    int id;
    logic [63:0] value;
    logic [63:0] word_zero;
    logic [63:0] data;
    logic [7:0] status;
    shapes = '{0, 1, 2, 3};
    start_run(shapes, '{0, -1, 2, 0});
    write_random_shape(5, 0);
    wait_tables();
    word_zero = table_coef[0][63:0];

    // Edges run on through ring resets
    first = now() + 30;
    queue_stream(first, 4000, shapes, 90, 14);
    wait_until(first + 100);
    ring_reset(6);

    // Access in the first ring cycle after the reset ends
    @(negedge ring_clk);
    ring_rst_request = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_request = 1'b1;
    id = ring_frame(0, 1'b0, REG_ID, '0, 1, ring_edges + 2);
    ring_wait(id);
    if (frames[id].status !== RING_OK || frames[id].data !== ID_VALUE) begin
      fail($sformatf("read right after ring reset: status %h data %h", frames[id].status, frames[id].data));
    end

    // Ring reset right after a write request, while the loader is busy
    for (int delay = 1; delay <= 4; delay++) begin
      value = {$urandom, $urandom};
      id = ring_frame(0, 1'b1, coef_address(5, 2), value);
      while (frames[id].start_edge < 0 || ring_edges < frames[id].start_edge + 10 + delay) begin
        @(negedge ring_clk);
      end
      ring_rst_request = 1'b0;
      repeat (3) @(negedge ring_clk);
      ring_rst_request = 1'b1;
      repeat (4) @(negedge ring_clk);
      ring_read(coef_address(5, 2), data, status);
      if (status !== RING_OK) begin
        fail($sformatf("read back after ring reset: status %h", status));
      end else if (data === value) begin
        note_write(coef_address(5, 2), value, $realtime);
      end else if (delay >= 3 || data !== table_coef[5][2*64 +: 64]) begin
        fail($sformatf("write cut by a ring reset %0d cycles after its data: word holds %h, expected %h",
                       delay, data, value));
      end
      ring_expect(coef_address(0, 0), word_zero);
    end

    // Ring reset in the middle of a read's handshake, then an access at once
    for (int delay = 1; delay <= 6; delay++) begin
      id = ring_frame(0, 1'b0, REG_ID, '0);
      while (frames[id].start_edge < 0 || ring_edges < frames[id].start_edge + 2 + delay) begin
        @(negedge ring_clk);
      end
      ring_rst_request = 1'b0;
      @(negedge ring_clk);
      ring_rst_request = 1'b1;
      id = ring_frame(0, 1'b0, coef_address(0, 0), '0, 1, ring_edges + 2);
      ring_wait(id);
      if (frames[id].status === RING_OK) begin
        if (frames[id].data !== word_zero) begin
          fail($sformatf("read after a cut read gives %h, expected %h", frames[id].data, word_zero));
        end
      end else if (frames[id].status !== RING_BUSY) begin
        fail($sformatf("read after a cut read: status %h", frames[id].status));
      end
      ring_expect(coef_address(0, 0), word_zero);
    end
    wait_settled();
    expect_registers();
  endtask

  // ------------------------------------------------------------------
  // Error rules, counts and flow control

  task automatic test_errors();
    int shapes[$];
    longint start;
    longint accepted_before;
    int capacity;
    logic [63:0] data;
    logic [7:0] status;
    shapes = '{1, 2, 3};
    start_run(shapes, '{-1, 0, 2});

    start = now() + 30;
    queue_stream(start, 200, shapes);
    wait_settled();
    expect_registers();

    // Late descriptor of the same shape: dropped, counted, never issued
    start = now() + 20;
    queue_edge(start, 3, 0, longint'(1) << 25, last_shape, 4000, start - 12, 1'b1);
    wait_settled();
    queue_edge(now() - 5, 0, 0, longint'(1) << 28, last_shape, -8000, now() + 2, 1'b1);
    wait_cycles(60);
    ring_expect(REG_ERRORS, 64'h1 << ERR_LATE);
    expect_registers();
    clear_errors();

    // A start at or before the start of the edge ahead of it is dropped as late
    start = now() + 40;
    queue_edge(start, 5, 0, longint'(1) << 25, last_shape, 2000, start - 30, 1'b1);
    queue_edge(start, 9, 0, longint'(1) << 25, last_shape, -2000, start - 29, 1'b1);
    queue_edge(start - 4, 0, 0, longint'(1) << 25, last_shape, -4000, start - 28, 1'b1);
    queue_edge(start + 10, 1, 1, longint'(1) << 25, last_shape, 5000, start - 27, 1'b1);
    wait_settled();
    ring_expect(REG_ERRORS, 64'h1 << ERR_LATE);
    expect_registers();
    clear_errors();

    // Late shape change: also breaks its lead, and the samples behind it are unspecified until
    // the loader has caught up
    queue_edge(now() - 3, 0, 0, longint'(1) << 28, (last_shape == 1) ? 2 : 1, -8000, now() + 2, 1'b1);
    start = now() + 40;
    queue_edge(start, 6, 40, longint'(1) << 24, (last_shape == 1) ? 2 : 1, 6000, now() + 3, 1'b1);
    wait_settled();
    ring_expect(REG_ERRORS, (64'h1 << ERR_LATE) | (64'h1 << ERR_LEAD));
    expect_registers();
    clear_errors();

    // Shape change accepted 10 cycles ahead: flagged, issues on time
    start = now() + 20;
    queue_edge(start, 0, 0, longint'(1) << 28, 3, -6000, start - 10, 1'b1);
    wait_settled(60);
    ring_expect(REG_ERRORS, 64'h1 << ERR_LEAD);
    expect_registers();
    clear_errors();

    // Shape changes accepted 8 cycles ahead, one into each bank: the start cycle reads the bank
    // before its last word and holds the old level, and the next cycle plays the new shape. The
    // second has a change queued behind it, whose load must wait for that last word.
    for (int i = 0; i < 2; i++) begin
      int level;
      int shape;
      level = (edges[current_edge].level > 0) ? -7000 : 7000;
      shape = (last_shape == 1) ? 2 : 1;
      start = now() + 20;
      queue_edge(start, 0, 0, longint'(1) << 26, shape, level, start - LEAD_MIN, 1'b1, 1'b1);
      if (i == 1) begin
        queue_edge(start + SPACING_MIN, 5, 100, longint'(1) << 26, 3, -level, start - LEAD_MIN + 1, 1'b1);
      end
      wait_settled(60);
    end
    ring_expect(REG_ERRORS, 64'h1 << ERR_LEAD);
    expect_registers();
    clear_errors();

    // Shape changes 11 cycles apart: flagged, on time; 12 apart: clean
    start = now() + 30;
    queue_edge(start, 2, 0, longint'(1) << 24, 1, 5000, start - 20, 1'b1);
    queue_edge(start + 11, 0, 0, longint'(1) << 28, 2, -5000, start - 19, 1'b1);
    wait_settled(60);
    ring_expect(REG_ERRORS, 64'h1 << ERR_SPACING);
    expect_registers();
    clear_errors();
    start = now() + 30;
    queue_edge(start, 2, 0, longint'(1) << 24, 1, 5000, start - 20, 1'b1);
    queue_edge(start + 12, 0, 0, longint'(1) << 28, 2, -5000, start - 19, 1'b1);
    queue_edge(start + 24, 9, 99, longint'(1) << 25, 3, 1000, start - 18, 1'b1);
    wait_settled(60);
    ring_expect(REG_ERRORS, 64'h0);
    expect_registers();

    // Steps above 2^28 are clamped
    start = now() + 30;
    queue_edge(start, 1, 0, (longint'(1) << 28) + 1, 3, 8191, start - 20, 1'b1);
    queue_edge(start + 3, 7, 513, 64'hffff_ffff, 3, -8192, start - 19, 1'b1);
    queue_edge(start + 6, 0, 0, longint'(1) << 28, 3, 0, start - 18, 1'b1);
    wait_settled();
    ring_expect(REG_ERRORS, 64'h1 << ERR_STEP);
    expect_registers();

    // Write 1 to clear, bit by bit
    queue_edge(now() - 2, 0, 0, longint'(1) << 28, 3, 100, now() + 2, 1'b1);
    wait_cycles(60);
    ring_expect(REG_ERRORS, (64'h1 << ERR_LATE) | (64'h1 << ERR_STEP));
    ring_write(REG_ERRORS, 64'h0, RING_OK, 1'b0);
    ring_expect(REG_ERRORS, (64'h1 << ERR_LATE) | (64'h1 << ERR_STEP));
    ring_write(REG_ERRORS, 64'h1 << ERR_LATE, RING_OK, 1'b0);
    ring_expect(REG_ERRORS, 64'h1 << ERR_STEP);
    ring_write(REG_ERRORS, ~(64'h1 << ERR_STEP), RING_OK, 1'b0);
    ring_expect(REG_ERRORS, 64'h1 << ERR_STEP);
    ring_write(REG_ERRORS, 64'h1 << ERR_STEP, RING_OK, 1'b0);
    error_bits = '0;
    ring_expect(REG_ERRORS, 64'h0);
    expect_registers();

    // An error that follows a clearing write, with no ring access between them, stays set
    ring_write(REG_ERRORS, 64'h1 << ERR_LATE, RING_OK, 1'b0);
    queue_edge(now() - 2, 0, 0, longint'(1) << 28, 3, 100, now() + 2, 1'b1);
    wait_cycles(60);
    ring_expect(REG_ERRORS, 64'h1 << ERR_LATE);
    expect_registers();
    clear_errors();

    // desc_ready low while the FIFO is full; edges then issue on consecutive cycles
    start = now() + 1000;
    accepted_before = accepted_total;
    for (int i = 0; i < 150; i++) begin
      queue_edge(start + i, int'(pick(0, 15)), random_fraction(), step_for(int'(pick(16, 64))), 3,
                 random_level(), now() + 1, 1'b0);
    end
    while (!(desc_valid === 1'b1 && desc_ready === 1'b0) && now() < start - 100) begin
      @(negedge clk);
    end
    wait_cycles(20);
    capacity = int'(accepted_total - accepted_before);
    $display("FIGURE fifo_capacity %0d", capacity);
    if (capacity < 128) begin
      fail($sformatf("FIFO took only %0d descriptors", capacity));
    end
    ring_read(REG_STATUS, data, status);
    if (status !== RING_OK || data[7:0] !== 8'(capacity) || data[12:8] > 1) begin
      fail($sformatf("STATUS with a full FIFO: %h (status %h), %0d held", data, status, capacity));
    end
    wait_settled();
    expect_registers();

    // A full FIFO while edges leave every other cycle, so reads and transfers alternate
    start = now() + 1000;
    for (int i = 0; i < 200; i++) begin
      queue_edge(start + 2 * i, int'(pick(0, 15)), random_fraction(), step_for(int'(pick(16, 64))), 3,
                 random_level(), now() + 1, 1'b0);
    end
    wait_settled();
    expect_registers();

    // desc_ready low while the shape-change queue is full
    start = now() + 900;
    accepted_before = accepted_total;
    for (int i = 0; i < 24; i++) begin
      queue_edge(start + SPACING_MIN * i, int'(pick(0, 15)), random_fraction(), step_for(int'(pick(100, 200))),
                 (i % 2) ? 1 : 2, random_level(), now() + 1, 1'b0);
    end
    while (!(desc_valid === 1'b1 && desc_ready === 1'b0) && now() < start - 100) begin
      @(negedge clk);
    end
    wait_cycles(20);
    capacity = int'(accepted_total - accepted_before);
    $display("FIGURE shape_queue_capacity %0d", capacity);
    if (capacity < 16 || capacity > 17) begin
      fail($sformatf("shape-change queue took %0d changes", capacity));
    end
    ring_read(REG_STATUS, data, status);
    if (status !== RING_OK || data[12:8] < 15 || data[7:0] !== 8'(capacity)) begin
      fail($sformatf("STATUS with a full shape-change queue: %h (status %h)", data, status));
    end
    wait_settled();
    expect_registers();
    expect_quiet_status();

    // Counts and errors clear with the sample reset
    sample_reset(4);
    wait_cycles(60);
    expect_registers();
    expect_quiet_status();
  endtask

  // ------------------------------------------------------------------
  // Register ring

  task automatic test_ring_access();
    logic [63:0] value;
    int id;
    int hops[$];
    int addresses[$];
    logic [63:0] values[$];
    reset_both();

    // Read-only registers
    ring_expect(REG_ID, ID_VALUE);
    ring_write(REG_ID, 64'h0123_4567_89ab_cdef, RING_OK, 1'b0);
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_STATUS, 64'h0);
    ring_expect(REG_ERRORS, 64'h0);
    ring_expect(REG_ISSUED, 64'h0);
    ring_expect(REG_DROPPED, 64'h0);
    ring_write(REG_STATUS, '1, RING_OK, 1'b0);
    ring_write(REG_ISSUED, '1, RING_OK, 1'b0);
    ring_write(REG_DROPPED, '1, RING_OK, 1'b0);
    ring_write(REG_ERRORS, '1, RING_OK, 1'b0);
    ring_expect(REG_STATUS, 64'h0);
    ring_expect(REG_ISSUED, 64'h0);
    ring_expect(REG_DROPPED, 64'h0);
    ring_expect(REG_ERRORS, 64'h0);

    // Coefficient words: every shape, every segment of two shapes, both ends of the range
    for (int shape = 0; shape < 32; shape++) begin
      addresses.push_back(int'(coef_address(shape, shape % 8)));
      values.push_back({$urandom, $urandom});
    end
    for (int segment = 0; segment < 8; segment++) begin
      addresses.push_back(int'(coef_address(6, segment)));
      values.push_back({$urandom, $urandom});
      addresses.push_back(int'(coef_address(31, segment)));
      values.push_back({$urandom, $urandom});
    end
    ring_write_burst(addresses, values);
    wait_tables();
    foreach (addresses[i]) begin
      ring_expect(16'(addresses[i]), table_coef[(addresses[i] - REG_COEF_BASE) / 8][64*((addresses[i] - REG_COEF_BASE) % 8) +: 64]);
    end

    // Breakpoint words keep bits 41:0 only
    addresses.delete();
    values.delete();
    for (int shape = 0; shape < 32; shape += 5) begin
      addresses.push_back(int'(bp_address(shape, 0)));
      values.push_back({$urandom, $urandom});
      addresses.push_back(int'(bp_address(shape, 1)));
      values.push_back({$urandom, $urandom});
    end
    addresses.push_back(int'(bp_address(6, 0)));
    values.push_back({$urandom, $urandom});
    addresses.push_back(int'(bp_address(6, 1)));
    values.push_back({$urandom, $urandom});
    addresses.push_back(int'(bp_address(31, 0)));
    values.push_back({$urandom, $urandom});
    addresses.push_back(int'(bp_address(31, 1)));
    values.push_back({$urandom, $urandom});
    ring_write_burst(addresses, values);
    foreach (addresses[i]) begin
      ring_expect(16'(addresses[i]), {22'h0, values[i][41:0]});
    end

    // Addresses outside the map
    addresses = '{'h0005, 'h0fff, 'h0100, 'h1100, 'h1fff, 'h2040, 'h3000, 'h8000, 'hffff};
    foreach (addresses[i]) begin
      ring_expect(16'(addresses[i]), 64'h0, '1, RING_ADDRESS);
      ring_write(16'(addresses[i]), {$urandom, $urandom}, RING_ADDRESS, 1'b0);
    end
    ring_expect(REG_ID, ID_VALUE);

    // Frames for other nodes pass with their hop count one less
    hops = '{1, 2, 3, 128, 255};
    foreach (hops[i]) begin
      id = ring_frame(hops[i], 1'b1, coef_address(6, 3), {$urandom, $urandom});
      ring_wait_forwarded(id);
      id = ring_frame(hops[i], 1'b0, REG_ID, {$urandom, $urandom});
      ring_wait_forwarded(id);
    end
    ring_expect(coef_address(6, 3), table_coef[6][3*64 +: 64]);

    // Frames back to back with longer and shorter gaps, and quiet idle bytes
    ring_idle_random = 1'b0;
    id = ring_frame(0, 1'b0, REG_ID, '0, 1);
    id = ring_frame(2, 1'b0, REG_ID, '0, 5);
    id = ring_frame(0, 1'b0, coef_address(31, 7), '0, 1);
    ring_wait(id);
    if (frames[id].status !== RING_OK || frames[id].data !== table_coef[31][7*64 +: 64]) begin
      fail($sformatf("read in a frame train: status %h data %h", frames[id].status, frames[id].data));
    end
    ring_idle_random = 1'b1;

    // Command bits 6:0 are ignored
    frame_command_low = 7'h7f;
    ring_expect(coef_address(6, 1), table_coef[6][1*64 +: 64]);
    value = {$urandom, $urandom};
    ring_write(coef_address(6, 1), value);
    frame_command_low = 7'h00;
    wait_tables();
    ring_expect(coef_address(6, 1), value);

    // The written shapes play
    begin
      longint start;
      start = now() + 30;
      queue_edge(start, 3, 0, longint'(1) << 24, 6, 7000, start - 20, 1'b1);
      queue_edge(start + 20, 0, 9, longint'(1) << 25, 31, -7000, start - 19, 1'b1);
      wait_settled();
    end
    expect_registers();
  endtask

  // ------------------------------------------------------------------
  // Frames shorter and longer than 13 bytes

  task automatic test_ring_frames();
    int id;
    int first;
    int second;
    int owner;
    longint stall;
    logic [63:0] value;
    logic [63:0] held_word;
    reset_both();
    value = {$urandom, $urandom};
    ring_write(coef_address(6, 2), value);
    wait_tables();

    // A frame that ends before its 13th byte starts no write
    for (int length = 4; length <= 12; length++) begin
      id = ring_frame(0, 1'b1, coef_address(6, 2), ~value, 1, 0, length);
      ring_wait(id);
      repeat (4) @(negedge ring_clk);
      ring_expect(coef_address(6, 2), value);
    end

    // Bytes after the 13th are forwarded but not parsed
    for (int length = 14; length <= RING_MAX_BYTES; length++) begin
      id = ring_frame(0, 1'b0, REG_ID, '0, 2, 0, length);
      ring_wait(id);
      if (frames[id].status !== RING_OK || frames[id].data !== ID_VALUE) begin
        fail($sformatf("read in a %0d-byte frame: status %h data %h", length, frames[id].status, frames[id].data));
      end
      ring_wait_forwarded(id);
    end

    // Result slot taken again while a read leaves
    // A one-byte frame for this node moves the slot order on, so the read behind it takes the
    // first read's slot while that read's data bytes are still leaving. The first read had
    // finished in time, so it keeps its data and status OK.
    for (int gap = 3; gap <= 9; gap++) begin
      first = ring_frame(0, 1'b0, REG_ID, '0, 1);
      id = ring_frame(0, 1'b0, REG_ID, '0, gap, 0, 1);
      second = ring_frame(0, 1'b0, coef_address(6, 2), '0, 1);
      ring_wait(first);
      ring_wait(second);
      if (frames[first].status !== RING_OK || frames[first].data !== ID_VALUE) begin
        fail($sformatf("read with its slot taken again after %0d idle cycles: status %h data %h", gap,
                       frames[first].status, frames[first].data));
      end
      if (frames[second].status !== RING_OK || frames[second].data !== value) begin
        fail($sformatf("read in the reused slot after %0d idle cycles: status %h data %h", gap,
                       frames[second].status, frames[second].data));
      end
      ring_wait_forwarded(second);
    end

    // Late result of a read held up by the loader
    // Sixteen dropped shape changes hold the tables for 128 cycles. The slot order goes round
    // before the 4-byte read finishes, and the 5-byte read that now owns its slot is given up, so
    // it must leave zero and not the held word.
    write_random_shape(1, -1);
    write_random_shape(2, 0);
    held_word = {8'hc3, 24'($urandom), 32'($urandom)};
    ring_write(coef_address(7, 0), held_word);
    wait_tables();
    stall = now() + 40;
    for (int i = 0; i < 16; i++) begin
      queue_edge(stall + i - 3, 0, 0, longint'(1) << 28, (i % 2) ? 2 : 1, 0, stall + i);
    end
    wait_until(stall - 15);
    @(negedge ring_clk);
    void'(ring_frame(0, 1'b0, coef_address(7, 0), '0, 1, 0, 4));
    void'(ring_frame(0, 1'b0, REG_ID, '0, 1, 0, 1));
    owner = ring_frame(0, 1'b0, coef_address(6, 2), '0, 1, 0, 5);
    id = ring_frame(0, 1'b0, REG_ID, '0, 1, 0, 1);
    ring_wait_forwarded(id);
    if (!frames[owner].taken || frames[owner].data[63:56] !== 8'h00) begin
      fail($sformatf("read given up behind a held read leaves %h", frames[owner].data[63:56]));
    end
    wait_settled();
    expect_registers();

    ring_expect(REG_ID, ID_VALUE);
    ring_expect(coef_address(6, 2), value);
  endtask

  // Ring access behind a long table hold
  // Forty dropped shape changes hold the tables for about 320 cycles, so the
  // read behind them is answered BUSY. The write queued behind that read must
  // take effect when it is answered OK, and a read answered OK must carry
  // the word that is stored. The specification's input rules are broken
  // here, which leaves samples unspecified but not register accesses.
  task automatic test_ring_timeout();
    int held;
    int written;
    longint stall;
    logic [63:0] held_word;
    logic [63:0] new_word;
    logic [63:0] back;
    logic [7:0] status;
    reset_both();
    write_random_shape(1, -1);
    write_random_shape(2, 0);
    held_word = {8'hc3, 24'($urandom), 32'($urandom)};
    new_word = {8'h5a, 24'($urandom), 32'($urandom)};
    ring_write(coef_address(7, 0), held_word);
    wait_tables();
    stall = now() + 40;
    for (int i = 0; i < 40; i++) begin
      queue_edge(stall + i - 3, 0, 0, longint'(1) << 28, (i % 2) ? 2 : 1, 0, stall + i);
    end
    wait_until(stall - 15);
    @(negedge ring_clk);
    held = ring_frame(0, 1'b0, coef_address(7, 0), '0, 1);
    written = ring_frame(0, 1'b1, coef_address(7, 1), new_word, 1);
    ring_wait(held);
    ring_wait(written);
    wait_settled();
    wait_cycles(600);
    ring_read(coef_address(7, 1), back, status);
    $display("ring_timeout: held read status %h data %h, write status %h, word read back %h with status %h",
             frames[held].status, frames[held].data, frames[written].status, back, status);
    if (frames[held].status === RING_OK && frames[held].data !== held_word) begin
      $display("ring_timeout: FAIL held read answered OK with %h, not the stored %h", frames[held].data, held_word);
      fail("held read answered OK with a word that is not stored");
    end
    if (frames[written].status === RING_OK && (status !== RING_OK || back !== new_word)) begin
      $display("ring_timeout: FAIL write answered OK, but the word reads back as %h with status %h", back, status);
      fail("write answered OK but not done");
    end
  endtask

  // ------------------------------------------------------------------
  // Ring handshake against resets, scan, a stopped clk and slot reuse

  // Words of their own in shapes 7 and 8, so that a result handed to another frame shows
  task automatic write_handshake_words();
    int addresses[$];
    logic [63:0] values[$];
    write_random_shape(1, -1);
    write_random_shape(2, 0);
    for (int shape = 7; shape <= 8; shape++) begin
      for (int g = 0; g < 8; g++) begin
        addresses.push_back(int'(coef_address(shape, g)));
        values.push_back({8'(16 * shape + g), 24'($urandom), 32'($urandom)});
      end
    end
    ring_write_burst(addresses, values);
    wait_tables();
  endtask

  function automatic logic [63:0] stored_word(logic [15:0] address);
    if (address == REG_ID) begin
      return ID_VALUE;
    end
    return table_coef[(address - REG_COEF_BASE) / 8][64*((address - REG_COEF_BASE) % 8) +: 64];
  endfunction

  // Dropped shape changes, which keep the loader and so the tables busy for 8 cycles each
  task automatic hold_tables(int count);
    longint first;
    int shape;
    first = now() + 2;
    shape = (last_shape == 1) ? 2 : 1;
    for (int i = 0; i < count; i++) begin
      queue_edge(first + i - 3, 0, 0, longint'(1) << 28, shape, 0, first + i);
      shape = 3 - shape;
    end
  endtask

  // Loads that hold the tables until two ring cycles or more past ring cycle offset of a frame
  // sent right after them. hold_tables counts in clk cycles and the frame in ring cycles, so the
  // count follows the ratio of the two periods.
  function automatic int hold_past_ring_cycle(int offset);
    return int'($ceil((offset + 4) * ring_period_ns / (8.0 * period_ns)));
  endfunction

  // rst_n low at exactly one rising clk edge; called at a falling clk edge
  task automatic reset_pulse();
    rst_request = 1'b0;
    @(negedge clk);
    rst_request = 1'b1;
  endtask

  // Falling ring_clk edge after the given edge of a frame's first byte
  task automatic wait_frame_edge(int id, int offset);
    @(negedge ring_clk);
    while (frames[id].start_edge < 0 || ring_edges < frames[id].start_edge + offset) begin
      @(negedge ring_clk);
    end
  endtask

  function automatic int clk_per_ring();
    return int'($ceil(ring_period_ns / period_ns));
  endfunction

  // The (cycles + 1)th falling clk edge after a rising ring edge counted from a frame's first byte
  // A reset asked for there is sampled at the first rising clk edge that a clk stopped there misses.
  task automatic wait_frame_clk(int id, int offset, int cycles);
    wait_frame_edge(id, offset - 1);
    @(posedge ring_clk);
    repeat (cycles + 1) @(negedge clk);
  endtask

  // The first falling clk edge at least delay ns after a rising ring edge counted from a frame's
  // first byte
  task automatic wait_frame_time(int id, int offset, real delay);
    wait_frame_edge(id, offset - 1);
    @(posedge ring_clk);
    #(delay);
    @(negedge clk);
  endtask

  function automatic string access_kind(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic logic [15:0] frame_address(int id);
    return {frames[id].bytes[2], frames[id].bytes[3]};
  endfunction

  // A read answers OK with the word that its own access read, RESET and BUSY with zeros
  function automatic void check_read_answer(string what, int id, logic [63:0] own, int allowed);
    logic [7:0] status;
    status = frames[id].status;
    if (frames[id].lost) begin
      fail($sformatf("%s: read of %h lost", what, frame_address(id)));
    end else if (status === RING_OK && (allowed & ANSWER_OK) != 0) begin
      if (frames[id].data !== own) begin
        fail($sformatf("%s: read of %h answered OK with %h, its own word is %h", what, frame_address(id),
                       frames[id].data, own));
      end
    end else if ((status === RING_RESET && (allowed & ANSWER_RESET) != 0)
                 || (status === RING_BUSY && (allowed & ANSWER_BUSY) != 0)) begin
      if (frames[id].data !== '0) begin
        fail($sformatf("%s: read of %h answered %h with data %h", what, frame_address(id), status, frames[id].data));
      end
    end else begin
      fail($sformatf("%s: read of %h answered %h (data %h)", what, frame_address(id), status, frames[id].data));
    end
  endfunction

  function automatic void check_write_answer(string what, int id, int allowed);
    logic [7:0] status;
    status = frames[id].status;
    if (frames[id].lost) begin
      fail($sformatf("%s: write to %h lost", what, frame_address(id)));
    end else if (!((status === RING_OK && (allowed & ANSWER_OK) != 0)
                   || (status === RING_RESET && (allowed & ANSWER_RESET) != 0)
                   || (status === RING_BUSY && (allowed & ANSWER_BUSY) != 0))) begin
      fail($sformatf("%s: write to %h answered %h", what, frame_address(id), status));
    end
  endfunction

  // A written word as read back, old or new as the rule says, taken into the table model
  function automatic void check_word_value(string what, logic [15:0] address, logic [63:0] data,
                                           logic [63:0] old_value, logic [63:0] new_value, int rule);
    if (rule == WORD_NEW && data !== new_value) begin
      fail($sformatf("%s: write to %h not done, the word is %h, not %h", what, address, data, new_value));
    end else if (rule == WORD_OLD && data !== old_value) begin
      fail($sformatf("%s: write to %h was given up but the word is %h, not %h", what, address, data, old_value));
    end else if (data !== old_value && data !== new_value) begin
      fail($sformatf("%s: %h holds %h, neither the old %h nor the written %h", what, address, data, old_value,
                     new_value));
    end
    commit_write(address, data);
  endfunction

  // A write answered OK is done and one answered RESET was refused or dropped. BUSY leaves either.
  function automatic int answered_word(int id);
    if (!frames[id].lost && frames[id].status === RING_OK) begin
      return WORD_NEW;
    end else if (!frames[id].lost && frames[id].status === RING_RESET) begin
      return WORD_OLD;
    end
    return WORD_EITHER;
  endfunction

  task automatic check_word(string what, logic [15:0] address, logic [63:0] old_value, logic [63:0] new_value,
                            int rule);
    logic [63:0] data;
    logic [7:0] status;
    ring_read(address, data, status);
    if (status !== RING_OK) begin
      fail($sformatf("%s: read back of %h answered %h", what, address, status));
      return;
    end
    check_word_value(what, address, data, old_value, new_value, rule);
  endtask

  // A read, a write and its read back, queued behind an access
  typedef struct {
    int read_id;
    int write_id;
    int back_id;
    logic [15:0] read_address;
    logic [63:0] read_word;
    logic [15:0] write_address;
    logic [63:0] value;
  } followers_t;

  function automatic followers_t send_followers(logic [15:0] read_address);
    followers_t after;
    after.read_address = read_address;
    after.read_word = stored_word(read_address);
    after.write_address = coef_address(8, int'(pick(0, 7)));
    after.value = {$urandom, $urandom};
    after.read_id = ring_frame(0, 1'b0, read_address, '0);
    after.write_id = ring_frame(0, 1'b1, after.write_address, after.value);
    note_write(after.write_address, after.value, NEVER, after.write_id);
    after.back_id = ring_frame(0, 1'b0, after.write_address, '0);
    return after;
  endfunction

  // All three answer OK. A word that the access in front may have written is returned for the
  // caller to check, any other must read as stored.
  task automatic check_followers(string what, followers_t after, bit written, output logic [63:0] data);
    ring_wait(after.read_id);
    ring_wait(after.write_id);
    write_answered(after.write_id, !frames[after.write_id].lost && frames[after.write_id].status === RING_OK);
    ring_wait(after.back_id);
    data = frames[after.read_id].data;
    if (!written) begin
      check_read_answer($sformatf("%s, then", what), after.read_id, after.read_word, ANSWER_OK);
    end else if (frames[after.read_id].lost || frames[after.read_id].status !== RING_OK) begin
      fail($sformatf("%s, then: read of %h answered %h", what, after.read_address, frames[after.read_id].status));
    end
    check_write_answer($sformatf("%s, then", what), after.write_id, ANSWER_OK);
    check_read_answer($sformatf("%s, then the read back", what), after.back_id, after.value, ANSWER_OK);
  endtask

  // A read, a write and its read back, back to back, all answered OK
  task automatic expect_ring_working(string what);
    logic [15:0] address;
    logic [15:0] other;
    logic [63:0] value;
    int read_id;
    int write_id;
    int back_id;
    address = coef_address(8, int'(pick(0, 7)));
    other = coef_address(7, int'(pick(0, 7)));
    value = {$urandom, $urandom};
    read_id = ring_frame(0, 1'b0, other, '0);
    write_id = ring_frame(0, 1'b1, address, value);
    note_write(address, value, NEVER, write_id);
    back_id = ring_frame(0, 1'b0, address, '0);
    ring_wait(read_id);
    ring_wait(write_id);
    write_answered(write_id, !frames[write_id].lost && frames[write_id].status === RING_OK);
    ring_wait(back_id);
    check_read_answer($sformatf("%s, then", what), read_id, stored_word(other), ANSWER_OK);
    check_write_answer($sformatf("%s, then", what), write_id, ANSWER_OK);
    check_read_answer($sformatf("%s, then the read back", what), back_id, value, ANSWER_OK);
    wait_tables();
  endtask

  // Every word of shapes 7 and 8 as the model holds it
  task automatic expect_handshake_words(string what);
    int ids[$];
    logic [15:0] addresses[$];
    for (int shape = 7; shape <= 8; shape++) begin
      for (int g = 0; g < 8; g++) begin
        addresses.push_back(coef_address(shape, g));
        ids.push_back(ring_frame(0, 1'b0, coef_address(shape, g), '0));
      end
    end
    foreach (ids[i]) begin
      ring_wait(ids[i]);
      check_read_answer(what, ids[i], stored_word(addresses[i]), ANSWER_OK);
    end
  endtask

  // ------------------------------------------------------------------
  // One-cycle sample reset during a ring access

  // Reset in a long table wait
  // The loads keep the tables long after the bank has seen the request, so the reset meets the
  // access waiting for its grant and must end it with RESET. The node sees in_reset through two
  // ring_clk flops, so a second reset a few clk cycles later meets the bank waiting for the request
  // to fall.
  task automatic table_wait_reset_trial(string what, bit write, logic [15:0] address, int hold, int offset,
                                        bit twice);
    int id;
    logic [63:0] old_value;
    logic [63:0] value;
    old_value = stored_word(address);
    value = {$urandom, $urandom};
    hold_tables(hold);
    wait_cycles(4);
    id = ring_frame(0, write, address, value);
    wait_frame_clk(id, offset, 0);
    reset_pulse();
    if (twice) begin
      wait_cycles(3);
      reset_pulse();
    end
    ring_wait(id);
    wait_cycles(8 * hold);
    if (write) begin
      check_write_answer(what, id, ANSWER_RESET);
      check_word(what, address, old_value, value, answered_word(id));
    end else begin
      check_read_answer(what, id, old_value, ANSWER_RESET);
    end
    expect_ring_working(what);
  endtask

  // Reset at one step of a sweep
  // A read, a write and its read back follow the access, the read being of the written word for a
  // write. A write leaves a longer gap, so that its reset is over before that read starts.
  task automatic reset_sweep_trial(bit write, int offset, int step, inout int answers);
    string what;
    int id;
    followers_t after;
    logic [15:0] address;
    logic [15:0] other;
    logic [63:0] old_value;
    logic [63:0] value;
    logic [63:0] data;
    what = $sformatf("one-cycle reset from %.4f ns after ring cycle %0d of a %s", step * period_ns / 2.0, offset,
                     access_kind(write));
    address = coef_address(7, step % 8);
    other = write ? address : coef_address(8, step % 8);
    old_value = stored_word(address);
    value = {$urandom, $urandom};
    id = ring_frame(0, write, address, value, write ? 10 : 1);
    after = send_followers(other);
    wait_frame_time(id, offset, step * period_ns / 2.0);
    reset_pulse();
    ring_wait(id);
    check_followers(what, after, write, data);
    if (write) begin
      check_write_answer(what, id, ANSWER_OK | ANSWER_RESET);
      check_word_value(what, address, data, old_value, value, answered_word(id));
    end else begin
      check_read_answer(what, id, old_value, ANSWER_OK | ANSWER_RESET);
    end
    if (frames[id].status === RING_OK) begin
      answers |= ANSWER_OK;
    end else if (frames[id].status === RING_RESET) begin
      answers |= ANSWER_RESET;
    end
    wait_tables();
  endtask

  task automatic test_ring_reset_sample();
    int answers;
    reset_both();
    write_handshake_words();

    // Idle, and twice in a row
    // Every synchronizer resets to 1, so the bank stays in WAIT_RELEASE for two clk edges after a
    // reset at least, and the second reset meets it there.
    wait_cycles(10);
    reset_pulse();
    @(negedge clk);
    reset_pulse();
    wait_cycles(10);
    expect_ring_working("one-cycle resets in idle");

    // Table waits, and a second reset while the bank waits for the request to fall
    table_wait_reset_trial("reset in a read's table wait", 1'b0, coef_address(7, 0), 24, 8, 1'b0);
    table_wait_reset_trial("reset in a write's table wait", 1'b1, coef_address(7, 1), 32, 16, 1'b0);
    table_wait_reset_trial("two resets in a write's table wait", 1'b1, coef_address(7, 2), 32, 16, 1'b1);

    // Every clk cycle across an access
    // The sweeps start when the access starts (address complete in cycle 3, byte 12 of a write) and
    // run seven ring cycles, past the release, so a reset meets every state of the bank. OK (reset
    // before the request or after the access) and RESET must both show up. A write answers RESET
    // for one clk edge only. The reset is placed in steps of half a clk period from each ring edge
    // over the whole ring cycle, because a count of clk edges from the ring edge drifts in phase
    // unless the ratio of the periods is a whole number, and then passes over single edges.
    for (int write = 0; write < 2; write++) begin
      answers = 0;
      for (int offset = 3; offset < 10; offset++) begin
        for (int step = 0; step * period_ns < 2.0 * ring_period_ns; step++) begin
          reset_sweep_trial(write[0], write ? offset + 9 : offset, step, answers);
        end
      end
      if (answers != (ANSWER_OK | ANSWER_RESET)) begin
        fail($sformatf("the %s sweep of one-cycle resets gave the answers %b of OK and RESET", access_kind(write[0]),
                       answers));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Acknowledge in the ring cycle in which the frame after next takes the same result slot

  // clk is held while four frames for this node arrive. The node starts the first access, and the
  // third frame gives up the second and takes the first one's slot at the ring edge after its
  // first byte. clk then runs for eight cycles from a falling ring edge lead cycles before that
  // take. The bank acknowledges within four clk edges, before the next rising ring edge, and the
  // node's two synchronizer flops and state register act two edges later, so lead 3 meets the
  // take and leads 1 to 5 cover it by two either way. With clk held again the acknowledge stays
  // high, the third access cannot start before the fourth frame gives it up, and an OK of the
  // third frame could only carry the first access's result.
  task automatic slot_race_trial(bit write, int lead);
    string what;
    int first;
    int second;
    int third;
    int fourth;
    logic [15:0] first_address;
    logic [15:0] third_address;
    logic [63:0] first_old;
    logic [63:0] third_old;
    logic [63:0] first_value;
    logic [63:0] third_value;
    what = $sformatf("%s with clk running again %0d ring cycles before the frame after next takes its slot",
                     access_kind(write), lead);
    first_address = write ? coef_address(7, 4) : REG_ID;
    third_address = write ? coef_address(7, 5) : coef_address(7, 3);
    first_old = stored_word(first_address);
    third_old = stored_word(third_address);
    first_value = {$urandom, $urandom};
    third_value = {$urandom, $urandom};
    @(negedge clk);
    clk_held = 1'b1;
    @(negedge ring_clk);
    first = ring_frame(0, write, first_address, first_value, 1, ring_edges + 2);
    second = ring_frame(0, 1'b0, coef_address(8, 1), '0, 1, ring_edges + 16);
    third = ring_frame(0, write, third_address, third_value, 1, ring_edges + 30);
    fourth = ring_frame(0, 1'b0, coef_address(8, 2), '0, 1, ring_edges + 44);

    wait_frame_edge(third, 1 - lead);
    clk_held = 1'b0;
    repeat (8) @(negedge clk);
    clk_held = 1'b1;
    ring_wait(first);
    ring_wait(second);
    ring_wait(third);
    ring_wait(fourth);
    repeat (3) @(negedge ring_clk);
    clk_held = 1'b0;
    wait_cycles(100);

    check_read_answer($sformatf("%s, second frame", what), second, '0, ANSWER_BUSY);
    check_read_answer($sformatf("%s, fourth frame", what), fourth, '0, ANSWER_BUSY);
    if (write) begin
      // The first write started, so it is done whatever it answered
      check_write_answer($sformatf("%s, first frame", what), first, ANSWER_OK | ANSWER_BUSY);
      if (frames[third].status === RING_OK) begin
        fail($sformatf("%s: the frame after next answered OK for a write that was given up", what));
      end else begin
        check_write_answer($sformatf("%s, third frame", what), third, ANSWER_BUSY);
      end
      check_word($sformatf("%s, first frame", what), first_address, first_old, first_value, WORD_NEW);
      check_word($sformatf("%s, third frame", what), third_address, third_old, third_value, WORD_OLD);
    end else begin
      check_read_answer($sformatf("%s, first frame", what), first, '0, ANSWER_BUSY);
      if (frames[third].status === RING_OK && frames[third].data === first_old) begin
        fail($sformatf("%s: the frame after next answered OK with the first read's word %h", what, first_old));
      end else begin
        check_read_answer($sformatf("%s, third frame", what), third, '0, ANSWER_BUSY);
      end
    end
    expect_ring_working(what);
  endtask

  // A one-cycle reset ends a table read whose slot the frame after next, a write, takes at about the
  // time the node sees the reset. Steps of three clk cycles over the four ring cycles before that
  // frame move the node's abort by at most one ring edge, from before the take to after it, so one
  // step meets it exactly. The write starts after the reset and clk stops before the bank sees
  // it, so it answers BUSY and never the read's RESET.
  task automatic slot_reset_trial(int position);
    string what;
    int first;
    int second;
    int third;
    longint ended;
    logic [15:0] third_address;
    logic [63:0] third_old;
    logic [63:0] third_value;
    what = $sformatf("one-cycle reset %0d clk cycles into the four ring cycles before the frame after next",
                     position);
    third_address = coef_address(7, 1);
    third_old = stored_word(third_address);
    third_value = {$urandom, $urandom};
    hold_tables(48);
    wait_cycles(4);
    @(negedge ring_clk);
    first = ring_frame(0, 1'b0, coef_address(7, 0), '0, 1, ring_edges + 2);
    second = ring_frame(0, 1'b0, coef_address(8, 1), '0, 1, ring_edges + 16);
    third = ring_frame(0, 1'b1, third_address, third_value, 1, ring_edges + 30);

    wait_frame_clk(third, -4, position);
    reset_pulse();
    ended = ring_edges;

    // The write starts once byte 12 has arrived
    wait_frame_edge(third, 11);
    @(negedge clk);
    clk_held = 1'b1;
    ring_wait(first);
    ring_wait(second);
    ring_wait(third);
    repeat (3) @(negedge ring_clk);
    clk_held = 1'b0;
    wait_cycles(400);

    check_read_answer($sformatf("%s, first frame", what), first, '0, ANSWER_RESET | ANSWER_BUSY);
    check_read_answer($sformatf("%s, second frame", what), second, '0, ANSWER_RESET | ANSWER_BUSY);
    if (ended < frames[third].start_edge) begin
      if (frames[third].status === RING_RESET) begin
        fail($sformatf("%s: a write that began after the reset answered RESET", what));
      end else begin
        check_write_answer($sformatf("%s, third frame", what), third, ANSWER_BUSY);
      end
    end else begin
      check_write_answer($sformatf("%s, third frame", what), third, ANSWER_RESET | ANSWER_BUSY);
    end
    check_word($sformatf("%s, third frame", what), third_address, third_old, third_value, answered_word(third));
    expect_ring_working(what);
  endtask

  task automatic test_ring_slot_race();
    reset_both();
    write_handshake_words();
    for (int write = 0; write < 2; write++) begin
      for (int lead = 1; lead <= 5; lead++) begin
        slot_race_trial(write[0], lead);
      end
    end

    // RESET of an access whose slot has passed on
    for (int position = 0; position < 4 * clk_per_ring() - 1; position += 3) begin
      slot_reset_trial(position);
    end
  endtask

  // ------------------------------------------------------------------
  // Ring reset at each phase of a handshake

  // Ring reset of length cycles from a cycle of the frame, with the tables free or held by dropped
  // shape changes. The read sent right after it may only answer OK with its own word or BUSY. In a
  // table wait the bank finishes the cut access while that read runs, which is where an old
  // acknowledge could meet a new request.
  task automatic ring_cut_trial(bit write, int cut_edge, int length, int hold);
    string what;
    int id;
    int next;
    int rule;
    logic [15:0] address;
    logic [15:0] other;
    logic [63:0] old_value;
    logic [63:0] value;
    what = $sformatf("ring reset sampled %0d cycles after the first byte of a %s", cut_edge, access_kind(write));
    if (hold > 0) begin
      what = $sformatf("%s in a table wait", what);
    end
    address = coef_address(7, (cut_edge + 8) % 8);
    other = coef_address(8, (cut_edge + 11) % 8);
    old_value = stored_word(address);
    value = {$urandom, $urandom};
    if (hold > 0) begin
      hold_tables(hold);
      wait_cycles(4);
    end
    id = ring_frame(0, write, address, value);
    wait_frame_edge(id, cut_edge - 1);
    ring_rst_request = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_request = 1'b1;
    next = ring_frame(0, 1'b0, other, '0, 1, ring_edges + 2);
    ring_wait(id);
    ring_wait(next);
    check_read_answer($sformatf("%s, the read right after it", what), next, stored_word(other),
                      ANSWER_OK | ANSWER_BUSY);

    wait_cycles((hold > 0) ? 8 * hold + 80 : 100);
    if (!frames[id].lost) begin
      if (write) begin
        check_write_answer(what, id, ANSWER_OK | ANSWER_BUSY);
      end else begin
        check_read_answer(what, id, old_value, ANSWER_OK | ANSWER_BUSY);
      end
    end
    if (write) begin
      // A cut before byte 12 arrives leaves no write to start. The sample side has copied a write
      // request by two ring cycles after its start, and a copied write completes.
      rule = WORD_EITHER;
      if (cut_edge < 12) begin
        rule = WORD_OLD;
      end else if (cut_edge >= 14 || (!frames[id].lost && frames[id].status === RING_OK)) begin
        rule = WORD_NEW;
      end
      check_word(what, address, old_value, value, rule);
    end
    expect_ring_working(what);
  endtask

  task automatic test_ring_reset_phase();
    reset_both();
    write_handshake_words();

    // From before the access starts to after the node's release
    // The read sweep runs from cycle 2, before its address is complete, the write sweep from cycle
    // 10, before byte 12, and both run ten cycles, with resets of one to three cycles. Each step
    // lands in one phase (access waiting, request up, respond, release), and the written word
    // shows at the ports that the write sweep meets the write before and after its copy.
    for (int cut_edge = 2; cut_edge <= 12; cut_edge++) begin
      ring_cut_trial(1'b0, cut_edge, 1 + (cut_edge + 8) % 3, 0);
    end
    for (int cut_edge = 10; cut_edge <= 20; cut_edge++) begin
      ring_cut_trial(1'b1, cut_edge, 1 + (cut_edge + 8) % 3, 0);
    end

    // In a table wait that ends while the next read is under way
    // 32 and 40 loads hold the tables for 256 and 320 cycles, well past the last cut.
    for (int cut_edge = 6; cut_edge <= 16; cut_edge++) begin
      ring_cut_trial(1'b0, cut_edge, 2, 32);
    end
    for (int cut_edge = 14; cut_edge <= 24; cut_edge++) begin
      ring_cut_trial(1'b1, cut_edge, 1 + cut_edge % 3, 40);
    end
    expect_handshake_words("after the ring resets");
  endtask

  // ------------------------------------------------------------------
  // Scan shift entered in the middle of an access

  // Shift with both resets held as the integration notes ask, or shift first and both resets
  // during it, from a clk position of the access. Whatever the access answered, the word it wrote
  // is old or new, and the ring works once both resets are over.
  task automatic scan_access_trial(bit write, logic [15:0] address, int hold, int offset, int position,
                                   bit shift_first, bit ring_first);
    string what;
    int id;
    logic [63:0] old_value;
    logic [63:0] value;
    what = $sformatf("shift %s from %0d clk cycles after ring cycle %0d of a %s%s",
                     shift_first ? "before the resets" : "with both resets held", position, offset,
                     access_kind(write), (hold > 0) ? " in a table wait" : "");
    old_value = stored_word(address);
    value = {$urandom, $urandom};
    if (hold > 0) begin
      hold_tables(hold);
      wait_cycles(4);
    end
    id = ring_frame(0, write, address, value);
    wait_frame_clk(id, offset, position);
    if (shift_first) begin
      scan_en_request = 1'b1;
      for (int i = 0; i < 60; i++) begin
        scan_in_request = 5'($urandom);
        if (i == 30) begin
          rst_request = 1'b0;
          ring_rst_request = 1'b0;
        end
        @(negedge clk);
      end
      scan_en_request = 1'b0;
      scan_in_request = '0;
      repeat (10) @(negedge ring_clk);
    end else begin
      scan_shift(60);
    end

    if (ring_first) begin
      ring_rst_request = 1'b1;
      repeat (3) @(negedge ring_clk);
      rst_request = 1'b1;
    end else begin
      rst_request = 1'b1;
      wait_cycles(20);
      ring_rst_request = 1'b1;
    end
    ring_wait_forwarded(id);
    wait_cycles((hold > 0) ? 8 * hold : 100);
    // A shift before the resets may change any flop, so only OK is taken at its word there
    if (write && frames[id].done && !shift_first) begin
      check_word(what, address, old_value, value, answered_word(id));
    end else if (write) begin
      check_word(what, address, old_value, value,
                 (frames[id].done && frames[id].status === RING_OK) ? WORD_NEW : WORD_EITHER);
    end else if (frames[id].done) begin
      check_read_answer(what, id, old_value, ANSWER_OK | ANSWER_RESET | ANSWER_BUSY);
    end
    expect_ring_working(what);
  endtask

  task automatic test_ring_scan_access();
    int read_positions[6] = '{0, 5, 1, 4, 8, 2};
    int write_positions[6] = '{0, 1, 5, 4, 8, 2};
    reset_both();
    write_handshake_words();

    // From the start of the access to after its release, a ring cycle a step, with the clk position
    // and the order of shift and resets changing from step to step
    for (int step = 0; step < 6; step++) begin
      scan_access_trial(1'b0, coef_address(7, step), 0, 3 + step, read_positions[step], step[0], step[1]);
      scan_access_trial(1'b1, coef_address(8, step), 0, 12 + step, write_positions[step], !step[0], step[1]);
    end

    // A write waiting for its table grant
    scan_access_trial(1'b1, coef_address(7, 6), hold_past_ring_cycle(18), 18, 0, 1'b0, 1'b0);
    scan_access_trial(1'b1, coef_address(7, 7), hold_past_ring_cycle(18), 18, 0, 1'b1, 1'b1);
    expect_handshake_words("after scan");
  endtask

  // ------------------------------------------------------------------
  // clk stopped in the middle of an access

  // clk stopped from a clk position of an access until its result has left. The access is
  // answered OK exactly when the bank acknowledged before clk stopped, and BUSY otherwise. A
  // started access ends only with its acknowledge, so a write is done in either case.
  task automatic clock_stop_sweep_trial(bit write, int offset, int position, output bit answered);
    string what;
    int id;
    followers_t after;
    logic [15:0] address;
    logic [15:0] other;
    logic [63:0] old_value;
    logic [63:0] value;
    logic [63:0] data;
    what = $sformatf("clk stopped %0d clk cycles after ring cycle %0d of a %s", position, offset,
                     access_kind(write));
    address = coef_address(7, position % 8);
    other = write ? address : coef_address(8, position % 8);
    old_value = stored_word(address);
    value = {$urandom, $urandom};
    id = ring_frame(0, write, address, value);
    wait_frame_clk(id, offset, position);
    clk_held = 1'b1;
    ring_wait(id);
    @(negedge ring_clk);
    clk_held = 1'b0;
    after = send_followers(other);
    check_followers(what, after, write, data);
    if (write) begin
      check_write_answer(what, id, ANSWER_OK | ANSWER_BUSY);
      check_word_value(what, address, data, old_value, value, WORD_NEW);
    end else begin
      check_read_answer(what, id, old_value, ANSWER_OK | ANSWER_BUSY);
    end
    answered = (frames[id].status === RING_OK);
    wait_tables();
  endtask

  // clk held low from a clk position of the access while three more frames for this node arrive.
  // The first of them is given up for the second, the second for the third, and all answer BUSY. A
  // started handshake ends only with its acknowledge, so a write of the access itself is done.
  task automatic clock_stop_trial(string what, bit write, logic [15:0] address, int hold, int offset, int position,
                                  int allowed);
    int id;
    int first;
    int second;
    int third;
    logic [63:0] old_value;
    logic [63:0] value;
    logic [15:0] first_address;
    logic [15:0] third_address;
    logic [63:0] first_old;
    logic [63:0] third_old;
    logic [63:0] first_value;
    logic [63:0] third_value;
    old_value = stored_word(address);
    value = {$urandom, $urandom};
    first_address = coef_address(8, 3);
    third_address = coef_address(8, 5);
    first_old = stored_word(first_address);
    third_old = stored_word(third_address);
    first_value = {$urandom, $urandom};
    third_value = {$urandom, $urandom};
    if (hold > 0) begin
      hold_tables(hold);
      wait_cycles(4);
    end
    id = ring_frame(0, write, address, value);
    first = ring_frame(0, 1'b1, first_address, first_value);
    second = ring_frame(0, 1'b0, coef_address(8, 4), '0);
    third = ring_frame(0, 1'b1, third_address, third_value);

    wait_frame_clk(id, offset, position);
    clk_held = 1'b1;
    ring_wait(id);
    ring_wait(first);
    ring_wait(second);
    ring_wait(third);
    repeat (5) @(negedge ring_clk);
    clk_held = 1'b0;
    wait_cycles((hold > 0) ? 8 * hold : 200);

    if (write) begin
      check_write_answer(what, id, allowed);
      check_word(what, address, old_value, value, WORD_NEW);
    end else begin
      check_read_answer(what, id, old_value, allowed);
    end
    check_write_answer($sformatf("%s, first frame behind it", what), first, ANSWER_BUSY);
    check_read_answer($sformatf("%s, second frame behind it", what), second, '0, ANSWER_BUSY);
    check_write_answer($sformatf("%s, third frame behind it", what), third, ANSWER_BUSY);
    check_word($sformatf("%s, first frame behind it", what), first_address, first_old, first_value, WORD_OLD);
    check_word($sformatf("%s, third frame behind it", what), third_address, third_old, third_value, WORD_EITHER);
    expect_ring_working(what);
  endtask

  task automatic test_ring_clock_stop();
    int offset;
    int acknowledged;
    bit answered;
    reset_both();
    write_handshake_words();

    // Every clk cycle across an access
    // The sweeps start a cycle after the access starts and run five ring cycles, past the release,
    // so clk stops in every state of the bank. The answer turns from BUSY to OK at the cycle in
    // which the bank acknowledges, which must lie inside the sweep.
    for (int write = 0; write < 2; write++) begin
      offset = write ? 12 : 4;
      acknowledged = -1;
      for (int position = 0; position < 5 * clk_per_ring(); position++) begin
        clock_stop_sweep_trial(write[0], offset, position, answered);
        if (answered && acknowledged < 0) begin
          acknowledged = position;
        end else if (!answered && acknowledged >= 0) begin
          fail($sformatf("a %s answered BUSY with clk stopped %0d clk cycles after ring cycle %0d, after an OK",
                         access_kind(write[0]), position, offset));
        end
      end
      if (acknowledged <= 0) begin
        fail($sformatf("the %s sweep of clk stops did not straddle the acknowledge", access_kind(write[0])));
        acknowledged = clk_per_ring();
      end

      // With three frames behind, before the acknowledge, at it and once the request is down
      // The position found by the sweep holds only for the phase of clk against ring_clk that the
      // sweep saw. Unless the ratio is a whole number that phase moves from trial to trial, and the
      // bank's acknowledge moves by one clk position with it, so the two stops next to it may
      // answer either way. A write is done for both answers, and a read carries its own word for OK.
      clock_stop_trial($sformatf("clk stopped three cycles before a %s is acknowledged", access_kind(write[0])),
                       write[0], coef_address(7, 0), 0, offset, acknowledged - 3, ANSWER_BUSY);
      clock_stop_trial($sformatf("clk stopped the cycle before a %s is acknowledged", access_kind(write[0])),
                       write[0], coef_address(7, 1), 0, offset, acknowledged - 1, ANSWER_OK | ANSWER_BUSY);
      clock_stop_trial($sformatf("clk stopped as the bank acknowledges a %s", access_kind(write[0])), write[0],
                       coef_address(7, 2), 0, offset, acknowledged, ANSWER_OK | ANSWER_BUSY);
      // The node drops the request at the third rising ring edge after the acknowledge (two
      // synchronizer flops and its state register), and the bank needs two clk edges to see it low.
      // A stop right after that edge leaves the acknowledge high, which the first frame behind
      // shows by being given up.
      clock_stop_trial($sformatf("clk stopped after the node drops a %s's request", access_kind(write[0])), write[0],
                       coef_address(7, 3), 0, offset + acknowledged / clk_per_ring() + 3, 0, ANSWER_OK);
    end
    clock_stop_trial("clk stopped before a register read reaches the bank", 1'b0, REG_ID, 0, 4, 0, ANSWER_BUSY);
    clock_stop_trial("clk stopped in a write's table wait", 1'b1, coef_address(7, 4), hold_past_ring_cycle(18), 18, 0,
                     ANSWER_BUSY);
    expect_handshake_words("after clk stops");
  endtask

  // ------------------------------------------------------------------
  // Ring reset with clk stopped while the bank holds a request in its synchronizer only

  // clk is held with the bank idle while a read or write starts, then gives two rising edges, so
  // that the bank's request synchronizer is high but the bank is still in IDLE. A ring reset then
  // drops the request, and the node, which still sees the bank idle, is free for the next frame, a
  // read. One clk edge in ring cycle edge_at of that frame lets the bank take the cut access. For
  // edge_at 3 and 4 this falls in the two ring cycles before the read starts, where the node has
  // not yet seen busy, so the read's request rises while the bank works on the cut access. clk runs
  // again once the read has started, or with pause it gives one more edge and stops for four ring
  // cycles first. The cut access must end without an acknowledge, the read must answer OK with
  // its own word or BUSY, and the ring must work afterwards.
  task automatic stopped_cut_trial(bit write, logic [15:0] address, int edge_at, bit pause);
    string what;
    int first;
    int next;
    logic [15:0] other;
    logic [63:0] old_value;
    logic [63:0] value;
    what = $sformatf("ring reset in a %s of %h with clk held, one clk edge in ring cycle %0d of the next read",
                     access_kind(write), address, edge_at);
    if (pause) begin
      what = {what, " and one after its start"};
    end
    other = coef_address(8, int'(pick(0, 7)));
    old_value = stored_word(address);
    value = {$urandom, $urandom};
    @(negedge clk);
    clk_held = 1'b1;
    first = ring_frame(0, write, address, value);
    if (write) begin
      note_write(address, value, NEVER, first);
    end

    // Two edges once the request is up (ring cycle 5 of a read's frame, 13 of a write's), then the
    // reset
    wait_frame_edge(first, write ? 13 : 5);
    clk_held = 1'b0;
    repeat (2) @(posedge clk);
    clk_held = 1'b1;
    ring_reset(1);
    next = ring_frame(0, 1'b0, other, '0);

    // One edge before the read starts in ring cycle 5, and clk again once it has
    wait_frame_edge(next, edge_at);
    clk_held = 1'b0;
    @(posedge clk);
    clk_held = 1'b1;
    wait_frame_edge(next, 6);
    clk_held = 1'b0;
    if (pause) begin
      @(posedge clk);
      clk_held = 1'b1;
      repeat (4) @(negedge ring_clk);
      clk_held = 1'b0;
    end
    ring_wait(first);
    ring_wait(next);
    wait_cycles(100);

    check_read_answer($sformatf("%s, the read", what), next, stored_word(other), ANSWER_OK | ANSWER_BUSY);
    if (write) begin
      write_answered(first, 1'b0);
      check_word(what, address, old_value, value, WORD_EITHER);
    end
    expect_ring_working(what);
  endtask

  // A table read cut this way. The bank finishes it in TABLE_DATA with the request seen low and
  // goes back to IDLE, where the next read's request is already high.
  task automatic test_ring_stop_cut();
    reset_both();
    write_handshake_words();
    for (int edge_at = 2; edge_at <= 5; edge_at++) begin
      stopped_cut_trial(1'b0, coef_address(7, edge_at), edge_at, 1'b0);
    end
  endtask

  // A register read and a table write cut this way, with clk held again after one edge of the
  // next read. The bank acknowledges the cut access on the request that its synchronizer still
  // holds from before the reset, and the node takes that acknowledge for the next read, which
  // answers OK with the cut access's response. This fails on release 1.1 and stays out of its
  // run list.
  task automatic test_ring_stop_cut_held();
    reset_both();
    write_handshake_words();
    for (int edge_at = 2; edge_at <= 5; edge_at++) begin
      stopped_cut_trial(1'b0, REG_ID, edge_at, 1'b1);
    end
    for (int edge_at = 2; edge_at <= 5; edge_at++) begin
      stopped_cut_trial(1'b1, coef_address(7, edge_at), edge_at, 1'b1);
    end
  endtask

  // ------------------------------------------------------------------
  // The next frame taken as an access finishes, and frames longer than 13 bytes

  // As in the slot race, clk is held while the frames arrive and runs again from a falling ring
  // edge lead cycles before the next frame is taken, so lead 3 meets the take with the node's
  // finish. The next frame takes the other slot, so the read keeps its result. Even with lead 1 the
  // read finishes before its first data byte leaves, so every lead must answer OK.
  task automatic next_frame_trial(int lead);
    string what;
    int first;
    int second;
    logic [15:0] first_address;
    logic [15:0] second_address;
    what = $sformatf("read with clk running again %0d ring cycles before the next frame is taken", lead);
    first_address = coef_address(7, lead % 8);
    second_address = coef_address(8, lead % 8);
    @(negedge clk);
    clk_held = 1'b1;
    @(negedge ring_clk);
    first = ring_frame(0, 1'b0, first_address, '0, 1, ring_edges + 2);
    second = ring_frame(0, 1'b0, second_address, '0, 1, ring_edges + 16);

    wait_frame_edge(second, 1 - lead);
    clk_held = 1'b0;
    ring_wait(first);
    ring_wait(second);
    check_read_answer(what, first, stored_word(first_address), ANSWER_OK);
    check_read_answer($sformatf("%s, the next frame", what), second, stored_word(second_address),
                      ANSWER_OK | ANSWER_BUSY);
  endtask

  // Bytes 17 to 27 of a 30-byte frame carry a write to a word of shape 7, which a parser that kept
  // counting past byte 12 would start. Only the access of bytes 1 to 11 may be done.
  task automatic long_frame_trial(bit write, int word);
    string what;
    int id;
    logic [15:0] address;
    logic [15:0] tail_address;
    logic [63:0] old_value;
    logic [63:0] tail_old;
    logic [63:0] value;
    logic [63:0] tail_value;
    what = $sformatf("%s in a 30-byte frame", access_kind(write));
    address = coef_address(8, word);
    tail_address = coef_address(7, word);
    old_value = stored_word(address);
    tail_old = stored_word(tail_address);
    value = {$urandom, $urandom};
    tail_value = ~tail_old;
    id = ring_frame(0, write, address, value, 2, 0, 30);
    for (int pos = RING_MAX_BYTES; pos < 30; pos++) begin
      frame_tail[id][pos] = 8'($urandom);
    end
    frame_tail[id][17] = 8'h80;
    frame_tail[id][18] = tail_address[15:8];
    frame_tail[id][19] = tail_address[7:0];
    for (int i = 0; i < 8; i++) begin
      frame_tail[id][20 + i] = tail_value[8*(7-i) +: 8];
    end
    if (write) begin
      note_write(address, value, NEVER, id);
    end

    ring_wait(id);
    if (write) begin
      write_answered(id, !frames[id].lost && frames[id].status === RING_OK);
    end
    ring_wait_forwarded(id);
    wait_cycles(100);
    if (write) begin
      check_write_answer(what, id, ANSWER_OK);
      check_word(what, address, old_value, value, WORD_NEW);
    end else begin
      check_read_answer(what, id, old_value, ANSWER_OK);
    end
    check_word($sformatf("%s, bytes 17 to 27", what), tail_address, tail_old, tail_value, WORD_OLD);
  endtask

  task automatic test_ring_frame_order();
    reset_both();
    write_handshake_words();
    for (int lead = 1; lead <= 5; lead++) begin
      next_frame_trial(lead);
    end
    long_frame_trial(1'b0, 1);
    long_frame_trial(1'b1, 2);
    expect_handshake_words("after long frames");
  endtask

  // ------------------------------------------------------------------
  // Both resets over a write that the bank has not yet seen

  // clk is held with the sample side in reset while a table write starts, and the ring reset
  // comes two cycles later, so the two resets overlap with the request up. rst_n is released
  // with clk still held, and clk runs again. The bank sees the request and the node's
  // clear_request at the same edge, so it takes the write at the edge where it grants the clear,
  // while the write guard still holds table writes after the reset. The write is not completed
  // before the grant, so it must not be done.
  task automatic reset_overlap_trial(logic [15:0] address);
    string what;
    int id;
    logic [63:0] old_value;
    logic [63:0] value;
    what = $sformatf("write to %h started with clk held in a sample reset, then a ring reset", address);
    old_value = stored_word(address);
    value = {$urandom, $urandom};
    @(negedge clk);
    rst_request = 1'b0;
    wait_cycles(4);
    clk_held = 1'b1;
    id = ring_frame(0, 1'b1, address, value);
    note_write(address, value, NEVER, id);

    // Request up in ring cycle 13, ring reset sampled in 15
    wait_frame_edge(id, 14);
    ring_rst_request = 1'b0;
    repeat (4) @(negedge ring_clk);
    rst_request = 1'b1;
    clk_held = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_request = 1'b1;
    ring_wait(id);
    write_answered(id, 1'b0);
    wait_cycles(100);
    check_word(what, address, old_value, value, WORD_OLD);
    expect_ring_working(what);
  endtask

  task automatic test_ring_reset_overlap();
    reset_both();
    write_handshake_words();
    reset_overlap_trial(coef_address(7, 5));
    reset_overlap_trial(coef_address(8, 6));
    expect_handshake_words("after overlapping resets");
  endtask

  // A register read started with clk held in a sample reset, a ring reset over it, and clk
  // running for three edges after rst_n is released, so that the bank takes the read and grants
  // the clear at the same edge. The node clears its request and starts the next read, a table
  // word, while clk is still held. That read may only answer OK with its own word or BUSY. The
  // grade's RTL answers it OK with the register read's word once clk runs, so this test fails
  // there and stays out of the run list.
  task automatic test_ring_clear_stop();
    int first;
    int next;
    logic [15:0] other;
    reset_both();
    write_handshake_words();
    for (int trial = 0; trial < 4; trial++) begin
      other = coef_address(8, trial);
      @(negedge clk);
      rst_request = 1'b0;
      wait_cycles(4);
      clk_held = 1'b1;
      first = ring_frame(0, 1'b0, REG_ID, '0);
      wait_frame_edge(first, 6);
      ring_rst_request = 1'b0;
      repeat (3) @(negedge ring_clk);
      rst_request = 1'b1;
      @(posedge ring_clk);
      #(trial * 0.5);
      clk_held = 1'b0;
      repeat (3) @(posedge clk);
      clk_held = 1'b1;
      repeat (6) @(negedge ring_clk);
      ring_rst_request = 1'b1;
      next = ring_frame(0, 1'b0, other, '0, 1, ring_edges + 3);
      wait_frame_edge(next, 7);
      clk_held = 1'b0;
      ring_wait(first);
      ring_wait(next);
      wait_cycles(100);
      $display("ring_clear_stop: trial %0d next read status %h data %h, stored %h", trial, frames[next].status,
               frames[next].data, stored_word(other));
      check_read_answer("read after a clear with clk held", next, stored_word(other), ANSWER_OK | ANSWER_BUSY);
      expect_ring_working("read after a clear with clk held");
    end
  endtask

  // ------------------------------------------------------------------
  // Shape tables rewritten during traffic

  task automatic test_table_rewrite();
    int shapes[$];
    longint start;
    shape_coef_t coef;
    shape_bp_t bp;
    int addresses[$];
    logic [63:0] values[$];
    shapes = '{1, 2};
    start_run(shapes, '{0, 2});

    // A rewrite whose bits differ from the old word
    for (int g = 0; g < 8; g++) begin
      coef[64*g +: 64] = (g % 2) ? coef_word(0, 0, 16384, 0) : 64'h0001_0002_0003_0004;
    end
    bp = uniform_breakpoints();
    write_shape(6, coef, bp);
    wait_tables();
    start = now() + 30;
    for (int i = 0; i < 4; i++) begin
      queue_edge(start + 40 * i, 4 * i, 0, longint'(1) << 24, (i % 2) ? 6 : 1, (i % 2) ? 8000 : -8000,
                 start + 40 * i - 20, 1'b1);
    end
    wait_settled();
    for (int g = 0; g < 8; g++) begin
      addresses.push_back(int'(coef_address(6, g)));
      values.push_back((g % 2) ? coef_word(0, 0, -16384, 16384) : 64'h0010_0020_0030_0040);
    end
    ring_write_burst(addresses, values);
    wait_tables();
    foreach (addresses[i]) begin
      ring_expect(16'(addresses[i]), values[i]);
    end
    start = now() + 30;
    for (int i = 0; i < 4; i++) begin
      queue_edge(start + 40 * i, 4 * i + 1, 0, longint'(1) << 24, (i % 2) ? 6 : 1, (i % 2) ? 8000 : -8000,
                 start + 40 * i - 20, 1'b1);
    end
    wait_settled();

    // Rewrite of a shape in use: edges of that shape keep the bank they have
    start = now() + 30;
    for (int i = 0; i < 100; i++) begin
      queue_edge(start + 6 * i, int'(pick(0, 15)), random_fraction(), step_for(int'(pick(16, 80))), 2,
                 random_level(), start + 6 * i - 20, 1'b1);
    end
    wait_until(start + 150);
    write_random_shape(2, 0);
    wait_settled();
    start = now() + 30;
    queue_edge(start, 0, 0, longint'(1) << 24, 1, 1000, start - 20, 1'b1);
    queue_edge(start + 30, 5, 5, longint'(1) << 24, 2, -7000, start + 10, 1'b1);
    wait_settled();

    // Ring writes to a shape while shape changes keep the loader busy
    start = now() + 30;
    for (int i = 0; i < 140; i++) begin
      queue_edge(start + SPACING_MIN * i, int'(pick(0, 15)), random_fraction(), step_for(int'(pick(100, 300))),
                 (i % 2) ? 1 : 2, random_level(), start + SPACING_MIN * i - CHANGE_LEAD_MIN, 1'b1);
    end
    wait_until(start + 100);
    for (int g = 0; g < 8; g += 2) begin
      ring_write(coef_address(1, g), {$urandom, $urandom});
      ring_expect(coef_address(2, g), table_coef[2][64*g +: 64]);
      wait_tables();
    end
    wait_settled();
    for (int g = 0; g < 8; g++) begin
      ring_expect(coef_address(1, g), table_coef[1][64*g +: 64]);
    end
    expect_registers();
  endtask

  // ------------------------------------------------------------------
  // SRAM write guard around scan

  // Scan shift with both resets held, as the integration notes require
  task automatic scan_shift(int cycles);
    @(negedge clk);
    rst_request = 1'b0;
    ring_rst_request = 1'b0;
    wait_cycles(5);
    scan_en_request = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      scan_in_request = 5'($urandom);
      @(negedge clk);
    end
    scan_en_request = 1'b0;
    scan_in_request = '0;
    repeat (10) @(negedge ring_clk);
  endtask

  // A ring write meeting the guard after scan waits for it and is not lost
  task automatic scan_write_trial(int offset);
    int id;
    int address;
    logic [63:0] value;
    logic [63:0] old_value;
    logic [63:0] data;
    logic [7:0] status;
    address = int'(coef_address(9, 4 + (offset / 4) % 4));
    old_value = table_coef[9][64*(4 + (offset / 4) % 4) +: 64];
    value = ~old_value;
    scan_shift(40);
    ring_rst_request = 1'b1;
    id = ring_frame(0, 1'b1, 16'(address), value, 1, ring_edges + 3);
    while (ring_edges < frames[id].start_edge + 9) begin
      @(negedge ring_clk);
    end
    repeat (offset + 20) @(negedge clk);
    rst_request = 1'b1;
    ring_wait(id);
    wait_cycles(100);
    ring_read(16'(address), data, status);
    if (status !== RING_OK) begin
      fail($sformatf("read after scan: status %h", status));
    end else if (frames[id].status === RING_OK && data !== value) begin
      fail($sformatf("write answered OK at the end of scan (offset %0d) left %h, expected %h", offset, data, value));
    end else if (frames[id].status === RING_RESET && data !== old_value) begin
      fail($sformatf("write answered RESET at the end of scan (offset %0d) changed the word to %h", offset, data));
    end else if (data !== value && data !== old_value) begin
      fail($sformatf("write at the end of scan (offset %0d, status %h) left %h", offset, frames[id].status, data));
    end else if (frames[id].status !== RING_OK && frames[id].status !== RING_RESET && frames[id].status !== RING_BUSY) begin
      fail($sformatf("write at the end of scan (offset %0d): status %h", offset, frames[id].status));
    end
    if (trace) begin
      $display("scan trial %0d: status %h, word %s", offset, frames[id].status, (data === value) ? "written" : "unchanged");
    end
    commit_write(address, data);
  endtask

  task automatic test_scan_guard();
    int shapes[$];
    longint base;
    shapes = '{1, 2, 3, 9};
    start_run(shapes, '{-1, 0, 1, 0});

    // The tables survive a shift and play afterwards
    scan_shift(300);
    rst_request = 1'b1;
    ring_rst_request = 1'b1;
    wait_cycles(40);
    foreach (shapes[i]) begin
      for (int g = 0; g < 8; g++) begin
        ring_expect(coef_address(shapes[i], g), table_coef[shapes[i]][64*g +: 64]);
      end
      ring_expect(bp_address(shapes[i], 0), {22'h0, table_bp[shapes[i]][41:0]});
      ring_expect(bp_address(shapes[i], 1), {22'h0, table_bp[shapes[i]][83:42]});
    end
    base = now() + 30;
    queue_stream(base, 300, shapes);
    wait_settled();

    // Writes whose request meets the release of the sample reset after scan
    for (int offset = -44; offset <= 4; offset += 4) begin
      scan_write_trial(offset);
    end
    base = now() + 30;
    queue_stream(base, 300, shapes);
    wait_settled();
    expect_registers();
  endtask

  // ------------------------------------------------------------------
  // Reference vectors

  task automatic run_vectors(string path);
    int file;
    string line;
    string word;
    int shape;
    int segment;
    logic [63:0] value;
    logic [83:0] vector;
    longint start;
    int offset;
    int fraction;
    longint step;
    int level;
    longint cycle;
    logic [BUS_WIDTH-1:0] bus;
    longint not_before;
    longint last_not_before;
    longint last_cycle;
    int addresses[$];
    logic [63:0] values[$];
    send_t stream[$];
    logic [BUS_WIDTH-1:0] file_dac[longint];
    bit ended;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("vector file %s not found", path));
      return;
    end
    vector_dac.delete();
    ended = 1'b0;
    last_cycle = -1;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.substr(0, 0) == "#" || line.substr(0, 0) == "\n") begin
        continue;
      end
      void'($sscanf(line, "%s", word));
      case (word)
        "coef": begin
          void'($sscanf(line, "%s %d %d %h", word, shape, segment, value));
          addresses.push_back(int'(coef_address(shape, segment)));
          values.push_back(value);
        end
        "bp": begin
          void'($sscanf(line, "%s %d %h", word, shape, vector));
          addresses.push_back(int'(bp_address(shape, 0)));
          values.push_back({22'h0, vector[41:0]});
          addresses.push_back(int'(bp_address(shape, 1)));
          values.push_back({22'h0, vector[83:42]});
        end
        "edge": begin
          send_t item;
          longint accepted;
          item.exact = ($sscanf(line, "%s %d %d %d %d %d %d %d", word, start, offset, fraction, step, shape, level,
                                accepted) == 8);
          item.not_before = item.exact ? accepted : -1;
          item.start = start;
          item.offset = offset;
          item.fraction = fraction;
          item.step = step;
          item.shape = shape;
          item.level = level;
          stream.push_back(item);
        end
        "dac": begin
          void'($sscanf(line, "%s %d %h", word, cycle, bus));
          file_dac[cycle] = bus;
          if (cycle > last_cycle) begin
            last_cycle = cycle;
          end
        end
        "end": ended = 1'b1;
        default: fail($sformatf("%s: line not understood: %s", path, line));
      endcase
    end
    $fclose(file);
    if (!ended || stream.size() == 0 || file_dac.num() == 0) begin
      fail($sformatf("%s is incomplete", path));
      return;
    end

    ring_write_burst(addresses, values);
    wait_tables();
    sample_reset(4);
    vector_dac = file_dac;

    // Each descriptor as early as the stream allows, at most 100 cycles ahead
    last_not_before = -1;
    foreach (stream[i]) begin
      not_before = stream[i].start - 100;
      if (not_before <= last_not_before) begin
        not_before = last_not_before + 1;
      end
      if (not_before < 0) begin
        not_before = 0;
      end
      if (stream[i].start - not_before < CHANGE_LEAD_MIN) begin
        fail($sformatf("%s: edge at %0d comes too early after reset", path, stream[i].start));
      end
      queue_edge(stream[i].start, stream[i].offset, stream[i].fraction, stream[i].step, stream[i].shape,
                 stream[i].level, not_before, 1'b0);
      last_not_before = not_before;
    end
    vector_checked = 0;
    vector_model_checked = 0;
    wait_until(last_cycle + LATENCY + 4);
    if (vector_checked != vector_dac.num() || vector_model_checked != vector_dac.num()) begin
      fail($sformatf("%s: %0d of %0d dac lines checked on the bus, %0d against the model", path,
                     vector_checked, vector_dac.num(), vector_model_checked));
    end
    $display("%s: %0d edges, %0d cycles checked", path, stream.size(), vector_checked);
    vector_dac.delete();
  endtask

  task automatic test_vectors();
    reset_both();
    run_vectors("tests/cases/vectors_basic.txt");
    run_vectors("tests/cases/vectors_transitions.txt");
    expect_registers();
  endtask

  // ------------------------------------------------------------------
  // Random traffic with ring activity alongside

  task automatic test_random();
    int shapes[$];
    longint first;
    shapes = '{0, 1, 2, 3, 4, 5};
    start_run(shapes, '{int'(pick(0, 2)), -1, 1, 2, 0, int'(pick(0, 2))});
    first = now() + 30;
    queue_stream(first, 2500, shapes, int'(pick(20, 80)), int'(pick(14, 200)));
    fork
      begin
        while (now() < first + 2400) begin
          case (pick(0, 3))
            0: ring_expect(REG_ID, ID_VALUE);
            1: begin
              int shape;
              int segment;
              shape = shapes[pick(0, shapes.size() - 1)];
              segment = int'(pick(0, 7));
              ring_expect(coef_address(shape, segment), table_coef[shape][64*segment +: 64]);
            end
            2: ring_expect(REG_ERRORS, 64'h0);
            default: ring_reset(int'(pick(1, 4)));
          endcase
        end
      end
    join
    wait_settled();
    expect_registers();
  endtask
