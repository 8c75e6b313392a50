// Linear interpolation a + (((b - a) * f + 32) >>> 6) in two stages.
module trc_lerp (
  input  logic        difference_clk,
  input  logic        product_clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [5:0]  f,                 // with the difference stage output
  output logic [15:0] y
);

  // DIFFERENCE
  logic signed [16:0] difference;
  logic [15:0]        base;

  always_ff @(posedge difference_clk) begin
    difference <= $signed({1'b0, b}) - $signed({1'b0, a});
    base <= a;
  end

  // PRODUCT
  // The base enters the multiplier's sum as a << 6, so the rounding shift also adds it
  logic signed [23:0] product;
  logic signed [23:0] sum;

  assign product = difference * $signed({1'b0, f});
  assign sum = product + $signed({2'b00, base, 6'd32});

  always_ff @(posedge product_clk) begin
    y <= 16'(sum >>> 6);
  end

endmodule
