// Horner step over two cycles: result = ((multiplicand * position) >>> 12) + addend
//
// The 12-bit position is split into halves. The first cycle registers the two
// partial products, and the second adds them with the addend, which is moved up by
// 12 bits so that one floor shift of the sum gives the exact result.
module eps_horner_step #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] multiplicand,
  input  logic [11:0]             position,
  input  logic signed [15:0]      addend,
  output logic signed [WIDTH:0]   result
);

  localparam int PART_WIDTH = WIDTH + 6;
  localparam int SUM_WIDTH = WIDTH + 13;

  // Partial products
  logic signed [PART_WIDTH-1:0] high_product;
  logic signed [PART_WIDTH-1:0] low_product;
  logic signed [PART_WIDTH-1:0] high_product_q;
  logic signed [PART_WIDTH-1:0] low_product_q;
  logic signed [15:0]           addend_q;

  assign high_product = PART_WIDTH'(multiplicand) * PART_WIDTH'(signed'({1'b0, position[11:6]}));
  assign low_product = PART_WIDTH'(multiplicand) * PART_WIDTH'(signed'({1'b0, position[5:0]}));

  always_ff @(posedge clk) begin
    high_product_q <= high_product;
    low_product_q <= low_product;
    addend_q <= addend;
  end

  // Sum and rescale
  logic signed [SUM_WIDTH-1:0] high_term;
  logic signed [SUM_WIDTH-1:0] low_term;
  logic signed [SUM_WIDTH-1:0] addend_term;
  logic signed [SUM_WIDTH-1:0] sum;

  assign high_term = SUM_WIDTH'(high_product_q) <<< 6;
  assign low_term = SUM_WIDTH'(low_product_q);
  assign addend_term = SUM_WIDTH'(addend_q) <<< 12;
  assign sum = high_term + low_term + addend_term;

  always_ff @(posedge clk) begin
    result <= sum[SUM_WIDTH-1:12];
  end

endmodule
