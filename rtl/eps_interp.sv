// Level interpolation: old + (((new - old) * y + 2^13) >>> 14), saturated
//
// The shape value y is split into a signed high part and an unsigned low part of
// nine bits, and the two partial products are registered first. The next cycle
// adds them into the full product, and the one after adds the old level and one
// half (2^13), so that the floor shift by 14 rounds half up. The last cycle
// saturates to the 14-bit sample range.
module eps_interp
  import eps_pkg::*;
(
  input  logic                           clk,
  input  logic signed [18:0]             shape_value,
  input  logic signed [SAMPLE_WIDTH:0]   level_step,
  input  logic signed [SAMPLE_WIDTH-1:0] old_level,
  output logic signed [SAMPLE_WIDTH-1:0] sample
);

  localparam int PART_WIDTH = 25;
  localparam int PRODUCT_WIDTH = 34;
  localparam int SUM_WIDTH = 35;
  localparam int LEVEL_WIDTH = SUM_WIDTH - 14;
  localparam logic signed [LEVEL_WIDTH-1:0] SAMPLE_MAX = LEVEL_WIDTH'(8191);
  localparam logic signed [LEVEL_WIDTH-1:0] SAMPLE_MIN = -LEVEL_WIDTH'(8192);

  // Partial products, stage 13
  logic signed [PART_WIDTH-1:0]   high_product;
  logic signed [PART_WIDTH-1:0]   low_product;
  logic signed [PART_WIDTH-1:0]   high_product_q;
  logic signed [PART_WIDTH-1:0]   low_product_q;
  logic signed [SAMPLE_WIDTH-1:0] old_level_s13;

  assign high_product = PART_WIDTH'(level_step) * PART_WIDTH'(signed'(shape_value[18:9]));
  assign low_product = PART_WIDTH'(level_step) * PART_WIDTH'(signed'({1'b0, shape_value[8:0]}));

  always_ff @(posedge clk) begin
    high_product_q <= high_product;
    low_product_q <= low_product;
    old_level_s13 <= old_level;
  end

  // Product, stage 14
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [PRODUCT_WIDTH-1:0] product_q;
  logic signed [SAMPLE_WIDTH-1:0]  old_level_s14;

  assign product = (PRODUCT_WIDTH'(high_product_q) <<< 9) + PRODUCT_WIDTH'(low_product_q);

  always_ff @(posedge clk) begin
    product_q <= product;
    old_level_s14 <= old_level_s13;
  end

  // Old level and rounding, stage 15
  logic signed [SUM_WIDTH-1:0]   level_term;
  logic signed [SUM_WIDTH-1:0]   level_sum;
  logic signed [LEVEL_WIDTH-1:0] level_q;

  assign level_term = (SUM_WIDTH'(old_level_s14) <<< 14) | SUM_WIDTH'(1 << 13);
  assign level_sum = SUM_WIDTH'(product_q) + level_term;

  always_ff @(posedge clk) begin
    level_q <= level_sum[SUM_WIDTH-1:14];
  end

  // Saturate, stage 16
  always_ff @(posedge clk) begin
    if (level_q > SAMPLE_MAX) begin
      sample <= SAMPLE_MAX[SAMPLE_WIDTH-1:0];
    end else if (level_q < SAMPLE_MIN) begin
      sample <= SAMPLE_MIN[SAMPLE_WIDTH-1:0];
    end else begin
      sample <= level_q[SAMPLE_WIDTH-1:0];
    end
  end

endmodule
