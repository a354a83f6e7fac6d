// Self-checking top-level testbench of the edge pulse synthesizer

module eps_tb;

  import eps_pkg::*;
  import eps_tb_model::*;

  localparam int BUS_WIDTH = LANES * SAMPLE_WIDTH;
  localparam int HISTORY = 64;
  localparam int RING_HISTORY = 64;

  // How a lane is checked
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_EITHER = 1;
  localparam int CHECK_NONE = 2;

  // Edges after a broken input rule are checked only where they have reached their level
  localparam int MODE_FULL = 0;
  localparam int MODE_LEVEL_ONLY = 1;

  // What dac_data must show in a cycle
  localparam int KIND_NONE = 0;
  localparam int KIND_UNCHECKED = 1;
  localparam int KIND_ZERO = 2;
  localparam int KIND_MODEL = 3;
  localparam int KIND_OLD = 4;

  // Ports

  logic clk;
  logic rst_n;
  logic desc_valid;
  logic desc_ready;
  logic [DESC_WIDTH-1:0] desc_data;
  logic [BUS_WIDTH-1:0] dac_data;
  logic ring_clk;
  logic ring_rst_n;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  eps_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .dac_data(dac_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options

  string test_name;
  int seed;
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  int errors = 0;
  int error_prints = 0;
  bit trace = 1'b0;

  function automatic void read_options();
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      ring_period_ns = 10.0;
    end
    ring_phase_ns = 0.25 + 0.1 * (seed % 7);
    trace = $test$plusargs("trace");
  endfunction

  // Failure reporting

  function automatic void fail(string text);
    errors++;
    if (error_prints < 30) begin
      error_prints++;
      $display("ERROR %0t: %s", $realtime, text);
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return $urandom_range(high, low);
  endfunction

  function automatic bit chance(int percent);
    return ($urandom_range(99, 0) < percent);
  endfunction

  // ------------------------------------------------------------------
  // Model state of the sample domain

  typedef struct {
    longint start;
    int offset;
    int fraction;
    longint raw_step;
    int shape;
    int level;
    longint accepted;
    longint step;
    longint phase;
    int lane;
    bit change;
    int load;
    int old_level;
    int mode;
    bit dropped;
    bit issued;
    bit broken;
    bit timed;
    longint valid_from;
  } edge_t;

  edge_t edges[$];
  int pending[$];
  int current_edge;
  int previous_edge;
  int last_shape;
  int last_load;
  bit change_issued;
  longint last_change_issue;
  longint issued_count;
  longint dropped_count;
  logic [3:0] error_bits;
  longint last_issue_cycle;
  longint last_start;
  int catch_up;

  // Table as written, and each load's copy of it
  shape_coef_t table_coef[32];
  shape_bp_t table_bp[32];
  bit [9:0] table_known[32];
  shape_coef_t load_coef[$];
  shape_bp_t load_bp[$];
  shape_coef_t load_coef_alt[$];
  shape_bp_t load_bp_alt[$];
  bit load_either[$];
  bit load_saw_main[$];
  bit load_saw_alt[$];
  int load_shape[$];

  // Ring writes not yet taken into the table; due is far away until the status is back
  int write_address[$];
  logic [63:0] write_value[$];
  realtime write_due[$];
  int write_frame[$];

  // Reference vectors
  logic [BUS_WIDTH-1:0] vector_dac[longint];
  longint vector_checked = 0;
  longint vector_model_checked = 0;

  // Expected samples of recent cycles
  longint expect_cycle[HISTORY];
  int expect_value[HISTORY][LANES];
  int expect_alt[HISTORY][LANES];
  int expect_load[HISTORY][LANES];
  int expect_check[HISTORY][LANES];

  // Cycle numbering
  bit armed = 1'b0;
  bit first_reset_done = 1'b0;
  bit previous_low = 1'b0;
  int old_cycles_left = 0;
  bit old_valid = 1'b0;
  int old_index_now = 0;
  int stash_value[2][LANES];
  int stash_alt[2][LANES];
  int stash_load[2][LANES];
  int stash_check[2][LANES];
  longint stash_cycle[2];
  bit count_valid = 1'b0;
  longint count_now = 0;
  int kind_now = KIND_NONE;

  // Figures
  longint window_from = -1;
  longint window_to = -1;
  longint window_lanes = 0;
  longint window_cycles = 0;
  realtime window_start_time = 0.0;
  realtime window_end_time = 0.0;
  longint first_bus_nonzero = -1;
  longint first_model_nonzero = -1;
  longint mismatch_cycles = 0;

  // Sender
  typedef struct {
    longint start;
    int offset;
    int fraction;
    longint step;
    int shape;
    int level;
    longint not_before;
    bit exact;
    bit timed;
  } send_t;

  send_t send_queue[$];
  send_t presented;
  bit presenting = 1'b0;
  bit ghost_in_reset = 1'b0;
  longint accepted_total = 0;

  // desc_ready must be high below these counts; they leave room for the registered ready and
  // for retirement a few cycles after issue
  localparam int READY_HELD_ROOM = 126;
  localparam int READY_CHANGE_ROOM = 15;

  // Scenario tasks set these requests and the processes below copy them to the ports a little
  // after the falling clock edge. Writes from class methods do not wake continuous assignments
  // in every simulator, which a netlist relies on.
  logic rst_request = 1'b1;
  logic ring_rst_request = 1'b1;
  logic scan_en_request = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in_request = '0;

  always @(negedge clk) begin
    #(period_ns / 10.0);
    rst_n = rst_request;
    scan_en = scan_en_request;
    scan_in = scan_in_request;
  end

  always @(negedge ring_clk) begin
    #(period_ns / 10.0);
    ring_rst_n = ring_rst_request;
  end

  initial begin
    rst_n = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    ring_rst_n = 1'b1;
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int i = 0; i < HISTORY; i++) begin
      expect_cycle[i] = -1;
    end
    for (int i = 0; i < 32; i++) begin
      table_known[i] = '0;
      table_coef[i] = '0;
      table_bp[i] = '0;
    end
  end

  // Table model

  function automatic void apply_write(int address, logic [63:0] value,
                                      inout shape_coef_t coef[32], inout shape_bp_t bp[32]);
    int shape;
    if (address >= REG_COEF_BASE && address < REG_COEF_BASE + 256) begin
      shape = (address - REG_COEF_BASE) / 8;
      coef[shape][64*((address - REG_COEF_BASE) % 8) +: 64] = value;
    end else if (address >= REG_BP_BASE && address < REG_BP_BASE + 64) begin
      shape = (address - REG_BP_BASE) / 2;
      if ((address - REG_BP_BASE) % 2 == 0) begin
        bp[shape][41:0] = value[41:0];
      end else begin
        bp[shape][83:42] = value[41:0];
      end
    end
  endfunction

  function automatic void commit_write(int address, logic [63:0] value);
    int shape;
    apply_write(address, value, table_coef, table_bp);
    if (address >= REG_COEF_BASE && address < REG_COEF_BASE + 256) begin
      shape = (address - REG_COEF_BASE) / 8;
      table_known[shape][(address - REG_COEF_BASE) % 8] = 1'b1;
    end else if (address >= REG_BP_BASE && address < REG_BP_BASE + 64) begin
      shape = (address - REG_BP_BASE) / 2;
      table_known[shape][8 + (address - REG_BP_BASE) % 2] = 1'b1;
    end
  endfunction

  localparam realtime NEVER = 1.0e15;
  localparam realtime WRITE_SETTLE_NS = 100.0;

  function automatic void note_write(int address, logic [63:0] value, realtime due, int frame = -1);
    write_address.push_back(address);
    write_value.push_back(value);
    write_due.push_back(due);
    write_frame.push_back(frame);
  endfunction

  function automatic void write_answered(int frame, bit taken);
    foreach (write_frame[i]) begin
      if (write_frame[i] == frame) begin
        if (taken) begin
          write_due[i] = $realtime + WRITE_SETTLE_NS;
        end else begin
          write_address.delete(i);
          write_value.delete(i);
          write_due.delete(i);
          write_frame.delete(i);
        end
        return;
      end
    end
  endfunction

  function automatic void settle_writes();
    while (write_due.size() > 0 && write_due[0] <= $realtime) begin
      commit_write(write_address[0], write_value[0]);
      void'(write_address.pop_front());
      void'(write_value.pop_front());
      void'(write_due.pop_front());
      void'(write_frame.pop_front());
    end
  endfunction

  // The table with every write in flight already done
  function automatic void table_ahead(int shape, output shape_coef_t coef, output shape_bp_t bp);
    shape_coef_t coef_all[32];
    shape_bp_t bp_all[32];
    coef_all = table_coef;
    bp_all = table_bp;
    foreach (write_address[i]) begin
      apply_write(write_address[i], write_value[i], coef_all, bp_all);
    end
    coef = coef_all[shape];
    bp = bp_all[shape];
  endfunction

  function automatic int new_load(int shape);
    shape_coef_t coef;
    shape_bp_t bp;
    if (table_known[shape] != 10'h3ff) begin
      fail($sformatf("testbench uses shape %0d before writing all of it", shape));
    end
    load_coef.push_back(table_coef[shape]);
    load_bp.push_back(table_bp[shape]);
    table_ahead(shape, coef, bp);
    load_coef_alt.push_back(coef);
    load_bp_alt.push_back(bp);
    load_either.push_back((coef != table_coef[shape]) || (bp != table_bp[shape]));
    load_saw_main.push_back(1'b0);
    load_saw_alt.push_back(1'b0);
    load_shape.push_back(shape);
    return load_coef.size() - 1;
  endfunction

  // A load may take the table as it stands at acceptance or as it stands at issue
  function automatic void widen_load(int load);
    shape_coef_t coef;
    shape_bp_t bp;
    table_ahead(load_shape[load], coef, bp);
    if (coef != load_coef[load] || bp != load_bp[load]) begin
      load_coef_alt[load] = coef;
      load_bp_alt[load] = bp;
      load_either[load] = 1'b1;
    end
  endfunction

  // Model of the sequencer

  function automatic void model_reset();
    edges.delete();
    pending.delete();
    current_edge = -1;
    previous_edge = -1;
    last_shape = -1;
    last_load = -1;
    change_issued = 1'b0;
    issued_count = 0;
    dropped_count = 0;
    error_bits = '0;
    last_issue_cycle = -1000;
    last_start = -1000;
    catch_up = 0;
    first_bus_nonzero = -1;
    first_model_nonzero = -1;
  endfunction

  function automatic void model_accept(send_t item, longint cycle);
    edge_t e;
    longint lead;
    e.start = item.start;
    e.offset = item.offset;
    e.fraction = item.fraction;
    e.raw_step = item.step;
    e.shape = item.shape;
    e.level = item.level;
    e.accepted = cycle;
    e.step = clamp_step(item.step);
    e.phase = start_phase(item.offset, item.fraction, item.step);
    e.lane = first_lane(item.offset, item.fraction);
    e.mode = MODE_FULL;
    e.dropped = 1'b0;
    e.issued = 1'b0;
    e.broken = 1'b0;
    e.timed = item.timed;
    e.valid_from = -1;
    e.old_level = 0;
    e.change = (last_shape < 0) || (item.shape != last_shape);
    if (e.change) begin
      e.load = new_load(item.shape);
    end else begin
      e.load = last_load;
    end
    last_shape = item.shape;
    last_load = e.load;
    lead = item.start - cycle;
    if (item.step > longint'(STEP_MAX)) begin
      error_bits[ERR_STEP] = 1'b1;
    end
    if (e.change && lead < CHANGE_LEAD_MIN) begin
      error_bits[ERR_LEAD] = 1'b1;
      e.broken = !item.timed;
    end
    // A timed change finds the loader idle and its predecessor issued, so its load starts two
    // cycles after acceptance and the last word is first read by the lanes of cycle a + 9
    if (item.timed) begin
      if (!e.change) begin
        fail($sformatf("testbench timed the load of start %0d, which is no shape change", item.start));
      end
      e.valid_from = cycle + 9;
    end
    // Dropped for certain: start passed at acceptance, or not after an edge ahead of it
    if (lead <= 0 || item.start <= last_start) begin
      e.dropped = 1'b1;
      error_bits[ERR_LATE] = 1'b1;
      dropped_count++;
      if (e.broken) begin
        catch_up = 2;
      end
    end else if (lead < LEAD_MIN) begin
      fail($sformatf("testbench sent start %0d at cycle %0d, under the least lead", item.start, cycle));
    end
    if (trace) begin
      $display("%0t accept in cycle %0d: start %0d offset %0d fraction %0d step %h shape %0d level %0d%s%s",
               $realtime, cycle, e.start, e.offset, e.fraction, e.raw_step, e.shape, e.level,
               e.change ? " change" : "", e.dropped ? " dropped" : "");
    end
    edges.push_back(e);
    if (!e.dropped) begin
      pending.push_back(edges.size() - 1);
      last_start = e.start;
    end
  endfunction

  // Issue in cycle c and the expected samples of cycle c
  function automatic void model_cycle(longint cycle);
    int slot;
    bit issued_now;
    int owner;
    longint phase;
    int main_value;
    int alt_value;
    settle_writes();
    issued_now = 1'b0;
    if (pending.size() > 0 && edges[pending[0]].start < cycle) begin
      fail($sformatf("model lost the edge of cycle %0d", edges[pending[0]].start));
      void'(pending.pop_front());
    end
    if (pending.size() > 0 && edges[pending[0]].start == cycle) begin
      int index;
      index = pending.pop_front();
      issued_now = 1'b1;
      edges[index].issued = 1'b1;
      edges[index].old_level = (current_edge >= 0) ? edges[current_edge].level : 0;
      if (edges[index].change) begin
        if (change_issued && cycle - last_change_issue < SPACING_MIN) begin
          error_bits[ERR_SPACING] = 1'b1;
          edges[index].broken = 1'b1;
        end
        change_issued = 1'b1;
        last_change_issue = cycle;
        widen_load(edges[index].load);
      end
      // After a broken rule, samples are unspecified until the second good shape change
      if (edges[index].broken) begin
        catch_up = 2;
      end else if (edges[index].timed) begin
        catch_up = 0;
      end else if (catch_up > 0 && edges[index].change) begin
        catch_up--;
      end
      if (catch_up > 0) begin
        edges[index].mode = MODE_LEVEL_ONLY;
      end
      issued_count++;
      last_issue_cycle = cycle;
      if (trace) begin
        $display("%0t issue in cycle %0d: old level %0d%s", $realtime, cycle, edges[index].old_level,
                 (edges[index].mode == MODE_LEVEL_ONLY) ? " samples unspecified" : "");
      end
      previous_edge = current_edge;
      current_edge = index;
    end
    slot = int'(cycle % HISTORY);
    expect_cycle[slot] = cycle;
    for (int k = 0; k < LANES; k++) begin
      owner = current_edge;
      if (issued_now && k < edges[current_edge].lane) begin
        owner = previous_edge;
      end
      expect_check[slot][k] = CHECK_EXACT;
      expect_value[slot][k] = 0;
      expect_alt[slot][k] = 0;
      expect_load[slot][k] = -1;
      if (owner >= 0) begin
        phase = edges[owner].phase + (longint'(16) * (cycle - edges[owner].start) + k) * edges[owner].step;
        if (phase < 0) begin
          fail($sformatf("model gives a negative phase in cycle %0d lane %0d", cycle, k));
        end
        main_value = lane_value(phase, edges[owner].old_level, edges[owner].level,
                                load_coef[edges[owner].load], load_bp[edges[owner].load]);
        if (cycle < edges[owner].valid_from && phase < PHASE_END) begin
          main_value = edges[owner].old_level;
        end
        expect_value[slot][k] = main_value;
        if (edges[owner].mode == MODE_LEVEL_ONLY) begin
          expect_check[slot][k] = (phase >= PHASE_END) ? CHECK_EXACT : CHECK_NONE;
        end else if (load_either[edges[owner].load]) begin
          alt_value = lane_value(phase, edges[owner].old_level, edges[owner].level,
                                 load_coef_alt[edges[owner].load], load_bp_alt[edges[owner].load]);
          expect_alt[slot][k] = alt_value;
          expect_load[slot][k] = edges[owner].load;
          expect_check[slot][k] = CHECK_EITHER;
        end
        if (main_value != 0 && first_model_nonzero < 0) begin
          first_model_nonzero = cycle;
        end
      end
    end
    if (vector_dac.exists(cycle)) begin
      logic [BUS_WIDTH-1:0] model_bus;
      for (int k = 0; k < LANES; k++) begin
        model_bus[SAMPLE_WIDTH*k +: SAMPLE_WIDTH] = SAMPLE_WIDTH'(expect_value[slot][k]);
      end
      vector_model_checked++;
      if (model_bus !== vector_dac[cycle]) begin
        fail($sformatf("vector cycle %0d: testbench model %h, file %h", cycle, model_bus, vector_dac[cycle]));
      end
    end
  endfunction

  // Lane comparison against expected samples; returns the lanes that match
  function automatic int compare_lanes(longint cycle, logic [BUS_WIDTH-1:0] bus, int value[LANES],
                                       int alt[LANES], int load[LANES], int check[LANES]);
    int got;
    int matched;
    matched = 0;
    for (int k = 0; k < LANES; k++) begin
      got = lane_sample(bus, k);
      case (check[k])
        CHECK_EXACT: begin
          if (got == value[k]) begin
            matched++;
          end else begin
            fail($sformatf("cycle %0d lane %0d: expected %0d, dac_data has %0d", cycle, k, value[k], got));
          end
        end
        CHECK_EITHER: begin
          if (got == value[k] || got == alt[k]) begin
            matched++;
            if (got != alt[k]) begin
              load_saw_main[load[k]] = 1'b1;
            end
            if (got != value[k]) begin
              load_saw_alt[load[k]] = 1'b1;
            end
            if (load_saw_main[load[k]] && load_saw_alt[load[k]]) begin
              fail($sformatf("cycle %0d lane %0d: shape %0d plays a mix of old and new table words",
                             cycle, k, load_shape[load[k]]));
              load_saw_main[load[k]] = 1'b0;
            end
          end else begin
            fail($sformatf("cycle %0d lane %0d: expected %0d or %0d, dac_data has %0d",
                           cycle, k, value[k], alt[k], got));
          end
        end
        default: begin
          matched++;
        end
      endcase
    end
    return matched;
  endfunction

  // DAC bus check of one bus cycle
  function automatic void check_bus(int kind, int old_index, longint bus_cycle, logic [BUS_WIDTH-1:0] bus);
    longint cycle;
    int slot;
    int matched;
    if (kind == KIND_NONE) begin
      return;
    end
    if ($isunknown(bus)) begin
      if (kind != KIND_UNCHECKED || first_reset_done) begin
        fail($sformatf("dac_data unknown in bus cycle %0d: %h", bus_cycle, bus));
      end
      return;
    end
    if (kind == KIND_UNCHECKED) begin
      return;
    end
    if (kind == KIND_ZERO) begin
      if (bus != '0) begin
        fail($sformatf("dac_data not zero in reset: %h", bus));
      end
      return;
    end
    if (kind == KIND_OLD) begin
      void'(compare_lanes(stash_cycle[old_index], bus, stash_value[old_index], stash_alt[old_index],
                          stash_load[old_index], stash_check[old_index]));
      return;
    end
    if (bus != '0 && first_bus_nonzero < 0) begin
      first_bus_nonzero = bus_cycle;
    end
    cycle = bus_cycle - LATENCY;
    if (cycle < 0) begin
      matched = LANES;
      if (bus != '0) begin
        fail($sformatf("dac_data not zero before the first edge, bus cycle %0d: %h", bus_cycle, bus));
        matched = 0;
      end
    end else begin
      slot = int'(cycle % HISTORY);
      if (expect_cycle[slot] != cycle) begin
        fail($sformatf("no expected samples for cycle %0d", cycle));
        return;
      end
      if (vector_dac.exists(cycle)) begin
        vector_checked++;
        if (bus !== vector_dac[cycle]) begin
          fail($sformatf("vector cycle %0d: dac_data %h, file %h", cycle, bus, vector_dac[cycle]));
        end
      end
      matched = compare_lanes(cycle, bus, expect_value[slot], expect_alt[slot], expect_load[slot],
                              expect_check[slot]);
    end
    if (matched != LANES) begin
      mismatch_cycles++;
    end
    if (window_from >= 0 && bus_cycle >= window_from && (window_to < 0 || bus_cycle <= window_to)) begin
      if (window_cycles == 0) begin
        window_start_time = $realtime;
      end
      window_lanes += matched;
      window_cycles++;
      window_end_time = $realtime;
    end
  endfunction

  // The two cycles after the first reset edge still carry the old stream
  function automatic void stash_old(longint ending, bit valid);
    longint cycle;
    int slot;
    old_valid = valid;
    for (int i = 0; i < 2; i++) begin
      cycle = ending + 1 + i - LATENCY;
      stash_cycle[i] = cycle;
      slot = int'(cycle % HISTORY);
      for (int k = 0; k < LANES; k++) begin
        if (cycle < 0) begin
          stash_value[i][k] = 0;
          stash_check[i][k] = CHECK_EXACT;
        end else if (expect_cycle[slot] == cycle) begin
          stash_value[i][k] = expect_value[slot][k];
          stash_alt[i][k] = expect_alt[slot][k];
          stash_load[i][k] = expect_load[slot][k];
          stash_check[i][k] = expect_check[slot][k];
        end else begin
          old_valid = 1'b0;
        end
      end
    end
  endfunction

  // Sample-domain engine: one pass per rising clk edge

  // Descriptors held and shape changes waiting for the loader in a cycle, as upper bounds
  // A dropped descriptor leaves the head by max(a + 8, t + 1), where t is when the one ahead of it
  // left. A change's load launches at max(a + 2, retire of the change ahead + 1, launch ahead + 8)
  // and takes 8 cycles, so a long run of dropped changes waits far longer than its own lead.
  function automatic void ready_counts(longint cycle, output int held, output int changes);
    longint leave;
    longint gone;
    longint launch;
    longint change_gone;
    bit change_seen;
    held = 0;
    changes = 0;
    leave = -1000;
    launch = -1000;
    change_gone = -1000;
    change_seen = 1'b0;
    foreach (edges[i]) begin
      if (edges[i].dropped) begin
        gone = (edges[i].accepted + 8 > leave + 1) ? edges[i].accepted + 8 : leave + 1;
      end else begin
        gone = edges[i].start;
      end
      leave = gone;
      if (edges[i].accepted < cycle) begin
        if (edges[i].dropped) begin
          if (cycle < gone) begin
            held++;
          end
        end else if (!edges[i].issued || cycle - edges[i].start < 4) begin
          held++;
        end
      end
      if (edges[i].change) begin
        longint earliest;
        earliest = edges[i].accepted + 2;
        if (change_seen) begin
          if (change_gone + 1 > earliest) begin
            earliest = change_gone + 1;
          end
          if (launch + SEGMENTS > earliest) begin
            earliest = launch + SEGMENTS;
          end
        end
        launch = earliest;
        change_gone = gone;
        change_seen = 1'b1;
        if (edges[i].accepted < cycle && cycle < ((launch + SEGMENTS > gone) ? launch + SEGMENTS : gone) + 4) begin
          changes++;
        end
      end
    end
  endfunction

  localparam int SCAN_QUIET_CYCLES = 4;
  int scan_quiet = 0;

  always @(posedge clk) begin
    logic rst_sampled;
    logic valid_sampled;
    logic ready_sampled;
    logic [BUS_WIDTH-1:0] bus_sampled;
    bit transfer;
    longint ending;
    bit ending_valid;
    int ending_kind;
    int ending_old;

    rst_sampled = rst_n;
    valid_sampled = desc_valid;
    ready_sampled = desc_ready;
    bus_sampled = dac_data;

    // Scan shift
    // In a gate netlist the flip-flops shift test data while scan_en is high,
    // so the outputs carry it. Checks of the outputs resume once both resets,
    // held through the shift, have cleared the pipeline to the DAC register.
    if (scan_en !== 1'b0) begin
      scan_quiet = SCAN_QUIET_CYCLES;
    end else if (scan_quiet != 0) begin
      scan_quiet--;
    end
    ending = count_now;
    ending_valid = count_valid;
    ending_kind = kind_now;
    ending_old = old_index_now;

    // The ending cycle
    if (armed && scan_quiet == 0) begin
      check_bus(ending_kind, ending_old, ending, bus_sampled);
      if (previous_low || first_reset_done) begin
        if ($isunknown(ready_sampled)) begin
          fail("desc_ready unknown");
        end
        if ($isunknown(scan_out)) begin
          fail("scan_out unknown");
        end
      end
      if (previous_low && ready_sampled !== 1'b0) begin
        fail("desc_ready high in a cycle after rst_n was sampled low");
      end
      if (ending_valid && ending == 0 && !previous_low && ready_sampled !== 1'b1) begin
        fail("desc_ready low in the first cycle after reset");
      end
      if (ending_valid && ready_sampled === 1'b0 && !previous_low) begin
        int held;
        int changes;
        ready_counts(ending, held, changes);
        if (held < READY_HELD_ROOM && changes < READY_CHANGE_ROOM) begin
          fail($sformatf("desc_ready low in cycle %0d with %0d descriptors held and %0d shape changes waiting",
                         ending, held, changes));
        end
      end
    end

    // Handshake
    transfer = armed && rst_sampled && valid_sampled && (ready_sampled === 1'b1) && ending_valid;
    if (transfer) begin
      if (!presenting) begin
        fail("testbench transfer with nothing presented");
      end else begin
        if (presented.exact && presented.not_before != ending) begin
          fail($sformatf("descriptor for start %0d accepted in cycle %0d, not %0d",
                         presented.start, ending, presented.not_before));
        end
        model_accept(presented, ending);
        accepted_total++;
        presenting = 1'b0;
      end
    end

    // Reset and the next cycle's number
    if (!rst_sampled) begin
      if (!previous_low) begin
        old_cycles_left = 2;
        stash_old(ending, armed && first_reset_done && ending_valid && ending_kind == KIND_MODEL);
        send_queue.delete();
        presenting = 1'b0;
        model_reset();
      end
      count_valid = 1'b0;
      armed = 1'b1;
      kind_now = KIND_ZERO;
      previous_low = 1'b1;
    end else begin
      if (previous_low) begin
        count_now = 0;
        count_valid = 1'b1;
      end else if (count_valid) begin
        count_now++;
      end
      if (armed) begin
        kind_now = KIND_MODEL;
        first_reset_done = 1'b1;
        model_cycle(count_now);
      end
      previous_low = 1'b0;
    end
    if (old_cycles_left > 0) begin
      kind_now = old_valid ? KIND_OLD : KIND_UNCHECKED;
      old_index_now = 2 - old_cycles_left;
      old_cycles_left--;
    end

    // Sender
    if (!presenting && count_valid && send_queue.size() > 0 && send_queue[0].not_before <= count_now) begin
      presented = send_queue.pop_front();
      presenting = 1'b1;
    end
    if (presenting) begin
      desc_valid <= 1'b1;
      desc_data <= pack_descriptor(presented.start, presented.offset, presented.fraction, presented.step,
                                   presented.shape, presented.level);
    end else if (!rst_sampled && ghost_in_reset) begin
      desc_valid <= 1'b1;
      desc_data <= pack_descriptor(longint'(pick(20, 60)), pick(0, 15), 0, longint'(1) << 28,
                                   pick(0, 31), pick(1000, 8000));
    end else begin
      desc_valid <= 1'b0;
      desc_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // ------------------------------------------------------------------
  // Register ring

  localparam int RING_MAX_BYTES = 16;

  typedef struct {
    logic [7:0] bytes[RING_MAX_BYTES];
    int length;
    int gap;
    longint start_edge;
    bit taken;
    bit lost;
    longint lost_edge;
    bit done;
    logic [7:0] status;
    logic [63:0] data;
  } frame_t;

  frame_t frames[int];
  int frame_count = 0;
  int ring_queue[$];

  // Bytes of a long frame from RING_MAX_BYTES on, by frame and position
  logic [7:0] frame_tail[int][int];

  longint ring_edges = 0;
  logic [7:0] ring_in_history[RING_HISTORY];
  logic ring_frame_history[RING_HISTORY];
  int ring_id_history[RING_HISTORY];
  int ring_pos_history[RING_HISTORY];
  longint ring_low_edge = -1000;
  bit ring_armed = 1'b0;
  bit ring_idle_random = 1'b1;

  // Answers a scenario accepts for an access, and what a write must have left behind
  localparam int ANSWER_OK = 1;
  localparam int ANSWER_RESET = 2;
  localparam int ANSWER_BUSY = 4;
  localparam int WORD_OLD = 0;
  localparam int WORD_NEW = 1;
  localparam int WORD_EITHER = 2;

  logic [6:0] frame_command_low = 7'h00;
  int drive_id = -1;
  int drive_pos = 0;
  int drive_gap = 0;

  function automatic void ring_check_byte(longint edge_index, logic [7:0] out_data, logic out_frame);
    int slot;
    int id;
    int pos;
    logic [7:0] expected;
    slot = int'((edge_index - RING_FORWARD_CYCLES) % RING_HISTORY);
    // Bytes that were in the node at a reset edge are lost
    if (ring_low_edge >= edge_index - RING_FORWARD_CYCLES) begin
      if (out_data !== 8'h00 || out_frame !== 1'b0) begin
        fail($sformatf("ring output %b %h, expected zero after a ring reset", out_frame, out_data));
      end
      return;
    end
    if ($isunknown({out_data, out_frame})) begin
      fail("ring output unknown");
      return;
    end
    if (edge_index - RING_FORWARD_CYCLES < 1) begin
      return;
    end
    id = ring_id_history[slot];
    pos = ring_pos_history[slot];
    expected = ring_in_history[slot];
    if (out_frame !== ring_frame_history[slot]) begin
      fail($sformatf("ring frame bit %b, expected %b (frame %0d byte %0d)", out_frame,
                     ring_frame_history[slot], id, pos));
      return;
    end
    if (id < 0) begin
      if (out_data !== expected) begin
        fail($sformatf("ring idle byte %h forwarded as %h", expected, out_data));
      end
      return;
    end
    if (pos == 0) begin
      expected = expected - 8'd1;
    end else if (frames[id].taken && !(frames[id].lost && frames[id].lost_edge < edge_index - RING_FORWARD_CYCLES)) begin
      if (pos >= 4 && pos <= 11 && frames[id].bytes[1][7] == 1'b0) begin
        frames[id].data[8*(11-pos) +: 8] = out_data;
        return;
      end
      if (pos == 12) begin
        frames[id].status = out_data;
        if (!frames[id].lost) begin
          frames[id].done = 1'b1;
        end
        return;
      end
    end
    if (out_data !== expected) begin
      fail($sformatf("ring frame %0d byte %0d: expected %h, ring_out_data has %h", id, pos, expected, out_data));
    end
  endfunction

  localparam int RING_SCAN_QUIET_CYCLES = 2;
  int ring_scan_quiet = 0;

  always @(posedge ring_clk) begin
    int slot;
    logic ring_rst_sampled;
    ring_rst_sampled = ring_rst_n;
    ring_edges++;
    slot = int'(ring_edges % RING_HISTORY);
    ring_in_history[slot] = ring_in_data;
    ring_frame_history[slot] = ring_in_frame;
    ring_id_history[slot] = (ring_in_frame === 1'b1) ? drive_id : -1;
    ring_pos_history[slot] = drive_pos;

    // Scan shift moves test data through the forward pipeline of a netlist
    if (scan_en !== 1'b0) begin
      ring_scan_quiet = RING_SCAN_QUIET_CYCLES;
    end else if (ring_scan_quiet != 0) begin
      ring_scan_quiet--;
    end

    if (ring_armed && ring_scan_quiet == 0) begin
      ring_check_byte(ring_edges, ring_out_data, ring_out_frame);
    end

    if (!ring_rst_sampled) begin
      ring_armed = 1'b1;
      ring_low_edge = ring_edges;
      foreach (frames[id]) begin
        if (!frames[id].done && !frames[id].lost && frames[id].start_edge >= 0 && frames[id].start_edge <= ring_edges) begin
          frames[id].lost = 1'b1;
          frames[id].lost_edge = ring_edges;
        end
      end
    end

    if (ring_in_frame === 1'b1 && drive_pos == 0 && drive_id >= 0) begin
      frames[drive_id].taken = ring_rst_sampled && (frames[drive_id].bytes[0] == 8'h00);
      if (!ring_rst_sampled) begin
        frames[drive_id].lost = 1'b1;
        frames[drive_id].lost_edge = ring_edges;
      end
    end

    // Next byte
    if (drive_id >= 0 && drive_pos < frames[drive_id].length - 1) begin
      drive_pos++;
    end else begin
      if (drive_id >= 0) begin
        drive_gap = frames[drive_id].gap;
        drive_id = -1;
      end
      if (drive_gap > 0) begin
        drive_gap--;
      end else if (ring_queue.size() > 0 && frames[ring_queue[0]].start_edge <= ring_edges + 1) begin
        drive_id = ring_queue.pop_front();
        drive_pos = 0;
        frames[drive_id].start_edge = ring_edges + 1;
      end
    end
    if (drive_id >= 0) begin
      ring_in_frame <= 1'b1;
      ring_in_data <= (drive_pos < RING_MAX_BYTES) ? frames[drive_id].bytes[drive_pos]
                                                   : frame_tail[drive_id][drive_pos];
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= ring_idle_random ? 8'($urandom) : 8'h00;
    end
  end

  // While a scenario holds it, clk stays low from its next falling edge, then resumes on its own grid
  bit clk_held = 1'b0;

  // Scenarios and the tasks they share, as class methods so that each is built once
  class Bench;

    // Ring frames

    function automatic frame_t build_frame(int hop, bit write, logic [15:0] address, logic [63:0] data,
                                           int gap, longint start_edge, int length);
      frame_t frame;
      for (int i = 0; i < RING_MAX_BYTES; i++) begin
        frame.bytes[i] = 8'($urandom);
      end
      frame.length = length;
      frame.bytes[0] = 8'(hop);
      frame.bytes[1] = {write, frame_command_low};
      frame.bytes[2] = address[15:8];
      frame.bytes[3] = address[7:0];
      for (int i = 0; i < 8; i++) begin
        frame.bytes[4 + i] = write ? data[8*(7-i) +: 8] : 8'($urandom);
      end
      frame.gap = gap;
      frame.start_edge = (start_edge == 0) ? -1 : start_edge;
      frame.taken = 1'b0;
      frame.lost = 1'b0;
      frame.lost_edge = -1;
      frame.done = 1'b0;
      frame.status = 8'hxx;
      frame.data = '0;
      return frame;
    endfunction

    function automatic int ring_frame(int hop, bit write, logic [15:0] address, logic [63:0] data,
                                      int gap = 1, longint start_edge = 0, int length = RING_FRAME_BYTES);
      frame_count++;
      frames[frame_count] = build_frame(hop, write, address, data, gap, start_edge, length);
      ring_queue.push_back(frame_count);
      return frame_count;
    endfunction

    task automatic ring_wait(int id);
      int waited;
      if (frames[id].bytes[0] != 8'h00 || frames[id].length < RING_FRAME_BYTES) begin
        ring_wait_forwarded(id);
        return;
      end
      waited = 0;
      while (!frames[id].done && !frames[id].lost) begin
        @(negedge ring_clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("ring frame %0d never came back", id));
          return;
        end
      end
    endtask

    task automatic ring_wait_forwarded(int id);
      int waited;
      waited = 0;
      while (frames[id].start_edge < 0 || ring_edges < frames[id].start_edge + frames[id].length + RING_FORWARD_CYCLES + 1) begin
        @(negedge ring_clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("ring frame %0d was never sent", id));
          return;
        end
      end
    endtask

    // A write the model takes into its table a little after its status
    task automatic ring_write(logic [15:0] address, logic [63:0] data, logic [7:0] expected = RING_OK,
                              bit track = 1'b1);
      int id;
      id = ring_frame(0, 1'b1, address, data);
      if (track) begin
        note_write(address, data, NEVER, id);
      end
      ring_wait(id);
      if (track) begin
        write_answered(id, !frames[id].lost && frames[id].status === RING_OK);
      end
      if (frames[id].lost) begin
        fail($sformatf("ring write to %h lost", address));
        return;
      end
      if (frames[id].status !== expected) begin
        fail($sformatf("ring write to %h: status %h, expected %h", address, frames[id].status, expected));
      end
    endtask

    task automatic ring_read(logic [15:0] address, output logic [63:0] data, output logic [7:0] status);
      int id;
      id = ring_frame(0, 1'b0, address, '0);
      ring_wait(id);
      data = frames[id].data;
      status = frames[id].status;
      if (frames[id].lost) begin
        status = 8'hff;
      end
    endtask

    task automatic ring_expect(logic [15:0] address, logic [63:0] expected, logic [63:0] mask = '1,
                               logic [7:0] expected_status = RING_OK);
      logic [63:0] data;
      logic [7:0] status;
      ring_read(address, data, status);
      if (status !== expected_status) begin
        fail($sformatf("ring read of %h: status %h, expected %h", address, status, expected_status));
      end else if (expected_status == RING_OK && (data & mask) !== (expected & mask)) begin
        fail($sformatf("ring read of %h: %h, expected %h", address, data, expected));
      end else if (expected_status != RING_OK && data !== '0) begin
        fail($sformatf("ring read of %h with status %h gives data %h", address, status, data));
      end
    endtask

    // Many writes back to back, then all their answers
    task automatic ring_write_burst(int addresses[$], logic [63:0] values[$]);
      int ids[$];
      foreach (addresses[i]) begin
        ids.push_back(ring_frame(0, 1'b1, 16'(addresses[i]), values[i]));
        note_write(addresses[i], values[i], NEVER, ids[i]);
      end
      foreach (ids[i]) begin
        ring_wait(ids[i]);
        write_answered(ids[i], !frames[ids[i]].lost && frames[ids[i]].status === RING_OK);
        if (frames[ids[i]].lost || frames[ids[i]].status !== RING_OK) begin
          fail($sformatf("ring write to %h: status %h", addresses[i], frames[ids[i]].status));
        end
      end
    endtask

    // ------------------------------------------------------------------
    // Scenario helpers

    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    function automatic longint now();
      return count_now;
    endfunction

    task automatic wait_until(longint cycle);
      while (!count_valid || count_now < cycle) begin
        @(negedge clk);
      end
    endtask

    task automatic sample_reset(int length);
      @(negedge clk);
      rst_request = 1'b0;
      repeat (length) @(negedge clk);
      rst_request = 1'b1;
    endtask

    task automatic ring_reset(int length);
      @(negedge ring_clk);
      ring_rst_request = 1'b0;
      repeat (length) @(negedge ring_clk);
      ring_rst_request = 1'b1;
    endtask

    task automatic reset_both();
      @(negedge clk);
      rst_request = 1'b0;
      ring_rst_request = 1'b0;
      repeat (3) @(negedge ring_clk);
      @(negedge clk);
      rst_request = 1'b1;
      @(negedge ring_clk);
      ring_rst_request = 1'b1;
      wait_cycles(4);
    endtask

    // Quiet ring and running clocks for the next test of a run
    task automatic end_of_test();
      clk_held = 1'b0;
      scan_en_request = 1'b0;
      rst_request = 1'b1;
      ring_rst_request = 1'b1;
      while (ring_queue.size() > 0 || drive_id >= 0) begin
        @(negedge ring_clk);
      end
      repeat (RING_FORWARD_CYCLES + 2) @(negedge ring_clk);
    endtask

    function automatic void queue_edge(longint start, int offset, int fraction, longint step, int shape,
                                       int level, longint not_before, bit exact = 1'b0, bit timed = 1'b0);
      send_t item;
      item.start = start;
      item.offset = offset;
      item.fraction = fraction;
      item.step = step;
      item.shape = shape;
      item.level = level;
      item.not_before = not_before;
      item.exact = exact;
      item.timed = timed;
      send_queue.push_back(item);
    endfunction

    task automatic wait_sent();
      while (send_queue.size() > 0 || presenting) begin
        @(negedge clk);
      end
    endtask

    // Wait until every queued edge has issued and its first samples reached the bus
    task automatic wait_settled(int extra = 40);
      wait_sent();
      while (pending.size() > 0) begin
        @(negedge clk);
      end
      wait_until(last_issue_cycle + LATENCY + extra);
    endtask

    // Shape contents

    function automatic logic [63:0] coef_word(int a3, int a2, int a1, int a0);
      return {16'(a3), 16'(a2), 16'(a1), 16'(a0)};
    endfunction

    function automatic shape_bp_t uniform_breakpoints();
      shape_bp_t bp;
      bp = '0;
      for (int i = 0; i < 7; i++) begin
        bp[12*i +: 12] = 12'(4096 * (i + 1) / 8);
      end
      return bp;
    endfunction

    function automatic void linear_shape(output shape_coef_t coef, output shape_bp_t bp);
      for (int g = 0; g < 8; g++) begin
        coef[64*g +: 64] = coef_word(0, 0, 16384, 0);
      end
      bp = uniform_breakpoints();
    endfunction

    // kind 0: gentle random cubics, 1: any 16-bit words, 2: overshoot
    function automatic void random_shape(int kind, output shape_coef_t coef, output shape_bp_t bp);
      int cuts[7];
      for (int g = 0; g < 8; g++) begin
        case (kind)
          0: coef[64*g +: 64] = coef_word(int'(pick(0, 8000)) - 4000, int'(pick(0, 8000)) - 4000,
                                          int'(pick(8000, 24000)), int'(pick(0, 4000)) - 2000);
          1: coef[64*g +: 64] = {$urandom, $urandom};
          default: coef[64*g +: 64] = coef_word(-31130 + int'(pick(0, 200)), 16384, 31130, int'(pick(0, 600)) - 300);
        endcase
      end
      for (int i = 0; i < 7; i++) begin
        cuts[i] = int'(pick(0, 4095));
      end
      if (kind != 1) begin
        cuts.sort();
      end
      if (chance(30)) begin
        cuts[pick(0, 6)] = 0;
        cuts[pick(0, 6)] = 4095;
      end
      bp = '0;
      for (int i = 0; i < 7; i++) begin
        bp[12*i +: 12] = 12'(cuts[i]);
      end
    endfunction

    task automatic write_shape(int shape, shape_coef_t coef, shape_bp_t bp);
      int addresses[$];
      logic [63:0] values[$];
      for (int g = 0; g < 8; g++) begin
        addresses.push_back(int'(coef_address(shape, g)));
        values.push_back(coef[64*g +: 64]);
      end
      addresses.push_back(int'(bp_address(shape, 0)));
      values.push_back({22'h0, bp[41:0]});
      addresses.push_back(int'(bp_address(shape, 1)));
      values.push_back({22'h0, bp[83:42]});
      ring_write_burst(addresses, values);
    endtask

    task automatic write_random_shape(int shape, int kind);
      shape_coef_t coef;
      shape_bp_t bp;
      if (kind < 0) begin
        linear_shape(coef, bp);
      end else begin
        random_shape(kind, coef, bp);
      end
      write_shape(shape, coef, bp);
    endtask

    // Wait until the table writes are in the model
    task automatic wait_tables();
      while (write_due.size() > 0) begin
        @(negedge clk);
      end
    endtask

    // Error bits, counts and status through the ring
    task automatic expect_registers(logic [3:0] error_mask = 4'hf);
      ring_expect(REG_ERRORS, {60'h0, error_bits}, {60'h0, error_mask});
      ring_expect(REG_ISSUED, {32'h0, 32'(issued_count)});
      ring_expect(REG_DROPPED, {32'h0, 32'(dropped_count)});
    endtask

    task automatic clear_errors();
      ring_write(REG_ERRORS, 64'hf, RING_OK, 1'b0);
      error_bits = '0;
      ring_expect(REG_ERRORS, 64'h0);
    endtask

    function automatic int random_level();
      case (pick(0, 9))
        0: return -8192;
        1: return 8191;
        2: return 0;
        default: return int'(pick(0, 16383)) - 8192;
      endcase
    endfunction

    function automatic int random_fraction();
      case (pick(0, 5))
        0: return 0;
        1: return 1;
        2: return 1023;
        3: return 512;
        default: return int'(pick(0, 1023));
      endcase
    endfunction

    // Step for an edge of about the given number of samples
    function automatic longint step_for(int samples);
      longint step;
      step = (longint'(1) << 32) / samples;
      return clamp_step(step);
    endfunction

    `include "eps_tb_tests.svh"

  endclass

  // ------------------------------------------------------------------
  // Watchdog and run

  // Every test of a run gets the full time of its own
  localparam realtime WATCHDOG_NS = 400000.0;
  realtime watchdog_end = WATCHDOG_NS;

  initial begin
    while ($realtime < watchdog_end) begin
      #(watchdog_end - $realtime);
    end
    fail("watchdog: run did not finish");
    finish_run();
  end

  // Tests run one after another under the name ring_handshake
  // start_phase checks the sample path. It runs here because the run list of the
  // sign-off is fixed at twelve runs.
  string handshake_tests[$] = '{"ring_timeout", "ring_reset_sample", "ring_slot_race", "ring_reset_phase",
                                "ring_scan_access", "ring_clock_stop", "ring_stop_cut",
                                "ring_frame_order", "ring_reset_overlap", "ring_clear_stop", "start_phase"};

  // +test takes one name or several separated by commas
  function automatic void test_list(string text, ref string names[$]);
    int from;
    string name;
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        name = text.substr(from, i - 1);
        if (name == "ring_handshake") begin
          foreach (handshake_tests[j]) begin
            names.push_back(handshake_tests[j]);
          end
        end else begin
          names.push_back(name);
        end
        from = i + 1;
      end
    end
  endfunction

  Bench bench;

  task automatic run_test(string name);
    case (name)
      "workload": bench.test_workload();
      "transitions": bench.test_transitions();
      "start_phase": bench.test_start_phase();
      "loader_window": bench.test_loader_window();
      "reset_sample": bench.test_reset_sample();
      "reset_ring": bench.test_reset_ring();
      "errors": bench.test_errors();
      "ring_access": bench.test_ring_access();
      "ring_frames": bench.test_ring_frames();
      "ring_timeout": bench.test_ring_timeout();
      "ring_reset_sample": bench.test_ring_reset_sample();
      "ring_slot_race": bench.test_ring_slot_race();
      "ring_reset_phase": bench.test_ring_reset_phase();
      "ring_scan_access": bench.test_ring_scan_access();
      "ring_clock_stop": bench.test_ring_clock_stop();
      "ring_stop_cut": bench.test_ring_stop_cut();
      "ring_stop_cut_held": bench.test_ring_stop_cut_held();
      "ring_frame_order": bench.test_ring_frame_order();
      "ring_reset_overlap": bench.test_ring_reset_overlap();
      "ring_clear_stop": bench.test_ring_clear_stop();
      "table_rewrite": bench.test_table_rewrite();
      "scan_guard": bench.test_scan_guard();
      "vectors": bench.test_vectors();
      "random": bench.test_random();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    string names[$];
    int errors_before;
    read_options();
    void'($urandom(seed));

    // Clocks, asynchronous to each other
    fork
      begin
        clk = 1'b0;
        #0.001;
        forever begin
          #(period_ns / 2.0);
          if (clk || !clk_held) begin
            clk = ~clk;
          end
        end
      end
      begin
        ring_clk = 1'b0;
        #(ring_phase_ns);
        forever begin
          #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
        end
      end
    join_none

    model_reset();
    bench = new;
    #1;
    test_list(test_name, names);
    foreach (names[i]) begin
      if (names.size() > 1) begin
        // Each test starts with both resets, once the frames of the one before have left
        bench.end_of_test();
        test_name = names[i];
        watchdog_end = $realtime + WATCHDOG_NS;
        errors_before = errors;
      end
      run_test(names[i]);
      if (names.size() > 1) begin
        $display("TEST %s %s", names[i], (errors == errors_before) ? "PASS" : "FAIL");
      end
    end
    finish_run();
  end

endmodule
