// Booth partial product rows

module booth_rows #(
  parameter int WIDTH = 51,
  parameter int COUNT = 8
) (
  input  logic [31:0]                  first_a,
  input  logic [23:0]                  first_digits,
  input  logic [31:0]                  second_a,
  input  logic [23:0]                  second_digits,
  output logic [2*COUNT:0][WIDTH-1:0]  rows
);

  // Rows of first_a x first_b + second_a x second_b, digits as {negative, two, one}. Each
  // row's sign bit is inverted and the constant that this takes away is added in the last
  // row, so no row is sign-extended. A negative row's one sits in the free column of the
  // next row, and the two last digits' ones share a column, so their sum goes in as two bits.
  function automatic logic [WIDTH-1:0] sign_constant();
    sign_constant = '0;
    for (int digit = 0; digit < COUNT; digit++) begin
      sign_constant = sign_constant - (WIDTH'(2) << (2 * digit + 32));
    end
  endfunction

  localparam logic [WIDTH-1:0] SIGNS = sign_constant();

  logic [1:0][31:0]          a;
  logic [1:0][COUNT-1:0][2:0] digits;

  assign a[0] = first_a;
  assign a[1] = second_a;
  assign digits[0] = first_digits[3*COUNT-1:0];
  assign digits[1] = second_digits[3*COUNT-1:0];

  for (genvar product = 0; product < 2; product++) begin : gen_product
    logic [32:0] single;
    logic [32:0] double;

    assign single = {a[product][31], a[product]};
    assign double = {a[product], 1'b0};

    for (genvar digit = 0; digit < COUNT; digit++) begin : gen_digit
      logic [2:0]  code;
      logic [32:0] partial;

      assign code = digits[product][digit];
      assign partial = (({33{code[0]}} & single) | ({33{code[1]}} & double)) ^ {!code[2], {32{code[2]}}};

      if (digit == 0) begin : gen_first
        assign rows[COUNT * product + digit] = WIDTH'(partial);
      end else begin : gen_next
        assign rows[COUNT * product + digit] = (WIDTH'(partial) << (2 * digit))
                                               | (WIDTH'(digits[product][digit - 1][2]) << (2 * digit - 2));
      end
    end
  end

  assign rows[2 * COUNT] = SIGNS
                           | (WIDTH'(digits[0][COUNT - 1][2] ^ digits[1][COUNT - 1][2]) << (2 * COUNT - 2))
                           | (WIDTH'(digits[0][COUNT - 1][2] && digits[1][COUNT - 1][2]) << (2 * COUNT - 1));

endmodule
