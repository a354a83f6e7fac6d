// Released against split accumulator loop: the same edges into both, lane samples compared
module phase_compare_tb;
  import eps_pkg::*;

  localparam longint PHASE_END = 64'd1 << 32;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = !clk;

  // Edge inputs, shared by every tile index
  logic                    edge_valid = 1'b0;
  logic [PHASE_WIDTH-1:0]  edge_phase = '0;
  logic [STEP_WIDTH-1:0]   edge_step = '0;
  logic [4:0]              edge_first_lane = '0;
  logic [SAMPLE_WIDTH-1:0] edge_level = '0;
  logic                    edge_bank = 1'b0;

  // Bank contents, shared by both lane copies
  logic [1:0][BREAKPOINTS*BP_WIDTH-1:0]       bank_breakpoints;
  logic [1:0][SEGMENTS-1:0][4*COEF_WIDTH-1:0] bank_coefficients;
  logic [1:0]                                 bank_valid;

  // Step of the current edge
  logic [STEP_WIDTH-1:0] edge_step_current = '0;

  // Counts
  int failures = 0;
  longint differing_small = 0;
  longint differing_large = 0;
  longint compared = 0;

  function automatic bit lane_ended(logic [PHASE_WIDTH-1:0] phase);
    return !phase[PHASE_WIDTH-1] && (phase[33] || phase[32]);
  endfunction

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic [1:0][PHASE_WIDTH-1:0]  released_phase;
    logic [1:0]                   released_active;
    logic [1:0]                   released_bank;
    logic [1:0][SAMPLE_WIDTH-1:0] released_old_level;
    logic [1:0][SAMPLE_WIDTH-1:0] released_new_level;
    logic [1:0][PHASE_WIDTH-1:0]  split_phase;
    logic [1:0]                   split_active;
    logic [1:0]                   split_bank;
    logic [1:0][SAMPLE_WIDTH-1:0] split_old_level;
    logic [1:0][SAMPLE_WIDTH-1:0] split_new_level;
    logic [1:0][SAMPLE_WIDTH-1:0] released_sample;
    logic [1:0][SAMPLE_WIDTH-1:0] split_sample;

    eps_phase_released u_released (
      .clk(clk),
      .reset(reset),
      .tile_index(3'(tile)),
      .edge_valid(edge_valid),
      .edge_phase(edge_phase),
      .edge_step(edge_step),
      .edge_first_lane(edge_first_lane),
      .edge_level(edge_level),
      .edge_bank(edge_bank),
      .lane_phase(released_phase),
      .lane_active(released_active),
      .lane_bank(released_bank),
      .lane_old_level(released_old_level),
      .lane_new_level(released_new_level)
    );

    eps_phase u_split (
      .clk(clk),
      .reset(reset),
      .tile_index(3'(tile)),
      .edge_valid(edge_valid),
      .edge_phase(edge_phase),
      .edge_step(edge_step),
      .edge_first_lane(edge_first_lane),
      .edge_level(edge_level),
      .edge_bank(edge_bank),
      .lane_phase(split_phase),
      .lane_active(split_active),
      .lane_bank(split_bank),
      .lane_old_level(split_old_level),
      .lane_new_level(split_new_level)
    );

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      eps_lane u_released_lane (
        .clk(clk),
        .reset(reset),
        .phase(released_phase[lane]),
        .active(released_active[lane]),
        .bank(released_bank[lane]),
        .old_level(released_old_level[lane]),
        .new_level(released_new_level[lane]),
        .bank_breakpoints(bank_breakpoints),
        .bank_coefficients(bank_coefficients),
        .bank_valid(bank_valid),
        .sample(released_sample[lane])
      );

      eps_lane u_split_lane (
        .clk(clk),
        .reset(reset),
        .phase(split_phase[lane]),
        .active(split_active[lane]),
        .bank(split_bank[lane]),
        .old_level(split_old_level[lane]),
        .new_level(split_new_level[lane]),
        .bank_breakpoints(bank_breakpoints),
        .bank_coefficients(bank_coefficients),
        .bank_valid(bank_valid),
        .sample(split_sample[lane])
      );
    end

    // Lane inputs and samples
    // A phase may differ only where both are at or past 2^32, which the lane
    // treats as the end of the edge.
    always @(negedge clk) begin
      if (!reset) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (released_sample[lane] !== split_sample[lane]) begin
            failures++;
            if (failures <= 10) begin
              $display("tile %0d lane %0d, %0t: sample %0d released, %0d split", tile, lane, $time,
                       $signed(released_sample[lane]), $signed(split_sample[lane]));
            end
          end
          if (released_active[lane] !== split_active[lane] || released_bank[lane] !== split_bank[lane]
              || released_old_level[lane] !== split_old_level[lane]
              || released_new_level[lane] !== split_new_level[lane]) begin
            failures++;
            if (failures <= 10) begin
              $display("tile %0d lane %0d, %0t: edge fields differ", tile, lane, $time);
            end
          end
          if (released_active[lane]) begin
            compared++;
            if (released_phase[lane] !== split_phase[lane]) begin
              if (!lane_ended(released_phase[lane]) || !lane_ended(split_phase[lane])) begin
                failures++;
                if (failures <= 10) begin
                  $display("tile %0d lane %0d, %0t: phase %h released, %h split", tile, lane, $time,
                           released_phase[lane], split_phase[lane]);
                end
              end else if (edge_step_current < (1 << 16)) begin
                differing_small++;
              end else begin
                differing_large++;
              end
            end
          end
        end
      end
    end
  end

  // Stimulus
  int     edge_count;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 100_000_000) begin
      $display("PHASE COMPARE FAIL: watchdog");
      $finish;
    end
  end

  function automatic longint pick_step();
    int unsigned choice = $urandom_range(99);
    if (choice < 30) return longint'($urandom_range(1 << 28, 1 << 22));
    if (choice < 40) return longint'(1) << 28;
    if (choice < 60) return longint'($urandom_range(1 << 17, 1 << 15));
    if (choice < 75) return longint'($urandom_range((1 << 16) + 64, (1 << 16) - 64));
    if (choice < 80) return longint'($urandom_range(1 << 15, 1 << 14));
    if (choice < 85) return 0;
    return longint'($urandom_range(1 << 28, 1));
  endfunction

  task automatic random_banks();
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < BREAKPOINTS; i++) begin
        bank_breakpoints[b][i*BP_WIDTH +: BP_WIDTH] = BP_WIDTH'($urandom);
      end
      for (int s = 0; s < SEGMENTS; s++) begin
        bank_coefficients[b][s] = {$urandom, $urandom};
      end
    end
    bank_valid = 2'($urandom);
  endtask

  task automatic issue(longint step, output longint start);
    int unsigned position = $urandom_range(16383);
    start = -((longint'(position) * step) >>> 10);
    @(negedge clk);
    edge_valid = 1'b1;
    edge_phase = PHASE_WIDTH'(start);
    edge_step = STEP_WIDTH'(step);
    edge_first_lane = 5'(position / 1024 + ((position % 1024) != 0));
    edge_level = SAMPLE_WIDTH'($urandom);
    edge_bank = 1'($urandom);
    edge_step_current = STEP_WIDTH'(step);
    @(negedge clk);
    edge_valid = 1'b0;
  endtask

  // Cycles from issue until lane 0 of tile 0 reaches 2^32, the latest of the tiles
  function automatic longint cycles_to_end(longint step, longint start);
    longint reload = start + 16 * step;
    if (step == 0) return 200;
    if (reload >= PHASE_END) return 3;
    return 3 + (PHASE_END - reload + 16 * step - 1) / (16 * step);
  endfunction

  initial begin
    longint step;
    longint start;
    longint wait_cycles;
    if (!$value$plusargs("edges=%d", edge_count)) begin
      edge_count = 1500;
    end
    random_banks();
    repeat (4) @(negedge clk);
    reset = 1'b0;

    for (int index = 0; index < edge_count; index++) begin
      step = pick_step();
      issue(step, start);
      if (index % 97 == 0) begin
        random_banks();
      end
      if (index == edge_count / 2) begin
        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        continue;
      end

      // Next edge: at once, at a random point, or around the end of this one
      case ($urandom_range(9))
        0: wait_cycles = 0;
        1, 2: wait_cycles = $urandom_range(40);
        default: begin
          wait_cycles = cycles_to_end(step, start) + $urandom_range(12) - 6;
        end
      endcase
      if (step != 0 && step < (1 << 14)) begin
        wait_cycles = $urandom_range(300);
      end
      if (wait_cycles > 0) begin
        repeat (wait_cycles) @(negedge clk);
      end
    end
    repeat (40) @(negedge clk);

    $display("phase compare: %0d edges, %0d active lane cycles, %0d with another phase past 2^32 (%0d with 16 D' below 2^20)",
             edge_count, compared, differing_small + differing_large, differing_small);
    if (differing_small == 0 || differing_large == 0) begin
      $display("PHASE COMPARE FAIL: no late end detect seen for both step ranges");
    end else if (failures != 0) begin
      $display("PHASE COMPARE FAIL: %0d mismatches", failures);
    end else begin
      $display("PHASE COMPARE PASS");
    end
    $finish;
  end

endmodule
