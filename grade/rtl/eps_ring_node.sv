// Register ring node on ring_clk
//
// Every byte and frame bit passes a 16-stage pipeline, so it leaves exactly 16 cycles after it
// arrives. A parser at the first stage takes frames whose hop count is 0 and starts the access
// towards the register bank, through a four-phase handshake, as soon as the address is complete
// (read) or the status byte arrives (write). The bank answers every request, and its acknowledge
// comes with a flag that tells a refused access (RESET) from a done one. The handshake keeps
// running through a ring reset, so a late acknowledge always belongs to the request it answers.
// A second parser at stage 14 decrements every hop count and fills the data and status bytes of
// taken frames from one of two result slots, which taken frames use in turn.
module eps_ring_node
  import eps_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        sample_reset,
  output logic        clear_request,
  input  logic        clear_grant,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [63:0] request_data,
  input  logic        acknowledge,
  input  logic [63:0] response_data,
  input  logic        response_address_error,
  input  logic        response_refused
);

  localparam int LAST_STAGE = RING_FORWARD_CYCLES - 1;
  localparam logic [3:0] LAST_BYTE = 4'(RING_FRAME_BYTES - 1);

  // Frame start
  // A frame starts on a rising frame bit only, so bytes after the 13th pass unparsed until the
  // frame bit falls. The frame bit before is sampled also during reset, so that a frame that is
  // already running when the reset ends is not taken for a new one.
  logic frame_before;
  logic frame_start;

  always_ff @(posedge ring_clk) begin
    frame_before <= ring_in_frame;
  end

  assign frame_start = ring_in_frame && !frame_before;

  // Forward pipeline
  // It is cleared by the raw reset port, like desc_ready on the sample side, so the ring output
  // is zero from the first edge at which ring_rst_n is low and the byte taken at the first edge
  // after it is forwarded. The parsers below follow the registered reset.
  logic [7:0] stage_data  [RING_FORWARD_CYCLES];
  logic       stage_frame [RING_FORWARD_CYCLES];
  logic       stage_start [LAST_STAGE];
  logic [7:0] out_byte;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      for (int stage = 0; stage < RING_FORWARD_CYCLES; stage++) begin
        stage_data[stage] <= '0;
        stage_frame[stage] <= 1'b0;
      end
      for (int stage = 0; stage < LAST_STAGE; stage++) begin
        stage_start[stage] <= 1'b0;
      end
    end else begin
      stage_data[0] <= ring_in_data;
      stage_frame[0] <= ring_in_frame;
      stage_start[0] <= frame_start;
      for (int stage = 1; stage < LAST_STAGE; stage++) begin
        stage_data[stage] <= stage_data[stage - 1];
        stage_frame[stage] <= stage_frame[stage - 1];
        stage_start[stage] <= stage_start[stage - 1];
      end
      stage_data[LAST_STAGE] <= out_byte;
      stage_frame[LAST_STAGE] <= stage_frame[LAST_STAGE - 1];
    end
  end

  assign ring_out_data = stage_data[LAST_STAGE];
  assign ring_out_frame = stage_frame[LAST_STAGE];

  // Input parser, stage 0
  logic       in_parsing;
  logic [3:0] in_count;
  logic       in_taken;
  logic       in_slot;
  logic       in_collect;
  logic       new_taken;

  assign new_taken = stage_start[0] && stage_data[0] == 8'd0;
  assign in_collect = stage_frame[0] && in_parsing && in_taken && !stage_start[0];

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      in_parsing <= 1'b0;
      in_count <= '0;
      in_taken <= 1'b0;
      in_slot <= 1'b1;
    end else if (stage_start[0]) begin
      in_parsing <= 1'b1;
      in_count <= 4'd1;
      in_taken <= new_taken;
      if (new_taken) begin
        in_slot <= !in_slot;
      end
    end else if (in_parsing && stage_frame[0]) begin
      in_parsing <= in_count != LAST_BYTE;
      in_count <= in_count + 4'd1;
    end else begin
      in_parsing <= 1'b0;
    end
  end

  // Command of the taken frame
  logic        command_write;
  logic [15:0] command_address;
  logic [63:0] command_data;
  logic        data_clk;

  always_ff @(posedge ring_clk) begin
    if (in_collect && in_count == 4'd1) begin
      command_write <= stage_data[0][7];
    end
    if (in_collect && in_count == 4'd2) begin
      command_address[15:8] <= stage_data[0];
    end
    if (in_collect && in_count == 4'd3) begin
      command_address[7:0] <= stage_data[0];
    end
  end

  eps_clock_gate u_data_gate (
    .clk(ring_clk),
    .enable(in_collect && in_count >= 4'd4 && in_count <= 4'd11),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    command_data <= {command_data[55:0], stage_data[0]};
  end

  // Access waiting to start
  // An access that has not started when the next taken frame arrives is given up, and its frame
  // leaves with status BUSY. A write is ready when byte 11 is at stage 0 and the frame bit at the
  // input is still high, that is when byte 12 arrives, so a frame that ends after its data starts
  // no write.
  logic pending;
  logic pending_slot;
  logic access_ready;
  logic start;
  logic releasing;
  logic acknowledge_sync;
  logic clear_grant_sync;

  assign access_ready = in_collect
                        && ((in_count == 4'd3 && !command_write)
                            || (in_count == 4'd11 && command_write && ring_in_frame));
  assign start = !request && !releasing && pending && !acknowledge_sync && !clear_grant_sync
                 && !reset;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      pending <= 1'b0;
      pending_slot <= 1'b0;
    end else if (access_ready) begin
      pending <= 1'b1;
      pending_slot <= in_slot;
    end else if (start || new_taken) begin
      pending <= 1'b0;
    end
  end

  // Synchronizers
  // None is reset, because the handshake runs on through a ring reset and must see the bank's
  // real levels all the time.
  logic sample_in_reset;

  eps_sync u_acknowledge_sync (
    .clk(ring_clk),
    .reset(1'b0),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  eps_sync u_sample_reset_sync (
    .clk(ring_clk),
    .reset(1'b0),
    .async_in(sample_reset),
    .sync_out(sample_in_reset)
  );

  eps_sync u_clear_grant_sync (
    .clk(ring_clk),
    .reset(1'b0),
    .async_in(clear_grant),
    .sync_out(clear_grant_sync)
  );

  // Held command
  logic hold_clk;

  eps_clock_gate u_hold_gate (
    .clk(ring_clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_write <= command_write;
    request_address <= command_address;
    request_data <= command_data;
  end

  // Handshake
  // The ring reset leaves request and releasing alone. Only while both domains are in reset do we
  // ask the bank to let us clear the request, and we clear it once the bank grants that, because
  // from then on it refuses every request until clear_request falls. This also gives the two
  // registers known values after both resets. Both set (never entered) acts as REQUEST. No access
  // starts while we see clear_grant, because until the bank drops it, it may still answer the
  // request that we cleared, and that answer must not be taken for the next one.
  logic clear;

  assign clear = clear_request && clear_grant_sync;

  always_ff @(posedge ring_clk) begin
    clear_request <= reset && sample_in_reset;
  end

  always_ff @(posedge ring_clk) begin
    if (clear) begin
      request <= 1'b0;
      releasing <= 1'b1;
    end else if (request) begin
      if (acknowledge_sync) begin
        request <= 1'b0;
        releasing <= 1'b1;
      end
    end else if (releasing) begin
      if (!acknowledge_sync) begin
        releasing <= 1'b0;
      end
    end else if (start) begin
      request <= 1'b1;
    end
  end

  // Result of the started access
  // A result is dropped once its slot has passed to a newer frame, also when the two come in the
  // same cycle, and after a ring reset.
  logic active_slot;
  logic active_live;
  logic result_live;
  logic finish;

  assign result_live = active_live && !(new_taken && active_slot == !in_slot);
  assign finish = request && acknowledge_sync && result_live;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      active_slot <= 1'b0;
      active_live <= 1'b0;
    end else if (start) begin
      active_slot <= pending_slot;
      active_live <= 1'b1;
    end else if ((new_taken && active_slot == !in_slot) || (request && acknowledge_sync)) begin
      active_live <= 1'b0;
    end
  end

  // Result slots
  logic [1:0]  slot_valid;
  logic [1:0]  slot_status [2];
  logic [63:0] slot_data   [2];

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_status[0] <= '0;
      slot_status[1] <= '0;
    end else begin
      if (new_taken) begin
        slot_valid[!in_slot] <= 1'b0;
      end
      if (finish) begin
        slot_valid[active_slot] <= 1'b1;
        slot_status[active_slot] <= response_refused ? RING_RESET[1:0]
                                    : response_address_error ? RING_ADDRESS[1:0] : RING_OK[1:0];
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] data_q;

    eps_clock_gate u_slot_gate (
      .clk(ring_clk),
      .enable(finish && active_slot == 1'(slot)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= response_data;
    end

    assign slot_data[slot] = data_q;
  end

  // Output parser, stage 14
  localparam int OUT_STAGE = LAST_STAGE - 1;

  logic       out_parsing;
  logic [3:0] out_count;
  logic       out_taken;
  logic       out_slot;
  logic       out_write;
  logic       out_read_ok;
  logic [1:0] out_read_status;
  logic       out_start;
  logic       out_fill;
  logic [2:0] byte_select;
  logic       slot_ok;
  logic [1:0] slot_result;
  logic [7:0] read_byte;

  assign out_start = stage_start[OUT_STAGE];
  assign out_fill = stage_frame[OUT_STAGE] && out_parsing && out_taken && !out_start;

  // A slot that is not valid when its first data byte (read) or status byte (write) leaves
  // reports BUSY.
  assign slot_result = slot_valid[out_slot] ? slot_status[out_slot] : RING_BUSY[1:0];
  assign slot_ok = slot_valid[out_slot] && slot_status[out_slot] == RING_OK[1:0];
  assign byte_select = 3'(4'd11 - out_count);
  assign read_byte = slot_data[out_slot][8 * byte_select +: 8];

  always_comb begin
    out_byte = stage_data[OUT_STAGE];
    if (out_start) begin
      out_byte = stage_data[OUT_STAGE] - 8'd1;
    end else if (out_fill && !out_write && out_count == 4'd4) begin
      out_byte = slot_ok ? read_byte : 8'd0;
    end else if (out_fill && !out_write && out_count >= 4'd5 && out_count <= 4'd11) begin
      out_byte = out_read_ok ? read_byte : 8'd0;
    end else if (out_fill && out_count == LAST_BYTE) begin
      out_byte = {6'b0, out_write ? slot_result : out_read_status};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      out_parsing <= 1'b0;
      out_count <= '0;
      out_taken <= 1'b0;
      out_slot <= 1'b1;
      out_write <= 1'b0;
      out_read_ok <= 1'b0;
      out_read_status <= '0;
    end else if (out_start) begin
      out_parsing <= 1'b1;
      out_count <= 4'd1;
      out_taken <= stage_data[OUT_STAGE] == 8'd0;
      if (stage_data[OUT_STAGE] == 8'd0) begin
        out_slot <= !out_slot;
      end
    end else if (out_parsing && stage_frame[OUT_STAGE]) begin
      out_parsing <= out_count != LAST_BYTE;
      out_count <= out_count + 4'd1;
      if (out_fill && out_count == 4'd1) begin
        out_write <= stage_data[OUT_STAGE][7];
      end
      if (out_fill && out_count == 4'd4) begin
        out_read_ok <= slot_ok;
        out_read_status <= slot_result;
      end
    end else begin
      out_parsing <= 1'b0;
    end
  end

endmodule
