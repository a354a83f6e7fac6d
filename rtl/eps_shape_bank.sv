// Two shape banks with valid bits
//
// Each bank holds SEGMENTS coefficient words and the breakpoint vector, which is
// written together with segment 0. Every bank and segment has its own clock gate,
// opened only in the cycle of its write. A bank's valid bit clears with the write
// of segment 0 and sets with the write of the last segment.
module eps_shape_bank
  import eps_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset,
  input  logic                                       scan_en,
  input  logic                                       write_valid,
  input  logic                                       write_bank,
  input  logic [2:0]                                 write_segment,
  input  logic [4*COEF_WIDTH-1:0]                    write_coef,
  input  logic [BREAKPOINTS*BP_WIDTH-1:0]            write_breakpoints,
  output logic [1:0][BREAKPOINTS*BP_WIDTH-1:0]       breakpoints,
  output logic [1:0][SEGMENTS-1:0][4*COEF_WIDTH-1:0] coefficients,
  output logic [1:0]                                 valid
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_selected;

    assign bank_selected = write_valid && (write_bank == 1'(bank));

    // Gated segment registers
    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      logic                    write_enable;
      logic                    segment_clk;
      logic [4*COEF_WIDTH-1:0] coef_q;

      assign write_enable = bank_selected && (write_segment == 3'(segment));

      eps_clock_gate u_clock_gate (
        .clk(clk),
        .enable(write_enable),
        .scan_en(scan_en),
        .gated_clk(segment_clk)
      );

      always_ff @(posedge segment_clk) begin
        coef_q <= write_coef;
      end

      assign coefficients[bank][segment] = coef_q;

      if (segment == 0) begin : g_breakpoints
        logic [BREAKPOINTS*BP_WIDTH-1:0] breakpoints_q;

        always_ff @(posedge segment_clk) begin
          breakpoints_q <= write_breakpoints;
        end

        assign breakpoints[bank] = breakpoints_q;
      end
    end

    // Valid bit
    logic valid_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else if (bank_selected && write_segment == 3'd0) begin
        valid_q <= 1'b0;
      end else if (bank_selected && write_segment == 3'(SEGMENTS - 1)) begin
        valid_q <= 1'b1;
      end
    end

    assign valid[bank] = valid_q;
  end

endmodule
