// Scalar multiplier, two stages

module scalar_multiplier (
  input  logic                clk,
  input  logic                enable,
  input  logic signed [35:0]  a,
  input  logic signed [35:0]  b,
  input  logic        [71:0]  addend,
  input  logic        [6:0]   shift,
  output logic signed [71:0]  result
);

  logic signed [53:0] low_product;
  logic signed [53:0] high_product;
  logic        [71:0] addend_held;
  logic        [6:0]  shift_held;
  logic signed [71:0] sum;

  // Split b so that each half product closes in one cycle
  always_ff @(posedge clk) begin
    if (enable) begin
      low_product <= a * $signed({1'b0, b[17:0]});
      high_product <= a * $signed(b[35:18]);
      addend_held <= addend;
      shift_held <= shift;
    end
  end

  // Add the halves and the rounding constant, then shift
  assign sum = 72'(low_product) + (72'(high_product) <<< 18) + $signed(addend_held);
  assign result = sum >>> shift_held;

endmodule
