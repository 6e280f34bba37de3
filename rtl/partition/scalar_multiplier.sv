// Scalar multiplier of the step coefficients

module scalar_multiplier (
  input  logic               clk,
  input  logic               enable,
  input  logic signed [31:0] a,
  input  logic        [27:0] b,
  output logic signed [31:0] result
);

  logic signed [45:0] low_product;
  logic signed [45:0] high_product;
  logic signed [59:0] sum;

  // Split b so that each half product closes in one cycle; a and b come from registers
  always_ff @(posedge clk) begin
    if (enable) begin
      low_product <= a * $signed({1'b0, b[13:0]});
      high_product <= a * $signed({1'b0, b[27:14]});
    end
  end

  // d = (a b + 2^25) >> 26
  assign sum = 60'(low_product) + (60'(high_product) <<< 14) + 60'sd33554432;
  assign result = sum[57:26];

endmodule
