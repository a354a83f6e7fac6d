// Sample lane, from lane phase to the DAC output register
//
// The lane registers the phase, levels, bank and activity of the edge that owns
// it, picks a segment by phase bits 31:20 (the position) against the bank's
// breakpoints, evaluates the segment's cubic in three Horner steps and
// interpolates between the old and new levels. A lane past the end of its edge
// gets the constant 1.0 in place of the coefficients and a lane whose bank is not
// valid gets zero, so the datapath itself yields the new or the old level. A lane
// with no edge since reset is zeroed at the output register. Suffixes and array
// indexes give the cycle after the edge's cycle at the tile port in which a
// register holds its value.
module eps_lane
  import eps_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic [PHASE_WIDTH-1:0]                     phase,
  input  logic                                       active,
  input  logic                                       bank,
  input  logic [SAMPLE_WIDTH-1:0]                    old_level,
  input  logic [SAMPLE_WIDTH-1:0]                    new_level,
  input  logic [1:0][BREAKPOINTS*BP_WIDTH-1:0]       bank_breakpoints,
  input  logic [1:0][SEGMENTS-1:0][4*COEF_WIDTH-1:0] bank_coefficients,
  input  logic [1:0]                                 bank_valid,
  output logic [SAMPLE_WIDTH-1:0]                    sample
);

  localparam int SEGMENT_WIDTH = 3;
  localparam logic [COEF_WIDTH-1:0] SHAPE_ONE = COEF_WIDTH'(1 << 14);

  // Delay lines
  logic [16:4]                   active_stages;
  logic [10:4][11:0]             position;
  logic [12:5][SAMPLE_WIDTH-1:0] old_level_stages;
  logic [12:5][SAMPLE_WIDTH:0]   level_step_stages;
  logic [8:7][COEF_WIDTH-1:0]    a1_stages;
  logic [10:7][COEF_WIDTH-1:0]   a0_stages;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_stages <= '0;
    end else begin
      active_stages <= {active_stages[15:4], active};
    end
  end

  // Lane phase, stage 4
  logic                    ended_s4;
  logic                    bank_s4;
  logic [SAMPLE_WIDTH-1:0] old_level_s4;
  logic [SAMPLE_WIDTH-1:0] new_level_s4;

  always_ff @(posedge clk) begin
    position[4] <= phase[31:20];
    ended_s4 <= !phase[PHASE_WIDTH-1] && (phase[33] || phase[32]);
    bank_s4 <= bank;
    old_level_s4 <= old_level;
    new_level_s4 <= new_level;
  end

  // Partition detect, stage 5
  // Both banks are compared and the lane's bank picks the result, which keeps the
  // wide bank select off this path. The count is defined for unsorted breakpoints.
  logic [1:0][BREAKPOINTS-1:0] above;
  logic [BREAKPOINTS-1:0]      lane_above;
  logic [SEGMENT_WIDTH-1:0]    segment;
  logic [SEGMENT_WIDTH-1:0]    segment_s5;
  logic                        ended_s5;
  logic                        bank_s5;
  logic [SAMPLE_WIDTH:0]       level_step;

  assign level_step = (SAMPLE_WIDTH+1)'(signed'(new_level_s4)) - (SAMPLE_WIDTH+1)'(signed'(old_level_s4));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < BREAKPOINTS; i++) begin
        above[b][i] = position[4] >= bank_breakpoints[b][i*BP_WIDTH +: BP_WIDTH];
      end
    end
  end

  assign lane_above = above[bank_s4];

  always_comb begin
    segment = '0;
    for (int i = 0; i < BREAKPOINTS; i++) begin
      segment = segment + SEGMENT_WIDTH'(lane_above[i]);
    end
  end

  always_ff @(posedge clk) begin
    segment_s5 <= segment;
    ended_s5 <= ended_s4;
    bank_s5 <= bank_s4;
    position[5] <= position[4];
    old_level_stages[5] <= old_level_s4;
    level_step_stages[5] <= level_step;
  end

  // Coefficient select, stage 6
  logic [4*COEF_WIDTH-1:0] coefficients;
  logic [4*COEF_WIDTH-1:0] coefficients_s6;

  always_comb begin
    if (ended_s5) begin
      coefficients = {{3*COEF_WIDTH{1'b0}}, SHAPE_ONE};
    end else if (bank_valid[bank_s5]) begin
      coefficients = bank_coefficients[bank_s5][segment_s5];
    end else begin
      coefficients = '0;
    end
  end

  always_ff @(posedge clk) begin
    coefficients_s6 <= coefficients;
  end

  // Coefficient and level delays, stages 6 to 12
  always_ff @(posedge clk) begin
    position[10:6] <= position[9:5];
    old_level_stages[12:6] <= old_level_stages[11:5];
    level_step_stages[12:6] <= level_step_stages[11:5];
    a1_stages[7] <= coefficients_s6[COEF_WIDTH +: COEF_WIDTH];
    a1_stages[8] <= a1_stages[7];
    a0_stages[7] <= coefficients_s6[0 +: COEF_WIDTH];
    a0_stages[10:8] <= a0_stages[9:7];
  end

  // Horner steps, stages 7 to 12
  logic signed [16:0] h1_s8;
  logic signed [17:0] h2_s10;
  logic signed [18:0] y_s12;

  eps_horner_step #(
    .WIDTH(16)
  ) u_step1 (
    .clk(clk),
    .multiplicand(coefficients_s6[3*COEF_WIDTH +: COEF_WIDTH]),
    .position(position[6]),
    .addend(coefficients_s6[2*COEF_WIDTH +: COEF_WIDTH]),
    .result(h1_s8)
  );

  eps_horner_step #(
    .WIDTH(17)
  ) u_step2 (
    .clk(clk),
    .multiplicand(h1_s8),
    .position(position[8]),
    .addend(a1_stages[8]),
    .result(h2_s10)
  );

  eps_horner_step #(
    .WIDTH(18)
  ) u_step3 (
    .clk(clk),
    .multiplicand(h2_s10),
    .position(position[10]),
    .addend(a0_stages[10]),
    .result(y_s12)
  );

  // Interpolation, stages 13 to 16
  logic [SAMPLE_WIDTH-1:0] interp_sample;

  eps_interp u_interp (
    .clk(clk),
    .shape_value(y_s12),
    .level_step(level_step_stages[12]),
    .old_level(old_level_stages[12]),
    .sample(interp_sample)
  );

  // Output register, stage 17
  always_ff @(posedge clk) begin
    if (reset || !active_stages[16]) begin
      sample <= '0;
    end else begin
      sample <= interp_sample;
    end
  end

endmodule
