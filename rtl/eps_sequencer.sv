// Sequencer: cycle counter, start-phase precompute, edge queue and issue register
//
// Entries read from the descriptor FIFO pass a three-stage precompute of the start phase (capture,
// four partial products, one sum) and wait in a shift queue whose slot 0 is the head and slot 1
// the next edge.
// The head's due and late flags are computed one cycle ahead against the counter plus two, so the
// issue register is loaded from plain flags and drives the tiles exactly in the start cycle.
// The sequencer also checks the lead of shape changes and their spacing at issue.
module eps_sequencer
  import eps_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     entry_valid,
  input  logic                     entry_change,
  input  logic [COUNTER_WIDTH-1:0] entry_start,

  output logic                     read_room,
  input  logic                     read_issued,
  input  logic                     fetch_valid,
  input  logic [COUNTER_WIDTH-1:0] fetch_start,
  input  logic [13:0]              fetch_offset,
  input  logic [STEP_WIDTH-1:0]    fetch_step,
  input  logic [SAMPLE_WIDTH-1:0]  fetch_level,
  input  logic [4:0]               fetch_first_lane,
  input  logic                     fetch_bank,
  input  logic                     fetch_change,

  output logic                     edge_valid,
  output logic [PHASE_WIDTH-1:0]   edge_phase,
  output logic [STEP_WIDTH-1:0]    edge_step,
  output logic [4:0]               edge_first_lane,
  output logic [SAMPLE_WIDTH-1:0]  edge_level,
  output logic                     edge_bank,

  output logic                     issue_change,
  output logic                     retire_change,
  output logic                     issue_pulse,
  output logic                     drop_pulse,
  output logic                     lead_error,
  output logic                     spacing_error,
  output logic [2:0]               queue_held
);

  // Cycle counter, kept two ahead
  // count_ahead equals the cycle number plus two, so it reads 2 in cycle 0.
  logic [COUNTER_WIDTH-1:0] count_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_ahead <= COUNTER_WIDTH'(2);
    end else begin
      count_ahead <= count_ahead + COUNTER_WIDTH'(1);
    end
  end

  // Shape-change lead
  // The entry was accepted one cycle ago, so its lead C - a is the difference below plus 3.
  logic [COUNTER_WIDTH-1:0] lead_difference;
  logic                     lead_short;

  assign lead_difference = entry_start - count_ahead;
  assign lead_short = lead_difference[COUNTER_WIDTH-1]
                      || lead_difference < COUNTER_WIDTH'(CHANGE_LEAD_MIN - 3);

  always_ff @(posedge clk) begin
    if (reset) begin
      lead_error <= 1'b0;
    end else begin
      lead_error <= entry_valid && entry_change && lead_short;
    end
  end

  // Precompute stage 1: capture
  logic                     capture_valid;
  logic [COUNTER_WIDTH-1:0] capture_start;
  logic [13:0]              capture_offset;
  logic [STEP_WIDTH-1:0]    capture_step;
  logic [SAMPLE_WIDTH-1:0]  capture_level;
  logic [4:0]               capture_first_lane;
  logic                     capture_bank;
  logic                     capture_change;

  always_ff @(posedge clk) begin
    capture_start <= fetch_start;
    capture_offset <= fetch_offset;
    capture_step <= fetch_step;
    capture_level <= fetch_level;
    capture_first_lane <= fetch_first_lane;
    capture_bank <= fetch_bank;
    capture_change <= fetch_change;
  end

  // Precompute stage 2: quarter products of q * D'
  logic                     product_valid;
  logic [COUNTER_WIDTH-1:0] product_start;
  logic [STEP_WIDTH+3:0]    product_part0;
  logic [STEP_WIDTH+3:0]    product_part1;
  logic [STEP_WIDTH+2:0]    product_part2;
  logic [STEP_WIDTH+2:0]    product_part3;
  logic [STEP_WIDTH-1:0]    product_step;
  logic [SAMPLE_WIDTH-1:0]  product_level;
  logic [4:0]               product_first_lane;
  logic                     product_bank;
  logic                     product_change;

  always_ff @(posedge clk) begin
    product_start <= capture_start;
    product_part0 <= capture_offset[3:0] * capture_step;
    product_part1 <= capture_offset[7:4] * capture_step;
    product_part2 <= capture_offset[10:8] * capture_step;
    product_part3 <= capture_offset[13:11] * capture_step;
    product_step <= capture_step;
    product_level <= capture_level;
    product_first_lane <= capture_first_lane;
    product_bank <= capture_bank;
    product_change <= capture_change;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      capture_valid <= fetch_valid;
      product_valid <= capture_valid;
    end
  end

  // Precompute stage 3: P0 = -((q * D') >> 10)
  // P0 equals (1023 - q * D') >>> 10. Each part is negated as its complement plus one, so the
  // four complements and the constant 4 + 1023 go through one sum and no separate increment.
  localparam int SUM_WIDTH = PHASE_WIDTH + 10;

  logic [SUM_WIDTH-1:0]   phase_sum;
  logic [PHASE_WIDTH-1:0] start_phase;

  assign phase_sum = ~SUM_WIDTH'(product_part0)
                     + ~(SUM_WIDTH'(product_part1) << 4)
                     + ~(SUM_WIDTH'(product_part2) << 8)
                     + ~(SUM_WIDTH'(product_part3) << 11)
                     + SUM_WIDTH'(4 + 1023);
  assign start_phase = phase_sum[SUM_WIDTH-1:10];

  // Edge queue
  logic [COUNTER_WIDTH-1:0] slot_start      [QUEUE_DEPTH];
  logic [PHASE_WIDTH-1:0]   slot_phase      [QUEUE_DEPTH];
  logic [STEP_WIDTH-1:0]    slot_step       [QUEUE_DEPTH];
  logic [SAMPLE_WIDTH-1:0]  slot_level      [QUEUE_DEPTH];
  logic [4:0]               slot_first_lane [QUEUE_DEPTH];
  logic                     slot_bank       [QUEUE_DEPTH];
  logic                     slot_change     [QUEUE_DEPTH];
  logic [2:0]               queue_count;
  logic                     head_valid;
  logic                     head_due;
  logic                     head_late;
  logic                     fire;
  logic                     drop;
  logic                     leave;
  logic [2:0]               insert_index;

  assign head_valid = queue_count != 3'd0;
  assign fire = head_valid && head_due;
  assign drop = head_valid && head_late;
  assign leave = fire || drop;
  assign insert_index = queue_count - {2'b0, leave};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (product_valid && insert_index == 3'(slot)) begin
        slot_start[slot] <= product_start;
        slot_phase[slot] <= start_phase;
        slot_step[slot] <= product_step;
        slot_level[slot] <= product_level;
        slot_first_lane[slot] <= product_first_lane;
        slot_bank[slot] <= product_bank;
        slot_change[slot] <= product_change;
      end else if (leave && slot < QUEUE_DEPTH - 1) begin
        slot_start[slot] <= slot_start[slot + 1];
        slot_phase[slot] <= slot_phase[slot + 1];
        slot_step[slot] <= slot_step[slot + 1];
        slot_level[slot] <= slot_level[slot + 1];
        slot_first_lane[slot] <= slot_first_lane[slot + 1];
        slot_bank[slot] <= slot_bank[slot + 1];
        slot_change[slot] <= slot_change[slot + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= insert_index + {2'b0, product_valid};
    end
  end

  // Room for one more read
  // An entry takes its queue slot from the cycle its read is issued until it leaves the head,
  // so the precompute stages never overrun the queue.
  logic [2:0] occupancy;

  assign read_room = occupancy < 3'(QUEUE_DEPTH) || leave;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + {2'b0, read_issued} - {2'b0, leave};
    end
  end

  assign queue_held = occupancy;

  // Head flags for the next cycle
  // A head that stays cannot turn late: its start lies ahead, and the counter reaches it first.
  logic                     stay;
  logic                     from_next;
  logic                     from_product;
  logic [COUNTER_WIDTH-1:0] next_difference;
  logic [COUNTER_WIDTH-1:0] product_difference;
  logic                     head_due_next;
  logic                     head_late_next;

  assign stay = head_valid && !leave;
  assign from_next = leave && queue_count >= 3'd2;
  assign from_product = product_valid && (queue_count == 3'd0 || (leave && queue_count == 3'd1));

  assign next_difference = slot_start[1] - count_ahead;
  assign product_difference = product_start - count_ahead;

  always_comb begin
    head_due_next = 1'b0;
    head_late_next = 1'b0;
    if (stay) begin
      head_due_next = slot_start[0] == count_ahead;
    end else if (from_next) begin
      head_due_next = slot_start[1] == count_ahead;
      head_late_next = next_difference[COUNTER_WIDTH-1];
    end else if (from_product) begin
      head_due_next = product_start == count_ahead;
      head_late_next = product_difference[COUNTER_WIDTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_due <= 1'b0;
      head_late <= 1'b0;
    end else begin
      head_due <= head_due_next;
      head_late <= head_late_next;
    end
  end

  // Issue register
  logic edge_change;

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_valid <= 1'b0;
      edge_change <= 1'b0;
      edge_phase <= '0;
      edge_step <= '0;
      edge_first_lane <= '0;
      edge_level <= '0;
      edge_bank <= 1'b0;
    end else begin
      edge_valid <= fire;
      edge_change <= fire && slot_change[0];
      if (fire) begin
        edge_phase <= slot_phase[0];
        edge_step <= slot_step[0];
        edge_first_lane <= slot_first_lane[0];
        edge_level <= slot_level[0];
        edge_bank <= slot_bank[0];
      end
    end
  end

  assign issue_change = edge_change;
  assign retire_change = leave && slot_change[0];

  // Count pulses, one cycle late
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_pulse <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      issue_pulse <= fire;
      drop_pulse <= drop;
    end
  end

  // Shape-change spacing
  logic [3:0] spacing_timer;

  always_ff @(posedge clk) begin
    if (reset) begin
      spacing_timer <= '0;
      spacing_error <= 1'b0;
    end else begin
      spacing_error <= fire && slot_change[0] && spacing_timer != 4'd0;
      if (fire && slot_change[0]) begin
        spacing_timer <= 4'(SPACING_MIN - 1);
      end else if (spacing_timer != 4'd0) begin
        spacing_timer <= spacing_timer - 4'd1;
      end
    end
  end

endmodule
