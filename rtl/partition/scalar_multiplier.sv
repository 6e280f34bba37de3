// Scalar multiplier of the step coefficients

module scalar_multiplier (
  input  logic               clk,
  input  logic               enable,
  input  logic signed [31:0] a,
  input  logic        [27:0] b_next,
  output logic signed [31:0] result
);

  // Booth digits of both 14-bit halves of b, registered one cycle ahead of a, so that a
  // late a meets digit selects that are already decoded. Each multiplier keeps its own
  // copy to halve their fan-out.
  logic [7:0] negative [2];
  logic [7:0] single [2];
  logic [7:0] double [2];

  always_ff @(posedge clk) begin
    logic [15:0] half_bits;
    logic [2:0]  window;
    if (enable) begin
      for (int half = 0; half < 2; half++) begin
        half_bits = {2'b00, b_next[14 * half +: 14]};
        for (int k = 0; k < 8; k++) begin
          window = {half_bits[2 * k + 1], half_bits[2 * k], (k == 0) ? 1'b0 : half_bits[2 * k - 1]};
          negative[half][k] <= window[2];
          single[half][k] <= window[1] ^ window[0];
          double[half][k] <= (window == 3'b100) || (window == 3'b011);
        end
      end
    end
  end

  // Sum each half's rows as one tree; a negative row is inverted here and its one comes back
  // in the correction row
  function automatic logic [45:0] half_product(input logic signed [31:0] value, input logic [7:0] negative_digit,
                                               input logic [7:0] single_digit, input logic [7:0] double_digit);
    logic [45:0] rows [8];
    logic [45:0] correction;
    logic [45:0] row;
    correction = '0;
    for (int k = 0; k < 8; k++) begin
      row = double_digit[k] ? 46'(value) <<< 1 : (single_digit[k] ? 46'(value) : 46'd0);
      rows[k] = (row ^ {46{negative_digit[k]}}) << (2 * k);
      correction[2 * k] = negative_digit[k];
    end
    return rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + rows[6] + rows[7] + correction;
  endfunction

  logic signed [45:0] low_product;
  logic signed [45:0] high_product;
  logic signed [59:0] sum;

  always_ff @(posedge clk) begin
    if (enable) begin
      low_product <= half_product(a, negative[0], single[0], double[0]);
      high_product <= half_product(a, negative[1], single[1], double[1]);
    end
  end

  // d = (a b + 2^25) >> 26
  assign sum = 60'(low_product) + (60'(high_product) <<< 14) + 60'sd33554432;
  assign result = sum[57:26];

endmodule
