// Edge setup and phase accumulator
//
// An issued edge is turned into the start phase of lane 2t (P0 + 2t D), the
// start phase of lane 2t+1 and the reload value start + 16 D, over two setup
// stages. The accumulator follows lane 2t of the current edge: it reloads in the
// cycle after the edge's start cycle, then advances by 16 D a cycle and holds once
// it is at or past 2^32. Its add is split at bit 20 with the carry between the
// halves registered, and the lane copy adds that carry back in. In the start
// cycle every lane picks the new edge or the current one by its index against the
// edge's first lane, and takes that edge's phase, levels and bank.
module eps_phase
  import eps_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic [2:0]                         tile_index,
  input  logic                               edge_valid,
  input  logic [PHASE_WIDTH-1:0]             edge_phase,
  input  logic [STEP_WIDTH-1:0]              edge_step,
  input  logic [4:0]                         edge_first_lane,
  input  logic [SAMPLE_WIDTH-1:0]            edge_level,
  input  logic                               edge_bank,
  output logic [1:0][PHASE_WIDTH-1:0]        lane_phase,
  output logic [1:0]                         lane_active,
  output logic [1:0]                         lane_bank,
  output logic [1:0][SAMPLE_WIDTH-1:0]       lane_old_level,
  output logic [1:0][SAMPLE_WIDTH-1:0]       lane_new_level
);

  // Lane ownership and tile offset
  logic [4:0]             even_lane;
  logic [4:0]             odd_lane;
  logic [1:0]             edge_owns;
  logic [PHASE_WIDTH-1:0] tile_offset;

  assign even_lane = {1'b0, tile_index, 1'b0};
  assign odd_lane = {1'b0, tile_index, 1'b1};
  assign edge_owns[0] = even_lane >= edge_first_lane;
  assign edge_owns[1] = odd_lane >= edge_first_lane;
  assign tile_offset = PHASE_WIDTH'(edge_step) * PHASE_WIDTH'(even_lane);

  // Setup stage 2: start phase of lane 2t
  logic                    setup_valid_s2;
  logic [PHASE_WIDTH-1:0]  setup_start_s2;
  logic [STEP_WIDTH-1:0]   setup_step_s2;
  logic [1:0]              setup_owns_s2;
  logic [SAMPLE_WIDTH-1:0] setup_level_s2;
  logic                    setup_bank_s2;

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_valid_s2 <= 1'b0;
    end else begin
      setup_valid_s2 <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    setup_start_s2 <= edge_phase + tile_offset;
    setup_step_s2 <= edge_step;
    setup_owns_s2 <= edge_owns;
    setup_level_s2 <= edge_level;
    setup_bank_s2 <= edge_bank;
  end

  // Setup stage 3: start of lane 2t+1 and reload value
  logic                    setup_valid_s3;
  logic [PHASE_WIDTH-1:0]  setup_start_s3;
  logic [PHASE_WIDTH-1:0]  setup_start_odd_s3;
  logic [PHASE_WIDTH-1:0]  setup_reload_s3;
  logic [STEP_WIDTH-1:0]   setup_step_s3;
  logic [1:0]              setup_owns_s3;
  logic [SAMPLE_WIDTH-1:0] setup_level_s3;
  logic                    setup_bank_s3;
  logic [PHASE_WIDTH-1:0]  setup_step_wide;

  assign setup_step_wide = PHASE_WIDTH'(setup_step_s2);

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_valid_s3 <= 1'b0;
    end else begin
      setup_valid_s3 <= setup_valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    setup_start_s3 <= setup_start_s2;
    setup_start_odd_s3 <= setup_start_s2 + setup_step_wide;
    setup_reload_s3 <= setup_start_s2 + (setup_step_wide << 4);
    setup_step_s3 <= setup_step_s2;
    setup_owns_s3 <= setup_owns_s2;
    setup_level_s3 <= setup_level_s2;
    setup_bank_s3 <= setup_bank_s2;
  end

  // Current edge
  logic                    current_active_q;
  logic [STEP_WIDTH-1:0]   current_step_q;
  logic [SAMPLE_WIDTH-1:0] current_old_level_q;
  logic [SAMPLE_WIDTH-1:0] current_new_level_q;
  logic                    current_bank_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_active_q <= 1'b0;
      current_new_level_q <= '0;
    end else if (setup_valid_s3) begin
      current_active_q <= 1'b1;
      current_new_level_q <= setup_level_s3;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_valid_s3) begin
      current_step_q <= setup_step_s3;
      current_old_level_q <= current_new_level_q;
      current_bank_q <= setup_bank_s3;
    end
  end

  // Accumulator loop
  // Both registers load the same next state. phase_loop_q feeds only the loop
  // adders, the end detect and the select, and phase_lane_q feeds the lanes, so
  // synthesis must keep them apart.
  // The state is the phase less a pending carry into bit PHASE_SPLIT. The end
  // detect reads the high half without that carry, so it can fire one cycle after
  // the phase reaches 2^32. The held phase then stays below 2^33 + 2^20, where
  // every lane outputs the new level whatever its position bits.
  localparam int PHASE_SPLIT = 20;
  localparam int HIGH_WIDTH = PHASE_WIDTH - PHASE_SPLIT;

  typedef struct packed {
    logic                             carry;
    logic [PHASE_WIDTH-1:PHASE_SPLIT] high;
    logic [PHASE_SPLIT-1:0]           low;
  } split_phase_t;

  split_phase_t           phase_loop_q;
  split_phase_t           phase_lane_q;
  split_phase_t           phase_advanced;
  split_phase_t           phase_reload;
  split_phase_t           phase_next;
  logic [PHASE_WIDTH-1:0] phase_increment;
  logic                   phase_ended;

  assign phase_increment = PHASE_WIDTH'(current_step_q) << 4;
  assign phase_reload = split_phase_t'({1'b0, setup_reload_s3});
  assign phase_ended = !phase_loop_q.high[PHASE_WIDTH-1] && (phase_loop_q.high[33] || phase_loop_q.high[32]);

  always_comb begin
    {phase_advanced.carry, phase_advanced.low} = {1'b0, phase_loop_q.low}
                                                 + {1'b0, phase_increment[PHASE_SPLIT-1:0]};
    phase_advanced.high = phase_loop_q.high + phase_increment[PHASE_WIDTH-1:PHASE_SPLIT]
                          + HIGH_WIDTH'(phase_loop_q.carry);
  end

  always_comb begin
    if (setup_valid_s3) begin
      phase_next = phase_reload;
    end else if (phase_ended) begin
      phase_next = phase_loop_q;
    end else begin
      phase_next = phase_advanced;
    end
  end

  always_ff @(posedge clk) begin
    phase_loop_q <= phase_next;
    phase_lane_q <= phase_next;
  end

  // Lane phases of the current edge
  // Lane 2t+1 adds D to the stored phase with two carries into the high half, the
  // pending one and the one out of its own low half. Both high sums are formed
  // and the low carry picks one, so the resolve adds no depth after that carry.
  logic [PHASE_WIDTH-1:0]                step_wide;
  logic [PHASE_SPLIT:0]                  odd_low_sum;
  logic [1:0][PHASE_WIDTH-1:PHASE_SPLIT] odd_high_sum;
  logic [1:0][PHASE_WIDTH-1:0]           current_phase;

  assign step_wide = PHASE_WIDTH'(current_step_q);
  assign odd_low_sum = {1'b0, phase_lane_q.low} + {1'b0, step_wide[PHASE_SPLIT-1:0]};
  assign odd_high_sum[0] = phase_lane_q.high + step_wide[PHASE_WIDTH-1:PHASE_SPLIT]
                           + HIGH_WIDTH'(phase_lane_q.carry);
  assign odd_high_sum[1] = phase_lane_q.high + step_wide[PHASE_WIDTH-1:PHASE_SPLIT]
                           + HIGH_WIDTH'(phase_lane_q.carry) + HIGH_WIDTH'(1);
  assign current_phase[0] = {phase_lane_q.high + HIGH_WIDTH'(phase_lane_q.carry), phase_lane_q.low};
  assign current_phase[1] = {odd_high_sum[odd_low_sum[PHASE_SPLIT]], odd_low_sum[PHASE_SPLIT-1:0]};

  // Lane select, stage 3
  logic [1:0]                  lane_owned_by_new;
  logic [1:0][PHASE_WIDTH-1:0] new_phase;

  assign lane_owned_by_new = setup_valid_s3 ? setup_owns_s3 : 2'b00;
  assign new_phase[0] = setup_start_s3;
  assign new_phase[1] = setup_start_odd_s3;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_owned_by_new[lane]) begin
        lane_phase[lane] = new_phase[lane];
        lane_active[lane] = 1'b1;
        lane_bank[lane] = setup_bank_s3;
        lane_old_level[lane] = current_new_level_q;
        lane_new_level[lane] = setup_level_s3;
      end else begin
        lane_phase[lane] = current_phase[lane];
        lane_active[lane] = current_active_q;
        lane_bank[lane] = current_bank_q;
        lane_old_level[lane] = current_old_level_q;
        lane_new_level[lane] = current_new_level_q;
      end
    end
  end

endmodule
