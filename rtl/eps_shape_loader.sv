// Shape loader: shape-change queue and bank loads into every tile
//
// Each accepted shape change pushes its shape and bank into a 16-entry queue. The loader takes
// the entries in order and reads one shape from the tables over SEGMENTS cycles, segment 0 together
// with the breakpoints, and broadcasts each word to the tiles from its own output register. A load
// waits until the change before it has retired, and one cycle more when that change issued, so
// that it never writes a bank that lanes of the previous start cycle still read.
module eps_shape_loader
  import eps_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              push,
  input  logic [4:0]                        push_shape,
  input  logic                              push_bank,
  output logic                              change_space_one,
  output logic                              change_space_two,
  output logic [4:0]                        change_count,

  input  logic                              issue_change,
  input  logic                              retire_change,

  output logic                              table_read,
  output logic [4:0]                        table_shape,
  output logic [2:0]                        table_segment,
  input  logic [4*COEF_WIDTH-1:0]           table_coef,
  input  logic [7*BP_WIDTH-1:0]             table_breakpoints,

  output logic                              load_valid,
  output logic                              load_bank,
  output logic [2:0]                        load_segment,
  output logic [4*COEF_WIDTH-1:0]           load_coef,
  output logic [7*BP_WIDTH-1:0]             load_breakpoints
);

  localparam logic [2:0] LAST_SEGMENT = 3'(SEGMENTS - 1);

  // Shape-change queue
  logic [4:0] queue_shape [CHANGE_QUEUE_DEPTH];
  logic       queue_bank  [CHANGE_QUEUE_DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       launch;
  logic [4:0] count_after;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_shape[write_pointer] <= push_shape;
      queue_bank[write_pointer] <= push_bank;
    end
  end

  assign count_after = change_count + {4'b0, push} - {4'b0, launch};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      change_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (launch) begin
        read_pointer <= read_pointer + 4'd1;
      end
      change_count <= count_after;
    end
  end

  // Free entries after this cycle, from the count compared with constants shifted by this
  // cycle's push and launch
  always_comb begin
    case ({push, launch})
      2'b10: begin
        change_space_one = change_count <= 5'(CHANGE_QUEUE_DEPTH - 2);
        change_space_two = change_count <= 5'(CHANGE_QUEUE_DEPTH - 3);
      end
      2'b01: begin
        change_space_one = change_count <= 5'(CHANGE_QUEUE_DEPTH);
        change_space_two = change_count <= 5'(CHANGE_QUEUE_DEPTH - 1);
      end
      default: begin
        change_space_one = change_count <= 5'(CHANGE_QUEUE_DEPTH - 1);
        change_space_two = change_count <= 5'(CHANGE_QUEUE_DEPTH - 2);
      end
    endcase
  end

  // Loads started whose change has not retired
  // This is 1 while a load waits for its change, and negative when dropped changes have retired
  // ahead of their loads (at most CHANGE_QUEUE_DEPTH of them, since each is still queued).
  logic signed [5:0] outstanding;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 6'(launch) - 6'(retire_change);
    end
  end

  // Launch
  // Change k+1 is accepted in cycle a and change k issues in cycle e (edge_valid at the tiles).
  // Change k retires at the end of cycle e - 1, issue_change holds the launch back in cycle e, so
  // the launch cycle is u = max(a + 2, e + 1, previous launch + SEGMENTS). The tables are read
  // in u + 1 .. u + SEGMENTS, and the words reach the tile ports in u + 3 .. u + SEGMENTS + 2:
  // segment 0 in max(a + 5, e + 4) and segment SEGMENTS-1 in max(a + 12, e + 11) for 8 segments.
  // A dropped change k retires at the end of the cycle it leaves the head, and u is the next cycle.
  logic       load_active;
  logic [2:0] segment;
  logic [4:0] load_shape;
  logic       bank_active;

  assign launch = change_count != 5'd0
                  && outstanding <= 6'sd0
                  && !issue_change
                  && (!load_active || segment == LAST_SEGMENT);

  always_ff @(posedge clk) begin
    if (reset) begin
      load_active <= 1'b0;
      segment <= '0;
    end else if (launch) begin
      load_active <= 1'b1;
      segment <= '0;
    end else if (load_active) begin
      load_active <= segment != LAST_SEGMENT;
      segment <= segment + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      load_shape <= queue_shape[read_pointer];
      bank_active <= queue_bank[read_pointer];
    end
  end

  assign table_read = load_active;
  assign table_shape = load_shape;
  assign table_segment = segment;

  // Table data stage
  logic       data_valid;
  logic [2:0] data_segment;
  logic       data_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      data_valid <= load_active;
      load_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_segment <= segment;
    data_bank <= bank_active;
    load_segment <= data_segment;
    load_bank <= data_bank;
  end

  // Broadcast words
  logic coef_clk;
  logic breakpoint_clk;

  eps_clock_gate u_coef_gate (
    .clk(clk),
    .enable(data_valid),
    .scan_en(scan_en),
    .gated_clk(coef_clk)
  );

  eps_clock_gate u_breakpoint_gate (
    .clk(clk),
    .enable(data_valid && data_segment == 3'd0),
    .scan_en(scan_en),
    .gated_clk(breakpoint_clk)
  );

  always_ff @(posedge coef_clk) begin
    load_coef <= table_coef;
  end

  always_ff @(posedge breakpoint_clk) begin
    load_breakpoints <= table_breakpoints;
  end

endmodule
