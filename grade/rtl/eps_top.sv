// Edge pulse synthesizer, top level
//
// The top takes edge descriptors, queues and precomputes them, and issues each one to the eight
// tiles in its start cycle, while the loader fills the tiles' free bank ahead of every shape
// change. The register ring reaches the shape tables, counts and errors through its own node on
// ring_clk. Each reset is registered once here, and the tiles register the sample reset again.
module eps_top
  import eps_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               desc_valid,
  output logic                               desc_ready,
  input  logic [DESC_WIDTH-1:0]              desc_data,
  output logic [LANES*SAMPLE_WIDTH-1:0]      dac_data,
  input  logic                               ring_clk,
  input  logic                               ring_rst_n,
  input  logic [7:0]                         ring_in_data,
  input  logic                               ring_in_frame,
  output logic [7:0]                         ring_out_data,
  output logic                               ring_out_frame,
  input  logic                               scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]         scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]         scan_out
);

  // Resets
  logic reset_q;
  logic ring_reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_q <= !ring_rst_n;
  end

  // Descriptor FIFO
  logic                     entry_valid;
  logic                     entry_change;
  logic                     entry_bank;
  logic [4:0]               entry_shape;
  logic [COUNTER_WIDTH-1:0] entry_start;
  logic                     step_error;
  logic                     change_space_one;
  logic                     change_space_two;
  logic                     read_room;
  logic                     read_issued;
  logic                     fetch_valid;
  logic [COUNTER_WIDTH-1:0] fetch_start;
  logic [13:0]              fetch_offset;
  logic [STEP_WIDTH-1:0]    fetch_step;
  logic [SAMPLE_WIDTH-1:0]  fetch_level;
  logic [4:0]               fetch_first_lane;
  logic                     fetch_bank;
  logic                     fetch_change;
  logic [7:0]               fifo_held;

  eps_desc_fifo u_desc_fifo (
    .clk(clk),
    .reset(reset_q),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .entry_valid(entry_valid),
    .entry_change(entry_change),
    .entry_bank(entry_bank),
    .entry_shape(entry_shape),
    .entry_start(entry_start),
    .step_error(step_error),
    .change_space_one(change_space_one),
    .change_space_two(change_space_two),
    .read_room(read_room),
    .read_issued(read_issued),
    .fetch_valid(fetch_valid),
    .fetch_start(fetch_start),
    .fetch_offset(fetch_offset),
    .fetch_step(fetch_step),
    .fetch_level(fetch_level),
    .fetch_first_lane(fetch_first_lane),
    .fetch_bank(fetch_bank),
    .fetch_change(fetch_change),
    .held_count(fifo_held)
  );

  // Sequencer
  logic                    edge_valid;
  logic [PHASE_WIDTH-1:0]  edge_phase;
  logic [STEP_WIDTH-1:0]   edge_step;
  logic [4:0]              edge_first_lane;
  logic [SAMPLE_WIDTH-1:0] edge_level;
  logic                    edge_bank;
  logic                    issue_change;
  logic                    retire_change;
  logic                    issue_pulse;
  logic                    drop_pulse;
  logic                    lead_error;
  logic                    spacing_error;
  logic [2:0]              queue_held;

  eps_sequencer u_sequencer (
    .clk(clk),
    .reset(reset_q),
    .entry_valid(entry_valid),
    .entry_change(entry_change),
    .entry_start(entry_start),
    .read_room(read_room),
    .read_issued(read_issued),
    .fetch_valid(fetch_valid),
    .fetch_start(fetch_start),
    .fetch_offset(fetch_offset),
    .fetch_step(fetch_step),
    .fetch_level(fetch_level),
    .fetch_first_lane(fetch_first_lane),
    .fetch_bank(fetch_bank),
    .fetch_change(fetch_change),
    .edge_valid(edge_valid),
    .edge_phase(edge_phase),
    .edge_step(edge_step),
    .edge_first_lane(edge_first_lane),
    .edge_level(edge_level),
    .edge_bank(edge_bank),
    .issue_change(issue_change),
    .retire_change(retire_change),
    .issue_pulse(issue_pulse),
    .drop_pulse(drop_pulse),
    .lead_error(lead_error),
    .spacing_error(spacing_error),
    .queue_held(queue_held)
  );

  // Shape loader
  logic [4:0]              change_count;
  logic                    table_read;
  logic [4:0]              table_shape;
  logic [2:0]              table_segment;
  logic [4*COEF_WIDTH-1:0] table_coef;
  logic [7*BP_WIDTH-1:0]   table_breakpoints;
  logic                    load_valid;
  logic                    load_bank;
  logic [2:0]              load_segment;
  logic [4*COEF_WIDTH-1:0] load_coef;
  logic [7*BP_WIDTH-1:0]   load_breakpoints;

  eps_shape_loader u_shape_loader (
    .clk(clk),
    .reset(reset_q),
    .scan_en(scan_en),
    .push(entry_valid && entry_change),
    .push_shape(entry_shape),
    .push_bank(entry_bank),
    .change_space_one(change_space_one),
    .change_space_two(change_space_two),
    .change_count(change_count),
    .issue_change(issue_change),
    .retire_change(retire_change),
    .table_read(table_read),
    .table_shape(table_shape),
    .table_segment(table_segment),
    .table_coef(table_coef),
    .table_breakpoints(table_breakpoints),
    .load_valid(load_valid),
    .load_bank(load_bank),
    .load_segment(load_segment),
    .load_coef(load_coef),
    .load_breakpoints(load_breakpoints)
  );

  // Shape tables
  logic        access_request;
  logic        access_write;
  logic [1:0]  access_target;
  logic [7:0]  access_index;
  logic [63:0] access_wdata;
  logic        access_grant;
  logic [63:0] access_rdata;

  eps_shape_table u_shape_table (
    .clk(clk),
    .reset(reset_q),
    .scan_en(scan_en),
    .table_read(table_read),
    .table_shape(table_shape),
    .table_segment(table_segment),
    .table_coef(table_coef),
    .table_breakpoints(table_breakpoints),
    .access_request(access_request),
    .access_write(access_write),
    .access_target(access_target),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_grant(access_grant),
    .access_rdata(access_rdata)
  );

  // Register bank and ring node
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [63:0] request_data;
  logic        acknowledge;
  logic [63:0] response_data;
  logic        response_address_error;
  logic        response_refused;
  logic        bank_in_reset;
  logic        clear_request;
  logic        clear_grant;

  eps_reg_bank u_reg_bank (
    .clk(clk),
    .reset(reset_q),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_address_error(response_address_error),
    .response_refused(response_refused),
    .in_reset(bank_in_reset),
    .clear_request(clear_request),
    .clear_grant(clear_grant),
    .issue_pulse(issue_pulse),
    .drop_pulse(drop_pulse),
    .lead_error(lead_error),
    .spacing_error(spacing_error),
    .step_error(step_error),
    .fifo_held(fifo_held),
    .queue_held(queue_held),
    .change_count(change_count),
    .access_request(access_request),
    .access_write(access_write),
    .access_target(access_target),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_grant(access_grant),
    .access_rdata(access_rdata)
  );

  eps_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .reset(ring_reset_q),
    .scan_en(scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .sample_reset(bank_in_reset),
    .clear_request(clear_request),
    .clear_grant(clear_grant),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_address_error(response_address_error),
    .response_refused(response_refused)
  );

  // Tiles
  logic [TILE_SCAN_CHAINS-1:0] scan_link [TILES + 1];

  assign scan_link[0] = scan_in[TILE_SCAN_CHAINS-1:0];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    eps_tile u_tile (
      .clk(clk),
      .rst_n(!reset_q),
      .tile_index(3'(t)),
      .edge_valid(edge_valid),
      .edge_phase(edge_phase),
      .edge_step(edge_step),
      .edge_first_lane(edge_first_lane),
      .edge_level(edge_level),
      .edge_bank(edge_bank),
      .load_valid(load_valid),
      .load_bank(load_bank),
      .load_segment(load_segment),
      .load_coef(load_coef),
      .load_breakpoints(load_breakpoints),
      .dac_lanes(dac_data[2*SAMPLE_WIDTH*t +: 2*SAMPLE_WIDTH]),
      .scan_en(scan_en),
      .scan_in(scan_link[t]),
      .scan_out(scan_link[t + 1])
    );
  end

  // Scan chain 4 holds the ring_clk flip-flops, which are stitched in the layout.
  assign scan_out = {1'b0, scan_link[TILES]};

endmodule
