// Descriptor FIFO: input register, bank tagging and two register-file halves
//
// Every accepted descriptor is tagged at the edge that takes it: it is a shape change when it is
// the first after reset or its shape differs from the one accepted before it, and a shape change
// takes the other bank. The input register then clamps the step, forms the first owned lane and
// writes one entry into the register files, which the sequencer reads whenever its queue has room.
// desc_ready is registered from the occupancy that this cycle's transfer and read leave behind.
module eps_desc_fifo
  import eps_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     rst_n,
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [DESC_WIDTH-1:0]    desc_data,

  output logic                     entry_valid,
  output logic                     entry_change,
  output logic                     entry_bank,
  output logic [4:0]               entry_shape,
  output logic [COUNTER_WIDTH-1:0] entry_start,
  output logic                     step_error,

  input  logic                     change_space_one,
  input  logic                     change_space_two,

  input  logic                     read_room,
  output logic                     read_issued,
  output logic                     fetch_valid,
  output logic [COUNTER_WIDTH-1:0] fetch_start,
  output logic [13:0]              fetch_offset,
  output logic [STEP_WIDTH-1:0]    fetch_step,
  output logic [SAMPLE_WIDTH-1:0]  fetch_level,
  output logic [4:0]               fetch_first_lane,
  output logic                     fetch_bank,
  output logic                     fetch_change,

  output logic [7:0]               held_count
);

  localparam int ENTRY_USED = COUNTER_WIDTH + 14 + STEP_WIDTH + SAMPLE_WIDTH + 5 + 2;

  // Transfer and tagging
  logic       accept;
  logic [4:0] shape_in;
  logic       change_in;
  logic       bank_in;
  logic       have_previous;
  logic [4:0] previous_shape;
  logic       previous_bank;

  assign accept = desc_valid && desc_ready && rst_n;
  assign shape_in = desc_data[33:29];
  assign change_in = !have_previous || shape_in != previous_shape;
  assign bank_in = change_in ? !previous_bank : previous_bank;

  // The first shape change after reset toggles the bank from 1 to 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      have_previous <= 1'b0;
      previous_shape <= '0;
      previous_bank <= 1'b1;
    end else if (accept) begin
      have_previous <= 1'b1;
      previous_shape <= shape_in;
      previous_bank <= bank_in;
    end
  end

  // Input register, without the reserved bits
  logic [DESC_WIDTH-1:15] desc_q;
  logic                   change_q;
  logic                   bank_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    desc_q <= desc_data[DESC_WIDTH-1:15];
    change_q <= change_in;
    bank_q <= bank_in;
  end

  // Entry fields
  logic [3:0]            sample_offset;
  logic [9:0]            fraction;
  logic [31:0]           step_raw;
  logic                  step_over;
  logic [STEP_WIDTH-1:0] step_clamped;
  logic [4:0]            first_lane;
  logic [DESC_WIDTH-1:0] entry_word;

  assign entry_start = desc_q[127:80];
  assign sample_offset = desc_q[79:76];
  assign fraction = desc_q[75:66];
  assign step_raw = desc_q[65:34];
  assign entry_shape = desc_q[33:29];
  assign entry_change = change_q;
  assign entry_bank = bank_q;

  assign step_over = step_raw > 32'(STEP_MAX);
  assign step_clamped = step_over ? STEP_MAX : step_raw[STEP_WIDTH-1:0];
  assign first_lane = {1'b0, sample_offset} + {4'b0, fraction != 10'd0};
  assign step_error = entry_valid && step_over;

  assign entry_word = {
    {(DESC_WIDTH - ENTRY_USED){1'b0}},
    entry_start,
    sample_offset,
    fraction,
    step_clamped,
    desc_q[28:15],
    first_lane,
    bank_q,
    change_q
  };

  // Pointers and occupancy
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] stored_count;
  logic       read_fire;

  assign read_fire = stored_count != 8'd0 && read_room;
  assign read_issued = read_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      fetch_valid <= 1'b0;
    end else begin
      if (entry_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_fire) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored_count <= stored_count + {7'b0, entry_valid} - {7'b0, read_fire};
      fetch_valid <= read_fire;
    end
  end

  assign held_count = stored_count + {7'b0, entry_valid};

  // Register files
  logic [DESC_WIDTH-1:0] read_word;

  eps_rf_desc u_rf_low (
    .clk(clk),
    .write(entry_valid),
    .waddr(write_pointer),
    .wdata(entry_word[63:0]),
    .read(read_fire),
    .raddr(read_pointer),
    .rdata(read_word[63:0])
  );

  eps_rf_desc u_rf_high (
    .clk(clk),
    .write(entry_valid),
    .waddr(write_pointer),
    .wdata(entry_word[127:64]),
    .read(read_fire),
    .raddr(read_pointer),
    .rdata(read_word[127:64])
  );

  assign {
    fetch_start,
    fetch_offset,
    fetch_step,
    fetch_level,
    fetch_first_lane,
    fetch_bank,
    fetch_change
  } = read_word[ENTRY_USED-1:0];

  // Ready for the next cycle
  // The register files and the input register together hold at most FIFO_DEPTH entries, and
  // the shape-change queue must still fit a change accepted now plus one accepted next cycle.
  // The count is compared with constants, each shifted by this cycle's write and read.
  logic room_keep;
  logic room_take;
  logic fifo_room;
  logic change_room;

  always_comb begin
    case ({entry_valid, read_fire})
      2'b10: begin
        room_keep = stored_count <= 8'(FIFO_DEPTH - 2);
        room_take = stored_count <= 8'(FIFO_DEPTH - 3);
      end
      2'b01: begin
        room_keep = stored_count <= 8'(FIFO_DEPTH);
        room_take = stored_count <= 8'(FIFO_DEPTH - 1);
      end
      default: begin
        room_keep = stored_count <= 8'(FIFO_DEPTH - 1);
        room_take = stored_count <= 8'(FIFO_DEPTH - 2);
      end
    endcase
  end

  assign fifo_room = accept ? room_take : room_keep;
  assign change_room = (accept && change_in) ? change_space_two : change_space_one;

  always_ff @(posedge clk) begin
    desc_ready <= rst_n && (reset || (fifo_room && change_room));
  end

endmodule
