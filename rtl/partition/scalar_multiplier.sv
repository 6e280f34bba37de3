// Scalar multiplier of the step coefficients

module scalar_multiplier (
  input  logic        clk,
  input  logic        enable,
  input  logic [32:0] first_part,
  input  logic [32:0] second_part,
  input  logic [32:0] sum_part,
  input  logic [27:0] b_next,
  output logic signed [31:0] result
);

  // The product is kept modulo 2^58, because the result is bits 57:26 of it
  localparam int WIDTH = 58;
  localparam int DIGITS = 15;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int KEEP = 7;

  // Form the rows between the registers modulo 2^64, so that each is one machine word in a
  // simulation; a 58-bit row would straddle words. Synthesis drops the bits above 57.
  localparam int ROW = 64;

  // The multiplier runs beside the tree's second stage. There a = (first + second + c) mod 2^32,
  // with first and second bits 46:15 of the tree's carry-save pair and c the carry into bit 15
  // of their sum. The first stage multiplies both parts by b, the second adds c b and takes
  // away the wrap w 2^32 b, both of which it finds from the tree's sum, and the third adds the
  // carry-save pair.

  // Booth digits of b, registered one cycle ahead of the parts, once for the rows of each part
  // to halve their fan-out. Each digit selects a, -a - 1, 2a or -2a - 1 by a one-hot code, so
  // that a row bit takes one AND-OR gate and no XOR behind the late part.
  localparam int PLUS_ONE = 0;
  localparam int MINUS_ONE = 1;
  localparam int PLUS_TWO = 2;
  localparam int MINUS_TWO = 3;

  // Packed, so that no reader takes the codes for a memory with a write port per bit
  logic [1:0][DIGITS-1:0][3:0] codes;
  logic [DIGITS-1:0][3:0]      codes_next;
  logic [27:0]                 b_early;
  logic [27:0]                 b_late;

  // Digit d reads the window b[2d+1:2d-1], which lands on bits 4d+2:4d once the pairs of b
  // are spread from a stride of two bits to four. The spread takes four constant shifts, so
  // every code is found with word-wide operations and synthesis sees only wires ahead of
  // the gates.
  localparam logic [63:0] DIGIT_BASE = 64'h0111_1111_1111_1111;

  logic [63:0] spread;
  logic [63:0] windows;
  logic [63:0] window_low;
  logic [63:0] window_middle;
  logic [63:0] window_high;

  always_comb begin
    // Move pair d of b up by 2d positions: by 16, 8, 4, then 2
    spread = 64'(b_next);
    spread = (spread & 64'h0000_0000_0000_ffff) | ((spread & 64'h0000_0000_ffff_0000) << 16);
    spread = (spread & ~64'h0000_ff00_0000_ff00) | ((spread & 64'h0000_ff00_0000_ff00) << 8);
    spread = (spread & ~64'h00f0_00f0_00f0_00f0) | ((spread & 64'h00f0_00f0_00f0_00f0) << 4);
    spread = (spread & ~64'h0c0c_0c0c_0c0c_0c0c) | ((spread & 64'h0c0c_0c0c_0c0c_0c0c) << 2);

    // Place b[2d+1:2d] at bits 4d+2:4d+1 and b[2d-1] at bit 4d
    windows = spread << 1;
    windows = windows | ((windows << 2) & DIGIT_BASE);

    // Decode each window at its base bit into the four codes above it
    window_low = windows & DIGIT_BASE;
    window_middle = (windows >> 1) & DIGIT_BASE;
    window_high = (windows >> 2) & DIGIT_BASE;
    codes_next = 60'((~window_high & (window_middle ^ window_low)) << PLUS_ONE)
                 | 60'((window_high & (window_middle ^ window_low)) << MINUS_ONE)
                 | 60'((~window_high & window_middle & window_low) << PLUS_TWO)
                 | 60'((window_high & ~window_middle & ~window_low) << MINUS_TWO);
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      codes[0] <= codes_next;
      codes[1] <= codes_next;
      b_early <= b_next;
      b_late <= b_early;
    end
  end

  // Place the rows of first b + second b + 2^25. Each row's sign bit is inverted, and the
  // constant that this takes away goes into the last row with the rounding bit, so no row is
  // sign-extended. A negative row is inverted, and its one sits in the free column of the next
  // row. The last digits of both parts share one column, so their ones go in as one bit above it.
  function automatic logic [WIDTH-1:0] sign_constant();
    sign_constant = WIDTH'(1) << 25;
    for (int digit = 0; digit < DIGITS; digit++) begin
      sign_constant = sign_constant - (WIDTH'(2) << (2 * digit + 32));
    end
  endfunction

  localparam logic [WIDTH-1:0] SIGNS = sign_constant();

  logic [ROWS-1:0][ROW-1:0]   product_rows;
  logic [1:0][DIGITS-1:0]     negated;

  for (genvar part = 0; part < 2; part++) begin : gen_part
    logic [32:0] single;
    logic [32:0] double;

    assign single = part == 0 ? {first_part[31], first_part[31:0]} : {second_part[31], second_part[31:0]};
    assign double = part == 0 ? {first_part[31:0], 1'b0} : {second_part[31:0], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
      logic [3:0]  code;
      logic [32:0] partial;

      assign code = codes[part][digit];
      assign negated[part][digit] = code[MINUS_ONE] || code[MINUS_TWO];
      assign partial = (({33{code[PLUS_ONE]}} & single) | ({33{code[MINUS_ONE]}} & ~single)
                        | ({33{code[PLUS_TWO]}} & double) | ({33{code[MINUS_TWO]}} & ~double))
                       ^ (33'd1 << 32);

      if (digit == 0) begin : gen_first
        assign product_rows[DIGITS * part + digit] = ROW'(partial);
      end else begin : gen_next
        assign product_rows[DIGITS * part + digit] = ROW'({partial, {(2 * digit){1'b0}}})
                                                     | (ROW'(negated[part][digit - 1]) << (2 * digit - 2));
      end
    end
  end

  assign product_rows[ROWS - 1] = ROW'(SIGNS) | (ROW'(negated[0][DIGITS - 1]) << (2 * DIGITS - 1));

  // First stage: the rows of both parts, reduced to seven. The bits that the second stage needs
  // to find c and w from the tree's sum are kept beside them.
  logic [KEEP-1:0][ROW-1:0]   reduced;
  logic [KEEP-1:0][WIDTH-1:0] kept;
  logic                       low_parity;
  logic                       high_parity;
  logic [1:0]                 part_signs;

  carry_save_reduce #(.WIDTH(ROW), .COUNT(ROWS), .KEEP(KEEP)) u_reduced (
    .rows (product_rows),
    .kept (reduced)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int row = 0; row < KEEP; row++) begin
        kept[row] <= reduced[row][WIDTH-1:0];
      end
      low_parity <= first_part[0] ^ second_part[0];
      high_parity <= first_part[32] ^ second_part[32];
      part_signs <= {first_part[31], second_part[31]};
    end
  end

  // Second stage: add c b and take away w 2^32 b. The wrap w is the carry out of bit 31 of the
  // parts' sum plus the sign of a, less the signs of both parts, and it is -1, 0 or 1. The one
  // of a negated b goes into the free bit 32 of the c b row.
  logic             carry_low;
  logic             carry_high;
  logic [1:0]       rise;
  logic [1:0]       fall;
  logic             wrap_up;
  logic             wrap_down;
  logic [WIDTH-1:0] carry_row;
  logic [WIDTH-1:0] wrap_row;
  logic [WIDTH-1:0] pair_sum;
  logic [WIDTH-1:1] pair_carry;

  always_comb begin
    carry_low = sum_part[0] ^ low_parity;
    carry_high = sum_part[32] ^ high_parity;
    rise = 2'(carry_high) + 2'(sum_part[31]);
    fall = 2'(part_signs[0]) + 2'(part_signs[1]);
    wrap_up = rise == 2'(fall + 2'd1);
    wrap_down = fall == 2'(rise + 2'd1);
    carry_row = carry_low ? WIDTH'(b_late) : '0;
    carry_row[32] = wrap_up;
    wrap_row = '0;
    if (wrap_up) begin
      wrap_row[WIDTH-1:32] = ~b_late[WIDTH-33:0];
    end
    if (wrap_down) begin
      wrap_row[WIDTH-1:32] = b_late[WIDTH-33:0];
    end
  end

  logic [KEEP+1:0][ROW-1:0]   stage_rows;
  logic [1:0][ROW-1:0]        stage_pair;

  for (genvar row = 0; row < KEEP; row++) begin : gen_stage
    assign stage_rows[row] = ROW'(kept[row]);
  end

  assign stage_rows[KEEP] = ROW'(carry_row);
  assign stage_rows[KEEP + 1] = ROW'(wrap_row);

  carry_save_reduce #(.WIDTH(ROW), .COUNT(KEEP + 2), .KEEP(2)) u_stage_pair (
    .rows (stage_rows),
    .kept (stage_pair)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      pair_sum <= stage_pair[0][WIDTH-1:0];
      pair_carry <= stage_pair[1][WIDTH-1:1];
    end
  end

  // Third stage: add the pair with a Sklansky prefix tree; d = (a b + 2^25) >> 26. In each
  // level the last position of every lower half block feeds the whole upper half.
  localparam int LEVELS = $clog2(WIDTH);

  // Masks are flat vectors, because the second RTL reader of sign-off crashes on a packed
  // array of arrays in a constant function and can't parse one as a parameter's type
  function automatic logic [LEVELS*WIDTH-1:0] prefix_masks(input logic upper);
    logic [LEVELS*WIDTH-1:0] masks;
    masks = '0;
    for (int level = 0; level < LEVELS; level++) begin
      for (int position = 0; position < WIDTH; position++) begin
        if (upper) begin
          masks[WIDTH * level + position] = position[level];
        end else begin
          masks[WIDTH * level + position] = position % (2 << level) == (1 << level) - 1;
        end
      end
    end
    prefix_masks = masks;
  endfunction

  localparam logic [LEVELS*WIDTH-1:0] UPPER_HALVES = prefix_masks(1'b1);
  localparam logic [LEVELS*WIDTH-1:0] SOURCES = prefix_masks(1'b0);

  function automatic logic [WIDTH-1:0] prefix_add(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second);
    logic [WIDTH-1:0] half;
    logic [WIDTH-1:0] carry;
    logic [WIDTH-1:0] propagate;
    logic [WIDTH-1:0] carry_spread;
    logic [WIDTH-1:0] propagate_spread;

    half = first ^ second;
    carry = first & second;
    propagate = half;
    for (int level = 0; level < LEVELS; level++) begin
      carry_spread = (carry & SOURCES[WIDTH * level +: WIDTH]) << 1;
      propagate_spread = (propagate & SOURCES[WIDTH * level +: WIDTH]) << 1;
      for (int step = 0; step < level; step++) begin
        carry_spread |= carry_spread << (1 << step);
        propagate_spread |= propagate_spread << (1 << step);
      end
      carry |= propagate & carry_spread;
      propagate &= propagate_spread | ~UPPER_HALVES[WIDTH * level +: WIDTH];
    end
    prefix_add = half ^ {carry[WIDTH-2:0], 1'b0};
  endfunction

  logic [WIDTH-1:0] sum;

  assign sum = prefix_add(pair_sum, {pair_carry, 1'b0});
  assign result = sum[57:26];

endmodule
