// Table write hold-off, built from non-scan flip-flops
//
// The count is set to 3 while scan_en or the reset is high and counts down to 0 afterwards, and
// table writes are allowed only at 0. Its flip-flops stay out of the scan chains, so the count
// holds during shift and the capture cycle cannot write an SRAM.
module eps_write_guard (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  output logic write_allowed
);

  logic [1:0] holdoff;

  always_ff @(posedge clk) begin
    if (reset || scan_en) begin
      holdoff <= 2'd3;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  assign write_allowed = holdoff == 2'd0;

endmodule
