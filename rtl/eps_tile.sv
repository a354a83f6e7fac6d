// Sample-slice tile of the edge pulse synthesizer
//
// The tile drives two DAC lanes (2t and 2t+1). It registers the issued edge and
// the shape loader's bank writes from the broadcast once, keeps its own phase
// accumulator for lane 2t and two shape banks, and runs one pipeline per lane
// from phase to sample. The samples of cycle c leave on dac_lanes in cycle
// c + LATENCY. Its own reset register, fed from rst_n, resets the whole tile.
module eps_tile
  import eps_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [2:0]                         tile_index,
  input  logic                               edge_valid,
  input  logic [PHASE_WIDTH-1:0]             edge_phase,
  input  logic [STEP_WIDTH-1:0]              edge_step,
  input  logic [4:0]                         edge_first_lane,
  input  logic [SAMPLE_WIDTH-1:0]            edge_level,
  input  logic                               edge_bank,
  input  logic                               load_valid,
  input  logic                               load_bank,
  input  logic [2:0]                         load_segment,
  input  logic [4*COEF_WIDTH-1:0]            load_coef,
  input  logic [7*BP_WIDTH-1:0]              load_breakpoints,
  output logic [2*SAMPLE_WIDTH-1:0]          dac_lanes,
  input  logic                               scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]        scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]        scan_out
);

  // Tile reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // Input register, stage 1
  logic                           edge_valid_q;
  logic [2:0]                     tile_index_q;
  logic [PHASE_WIDTH-1:0]         edge_phase_q;
  logic [STEP_WIDTH-1:0]          edge_step_q;
  logic [4:0]                     edge_first_lane_q;
  logic [SAMPLE_WIDTH-1:0]        edge_level_q;
  logic                           edge_bank_q;
  logic                           load_valid_q;
  logic                           load_bank_q;
  logic [2:0]                     load_segment_q;
  logic [4*COEF_WIDTH-1:0]        load_coef_q;
  logic [BREAKPOINTS*BP_WIDTH-1:0] load_breakpoints_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      edge_valid_q <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      edge_valid_q <= edge_valid;
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_index_q <= tile_index;
    edge_phase_q <= edge_phase;
    edge_step_q <= edge_step;
    edge_first_lane_q <= edge_first_lane;
    edge_level_q <= edge_level;
    edge_bank_q <= edge_bank;
    load_bank_q <= load_bank;
    load_segment_q <= load_segment;
    load_coef_q <= load_coef;
    load_breakpoints_q <= load_breakpoints[BREAKPOINTS*BP_WIDTH-1:0];
  end

  // Edge setup and phase accumulator
  logic [1:0][PHASE_WIDTH-1:0]  lane_phase;
  logic [1:0]                   lane_active;
  logic [1:0]                   lane_bank;
  logic [1:0][SAMPLE_WIDTH-1:0] lane_old_level;
  logic [1:0][SAMPLE_WIDTH-1:0] lane_new_level;

  eps_phase u_phase (
    .clk(clk),
    .reset(reset_q),
    .tile_index(tile_index_q),
    .edge_valid(edge_valid_q),
    .edge_phase(edge_phase_q),
    .edge_step(edge_step_q),
    .edge_first_lane(edge_first_lane_q),
    .edge_level(edge_level_q),
    .edge_bank(edge_bank_q),
    .lane_phase(lane_phase),
    .lane_active(lane_active),
    .lane_bank(lane_bank),
    .lane_old_level(lane_old_level),
    .lane_new_level(lane_new_level)
  );

  // Shape banks
  logic [1:0][BREAKPOINTS*BP_WIDTH-1:0]         bank_breakpoints;
  logic [1:0][SEGMENTS-1:0][4*COEF_WIDTH-1:0]   bank_coefficients;
  logic [1:0]                                   bank_valid;

  eps_shape_bank u_shape_bank (
    .clk(clk),
    .reset(reset_q),
    .scan_en(scan_en),
    .write_valid(load_valid_q),
    .write_bank(load_bank_q),
    .write_segment(load_segment_q),
    .write_coef(load_coef_q),
    .write_breakpoints(load_breakpoints_q),
    .breakpoints(bank_breakpoints),
    .coefficients(bank_coefficients),
    .valid(bank_valid)
  );

  // Lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    eps_lane u_lane (
      .clk(clk),
      .reset(reset_q),
      .phase(lane_phase[lane]),
      .active(lane_active[lane]),
      .bank(lane_bank[lane]),
      .old_level(lane_old_level[lane]),
      .new_level(lane_new_level[lane]),
      .bank_breakpoints(bank_breakpoints),
      .bank_coefficients(bank_coefficients),
      .bank_valid(bank_valid),
      .sample(dac_lanes[lane*SAMPLE_WIDTH +: SAMPLE_WIDTH])
    );
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
