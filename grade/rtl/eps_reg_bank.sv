// Register bank on the sample clock: counts, sticky errors and the ring handshake
//
// The ring node raises a request with its command held stable. We copy the command in the cycle
// the synchronized request is seen, carry out the access (table accesses wait for a grant), and
// raise the acknowledge with the response held until the request falls. A request met while we
// are refusing (in reset, or while granting the node a clear) is acknowledged at once with
// response_refused set and is never carried out, and an access that a reset meets before its
// last cycle is dropped the same way. The acknowledge and the response are kept through a reset,
// so an access that was done is never reported as refused.
module eps_reg_bank
  import eps_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    request,
  input  logic                    request_write,
  input  logic [15:0]             request_address,
  input  logic [63:0]             request_data,
  output logic                    acknowledge,
  output logic [63:0]             response_data,
  output logic                    response_address_error,
  output logic                    response_refused,
  output logic                    in_reset,
  input  logic                    clear_request,
  output logic                    clear_grant,

  input  logic                    issue_pulse,
  input  logic                    drop_pulse,
  input  logic                    lead_error,
  input  logic                    spacing_error,
  input  logic                    step_error,
  input  logic [7:0]              fifo_held,
  input  logic [2:0]              queue_held,
  input  logic [4:0]              change_count,

  output logic                    access_request,
  output logic                    access_write,
  output logic [1:0]              access_target,
  output logic [7:0]              access_index,
  output logic [63:0]             access_wdata,
  input  logic                    access_grant,
  input  logic [63:0]             access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE_DATA
  } state_t;

  // Synchronizers
  // Neither is reset, so that a request is seen and refused also while the reset lasts.
  logic request_sync;
  logic clear_request_sync;

  eps_sync u_request_sync (
    .clk(clk),
    .reset(1'b0),
    .async_in(request),
    .sync_out(request_sync)
  );

  eps_sync u_clear_request_sync (
    .clk(clk),
    .reset(1'b0),
    .async_in(clear_request),
    .sync_out(clear_request_sync)
  );

  // Refusal
  // We refuse already at the edge that raises clear_grant, so that edge copies nothing and either
  // completes or drops an access under way. Every answer to a request seen before the grant is
  // then given by that edge at the latest. The node clears its request only after it has seen
  // clear_grant, and clear_grant falls only after clear_request has, so a request that the node
  // clears is never taken from the synchronizer afterwards.
  logic refusing;

  assign refusing = reset || clear_request_sync || clear_grant;

  always_ff @(posedge clk) begin
    in_reset <= reset;
    clear_grant <= clear_request_sync;
  end

  // Command copy
  state_t      state;
  logic        take;
  logic        copy_clk;
  logic        copied_write;
  logic [15:0] copied_address;
  logic [63:0] copied_data;

  assign take = state == IDLE && request_sync && !acknowledge && !refusing;

  eps_clock_gate u_copy_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copied_write <= request_write;
    copied_address <= request_address;
    copied_data <= request_data;
  end

  // Address decode
  logic register_hit;
  logic coef_hit;
  logic breakpoint_hit;
  logic table_hit;

  assign register_hit = copied_address <= REG_DROPPED;
  assign coef_hit = copied_address[15:8] == REG_COEF_BASE[15:8];
  assign breakpoint_hit = copied_address[15:6] == REG_BP_BASE[15:6];
  assign table_hit = coef_hit || breakpoint_hit;

  assign access_request = state == EXECUTE && table_hit;
  assign access_write = copied_write;
  assign access_target = coef_hit ? TABLE_COEF : (copied_address[0] ? TABLE_BP_HIGH : TABLE_BP_LOW);
  assign access_index = copied_address[7:0];
  assign access_wdata = copied_data;

  // Counts and sticky errors
  logic [31:0] issued_count;
  logic [31:0] dropped_count;
  logic [3:0]  errors;
  logic [3:0]  error_set;
  logic [3:0]  error_clear;

  always_comb begin
    error_set = '0;
    error_set[ERR_LATE] = drop_pulse;
    error_set[ERR_SPACING] = spacing_error;
    error_set[ERR_LEAD] = lead_error;
    error_set[ERR_STEP] = step_error;
  end

  // A new error in the clearing cycle stays set.
  assign error_clear = (state == EXECUTE && copied_write && copied_address == REG_ERRORS)
                       ? copied_data[3:0] : 4'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_count <= '0;
      dropped_count <= '0;
      errors <= '0;
    end else begin
      issued_count <= issued_count + {31'b0, issue_pulse};
      dropped_count <= dropped_count + {31'b0, drop_pulse};
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  // Register read data
  logic [7:0]  held_count;
  logic [63:0] register_data;

  assign held_count = fifo_held + {5'b0, queue_held};

  always_comb begin
    case (copied_address)
      REG_ID: register_data = ID_VALUE;
      REG_STATUS: register_data = {51'b0, change_count, held_count};
      REG_ERRORS: register_data = {60'b0, errors};
      REG_ISSUED: register_data = {32'b0, issued_count};
      REG_DROPPED: register_data = {32'b0, dropped_count};
      default: register_data = '0;
    endcase
  end

  // Access state machine
  // The access is done at the edge where respond_enter is high, even if the reset is high there:
  // a granted table write happens at that edge, and the write guard blocks writes only from the
  // next one.
  logic respond_enter;

  assign respond_enter = (state == EXECUTE && !table_hit)
                         || (state == EXECUTE && access_grant && copied_write)
                         || state == TABLE_DATA;

  always_ff @(posedge clk) begin
    if (refusing) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (respond_enter) begin
            state <= IDLE;
          end else if (access_grant) begin
            state <= TABLE_DATA;
          end
        end
        TABLE_DATA: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Acknowledge, kept through a reset
  // A done access is acknowledged only if its request is still up, which it is unless the node
  // cleared it under a clear_grant.
  always_ff @(posedge clk) begin
    if (respond_enter) begin
      acknowledge <= request_sync;
      response_refused <= 1'b0;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (refusing && !acknowledge) begin
      acknowledge <= 1'b1;
      response_refused <= 1'b1;
    end
  end

  // Response, held while the acknowledge is high
  logic response_clk;

  eps_clock_gate u_response_gate (
    .clk(clk),
    .enable(respond_enter),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= state == TABLE_DATA ? access_rdata : register_data;
    response_address_error <= !register_hit && !table_hit;
  end

endmodule
