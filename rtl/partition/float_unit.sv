// Float unit of the tridiagonal solve

module float_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [36:0] operand_a,
  input  logic [36:0] operand_b,
  input  logic        start,
  input  logic [1:0]  op,
  input  logic        convert_sign,
  input  logic [35:0] convert_magnitude,
  input  logic signed [11:0] convert_exponent,
  output logic        done,
  output logic [36:0] result
);

  // A float is {sign, exponent[11:0], mantissa[23:0]}: (-1)^sign * mantissa * 2^exponent,
  // the mantissa in [2^23, 2^24) or zero. Every result is truncated toward zero.
  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_MUL = 2'd1;
  localparam logic [1:0] OP_DIV = 2'd2;
  localparam logic [1:0] OP_CONVERT = 2'd3;

  logic [36:0] a;
  logic [36:0] b;

  always_ff @(posedge clk) begin
    if (load) begin
      a <= operand_a;
      b <= operand_b;
    end
  end

  logic               a_zero;
  logic               b_zero;
  logic signed [11:0] a_exponent;
  logic signed [11:0] b_exponent;

  assign a_zero = a[23:0] == '0;
  assign b_zero = b[23:0] == '0;
  assign a_exponent = a[35:24];
  assign b_exponent = b[35:24];

  // Add: align the smaller operand to the larger exponent with three guard bits in the
  // first cycle; add or subtract the magnitudes in the second
  logic               a_larger;
  logic [11:0]        distance;
  logic [26:0]        aligned;
  logic [26:0]        add_large;
  logic [26:0]        add_small;
  logic               large_sign;
  logic               small_sign;
  logic signed [11:0] add_exponent;
  logic [27:0]        add_sum;
  logic [27:0]        add_difference;
  logic [27:0]        add_reverse;

  always_comb begin
    a_larger = a_exponent >= b_exponent;
    distance = a_larger ? 12'(a_exponent - b_exponent) : 12'(b_exponent - a_exponent);
    aligned = (distance > 12'd26) ? 27'd0 : ({(a_larger ? b[23:0] : a[23:0]), 3'b000} >> distance[4:0]);
    add_sum = 28'(add_large) + 28'(add_small);
    add_difference = 28'(add_large) - 28'(add_small);
    add_reverse = 28'(add_small) - 28'(add_large);
  end

  always_ff @(posedge clk) begin
    add_large <= {(a_larger ? a[23:0] : b[23:0]), 3'b000};
    add_small <= aligned;
    large_sign <= a_larger ? a[36] : b[36];
    small_sign <= a_larger ? b[36] : a[36];
    add_exponent <= (a_larger ? a_exponent : b_exponent) - 12'sd3;
  end

  // Normalize a magnitude of up to 36 bits to 24, truncating; a conversion starts here
  logic [35:0]        raw;
  logic signed [11:0] raw_exponent;
  logic               raw_sign;
  logic [5:0]         zeros;
  logic [35:0]        justified;

  always_comb begin
    zeros = 6'd36;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (raw[bit_index]) begin
        zeros = 6'(35 - bit_index);
      end
    end
    justified = raw << zeros;
  end

  // Multiply as two registered halves of twelve multiplier bits, added on the way to the
  // normalizer; divide two quotient bits a cycle against b, 2 b and 3 b, to 28 bits of which
  // the last is dropped
  logic [1:0]  op_held;
  logic        busy;
  logic [4:0]  count;
  logic [35:0] product_high;
  logic [35:0] product_low;
  logic [47:0] product;
  logic [24:0] remainder;
  logic [27:0] quotient;
  logic        finish;
  logic [25:0] doubled;
  logic [26:0] less_one;
  logic [26:0] less_two;
  logic [26:0] less_three;

  always_comb begin
    doubled = {remainder, 1'b0};
    less_one = 27'(doubled) - 27'(b[23:0]);
    less_two = 27'(doubled) - 27'({b[23:0], 1'b0});
    less_three = 27'(doubled) - 27'(b[23:0]) - 27'({b[23:0], 1'b0});
  end

  // The cycle after the last step hands the raw result to the normalizer
  assign finish = busy && ((op_held == OP_MUL && count == 5'd1) || (op_held == OP_DIV && count == 5'd14)
                           || (op_held == OP_ADD && count == 5'd1) || op_held == OP_CONVERT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        busy <= 1'b1;
        op_held <= op;
        count <= '0;
        remainder <= 25'(operand_a[23:0]);
        quotient <= '0;
      end else if (busy) begin
        count <= count + 5'd1;
        if (finish) begin
          busy <= 1'b0;
        end else if (op_held == OP_ADD) begin
        end else if (op_held == OP_MUL) begin
          product_high <= 36'(a[23:0]) * 36'(b[23:12]);
          product_low <= 36'(a[23:0]) * 36'(b[11:0]);
        end else if (!less_three[26]) begin
          quotient <= {quotient[25:0], 2'd3};
          remainder <= 25'({less_three[23:0], 1'b0});
        end else if (!less_two[26]) begin
          quotient <= {quotient[25:0], 2'd2};
          remainder <= 25'({less_two[23:0], 1'b0});
        end else if (!less_one[26]) begin
          quotient <= {quotient[25:0], 2'd1};
          remainder <= 25'({less_one[23:0], 1'b0});
        end else begin
          quotient <= {quotient[25:0], 2'd0};
          remainder <= 25'({doubled[23:0], 1'b0});
        end
      end
    end
  end

  // Raw result, held for one cycle before it is normalized
  logic [35:0]        raw_next;
  logic               raw_sign_next;
  logic signed [11:0] raw_exponent_next;
  logic               pass_a;
  logic               pass_b;
  logic               zero_result;

  assign product = {product_high, 12'd0} + 48'(product_low);

  always_comb begin
    raw_next = '0;
    raw_sign_next = a[36] ^ b[36];
    raw_exponent_next = '0;
    case (op_held)
      OP_MUL: begin
        raw_next = product[47:12];
        raw_exponent_next = a_exponent + b_exponent + 12'sd12;
      end
      OP_DIV: begin
        raw_next = 36'(quotient[27:1]);
        raw_exponent_next = a_exponent - b_exponent - 12'sd26;
      end
      OP_CONVERT: begin
        raw_next = convert_magnitude;
        raw_sign_next = convert_sign;
        raw_exponent_next = convert_exponent;
      end
      default: begin
        raw_exponent_next = add_exponent;
        if (large_sign == small_sign) begin
          raw_next = 36'(add_sum);
          raw_sign_next = large_sign;
        end else if (!add_difference[27]) begin
          raw_next = 36'(add_difference);
          raw_sign_next = large_sign;
        end else begin
          raw_next = 36'(add_reverse);
          raw_sign_next = small_sign;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      raw <= raw_next;
      raw_sign <= raw_sign_next;
      raw_exponent <= raw_exponent_next;
      pass_a <= op_held == OP_ADD && b_zero;
      pass_b <= op_held == OP_ADD && a_zero;
      zero_result <= (op_held == OP_MUL || op_held == OP_DIV) && (a_zero || b_zero);
    end
  end

  always_comb begin
    if (pass_b) begin
      result = b;
    end else if (pass_a) begin
      result = a;
    end else if (zero_result || raw == '0) begin
      result = '0;
    end else begin
      result = {raw_sign, 12'(raw_exponent + 12'sd12 - 12'(zeros)), justified[35:12]};
    end
  end

endmodule
