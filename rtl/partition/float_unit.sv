// Float add, multiply and divide for the tridiagonal solve

module float_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  op,
  input  logic [36:0] a,
  input  logic [36:0] b,
  output logic        done,
  output logic [36:0] result
);

  // A float is {sign, exponent[11:0], mantissa[23:0]}: (-1)^sign * mantissa * 2^exponent,
  // the mantissa in [2^23, 2^24) or zero. Every result is truncated toward zero.
  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_MUL = 2'd1;
  localparam logic [1:0] OP_DIV = 2'd2;

  logic [1:0]         op_held;
  logic [36:0]        a_held;
  logic [36:0]        b_held;
  logic               loaded;
  logic               sign_a;
  logic               sign_b;
  logic signed [11:0] exponent_a;
  logic signed [11:0] exponent_b;
  logic [23:0]        mantissa_a;
  logic [23:0]        mantissa_b;

  assign sign_a = a_held[36];
  assign sign_b = b_held[36];
  assign exponent_a = a_held[35:24];
  assign exponent_b = b_held[35:24];
  assign mantissa_a = a_held[23:0];
  assign mantissa_b = b_held[23:0];

  // Hold the operands, then start from them in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= start;
    end
    if (start) begin
      a_held <= a;
      b_held <= b;
      op_held <= op;
    end
  end

  // Stage one of add: align to the larger exponent with three guard bits
  logic signed [11:0] add_exponent;
  logic [11:0]        distance_a;
  logic [11:0]        distance_b;
  logic [26:0]        aligned_a;
  logic [26:0]        aligned_b;
  logic signed [28:0] add_sum;

  always_comb begin
    add_exponent = (exponent_a > exponent_b) ? exponent_a : exponent_b;
    distance_a = 12'(add_exponent - exponent_a);
    distance_b = 12'(add_exponent - exponent_b);
    aligned_a = (distance_a > 12'd26) ? 27'd0 : ({mantissa_a, 3'b000} >> distance_a);
    aligned_b = (distance_b > 12'd26) ? 27'd0 : ({mantissa_b, 3'b000} >> distance_b);
    add_sum = (sign_a ? -29'(aligned_a) : 29'(aligned_a)) + (sign_b ? -29'(aligned_b) : 29'(aligned_b));
  end

  // Registered intermediate values
  logic               busy;
  logic [5:0]         count;
  logic               pass_a;
  logic               pass_b;
  logic signed [28:0] sum_held;
  logic signed [11:0] exponent_held;
  logic [47:0]        product_held;
  logic               sign_held;
  logic               zero_held;
  logic [24:0]        remainder;
  logic [26:0]        quotient;
  logic [23:0]        mantissa_b_held;

  // Normalize a magnitude of up to 48 bits to 24 bits, truncating
  function automatic logic [36:0] normalize(input logic sign, input logic [47:0] magnitude,
                                            input logic signed [11:0] exponent);
    logic [5:0] length;
    length = 6'd0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (magnitude[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    if (length == 6'd0) begin
      return '0;
    end
    if (length > 6'd24) begin
      return {sign, 12'(exponent + 12'(length) - 12'sd24), 24'(magnitude >> (length - 6'd24))};
    end
    return {sign, 12'(exponent + 12'(length) - 12'sd24), 24'(magnitude << (6'd24 - length))};
  endfunction

  logic [47:0] sum_magnitude;
  assign sum_magnitude = sum_held[28] ? 48'(-sum_held) : 48'(sum_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (loaded) begin
        busy <= 1'b1;
        count <= '0;
        pass_a <= mantissa_b == '0;
        pass_b <= mantissa_a == '0;
        sum_held <= add_sum;
        exponent_held <= (op_held == OP_MUL) ? exponent_a + exponent_b
                       : (op_held == OP_DIV) ? exponent_a - exponent_b - 12'sd26
                       : add_exponent - 12'sd3;
        product_held <= mantissa_a * mantissa_b;
        sign_held <= sign_a ^ sign_b;
        zero_held <= mantissa_a == '0 || mantissa_b == '0;
        remainder <= 25'(mantissa_a);
        quotient <= '0;
        mantissa_b_held <= mantissa_b;
        result <= a_held;
        if (op_held == OP_ADD && mantissa_a == '0) begin
          result <= b_held;
        end
      end else if (busy) begin
        count <= count + 6'd1;
        case (op_held)
          OP_ADD: begin
            busy <= 1'b0;
            done <= 1'b1;
            if (!pass_a && !pass_b) begin
              result <= normalize(sum_held[28], sum_magnitude, exponent_held);
            end
          end
          OP_MUL: begin
            busy <= 1'b0;
            done <= 1'b1;
            result <= zero_held ? '0 : normalize(sign_held, product_held, exponent_held);
          end
          default: begin
            // Restoring division, one quotient bit a cycle: floor(a * 2^26 / b)
            if (count < 6'd27) begin
              if (remainder >= 25'(mantissa_b_held)) begin
                quotient <= {quotient[25:0], 1'b1};
                remainder <= 25'((remainder - 25'(mantissa_b_held)) << 1);
              end else begin
                quotient <= {quotient[25:0], 1'b0};
                remainder <= 25'(remainder << 1);
              end
            end else begin
              busy <= 1'b0;
              done <= 1'b1;
              result <= zero_held ? '0 : normalize(sign_held, 48'(quotient), exponent_held);
            end
          end
        endcase
      end
    end
  end

endmodule
