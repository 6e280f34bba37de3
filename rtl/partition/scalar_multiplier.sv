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

  // Rows and codes go through the functions as flat vectors, because a reader that takes a
  // typedef of a packed array of arrays indexes it as a single vector
  localparam int ROW_BITS = ROWS * WIDTH;
  localparam int CODE_BITS = 4 * DIGITS;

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
  logic [27:0] b_early;
  logic [27:0] b_late;

  always_ff @(posedge clk) begin
    logic [29:0] b_bits;
    logic [2:0]  window;
    if (enable) begin
      b_bits = {2'b00, b_next};
      for (int part = 0; part < 2; part++) begin
        for (int digit = 0; digit < DIGITS; digit++) begin
          window = {b_bits[2 * digit + 1], b_bits[2 * digit], (digit == 0) ? 1'b0 : b_bits[2 * digit - 1]};
          codes[part][digit][PLUS_ONE] <= window == 3'b001 || window == 3'b010;
          codes[part][digit][MINUS_ONE] <= window == 3'b101 || window == 3'b110;
          codes[part][digit][PLUS_TWO] <= window == 3'b011;
          codes[part][digit][MINUS_TWO] <= window == 3'b100;
        end
      end
      b_early <= b_next;
      b_late <= b_early;
    end
  end

  // Place the rows of first b + second b + 2^25. Each row's sign bit is inverted, and the
  // constant that this takes away goes into the last row with the rounding bit, so no row is
  // sign-extended. A negative row is inverted, and its one sits in the free column of the next
  // row. The last digits of both parts share one column, so their ones go in as one bit above it.
  function automatic logic [ROW_BITS-1:0] product_rows(input logic [31:0] first, input logic [31:0] second,
                                                        input logic [CODE_BITS-1:0] first_bits,
                                                        input logic [CODE_BITS-1:0] second_bits);
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [DIGITS-1:0][3:0]     first_codes;
    logic [DIGITS-1:0][3:0]     second_codes;
    logic [WIDTH-1:0]           correction;
    logic [31:0]                value;
    logic [3:0]                 code;
    logic                       negated;
    logic                       bit_value;
    logic                       lower_bit;

    first_codes = first_bits;
    second_codes = second_bits;
    rows = '0;
    correction = WIDTH'(1) << 25;
    for (int part = 0; part < 2; part++) begin
      value = (part == 0) ? first : second;
      for (int digit = 0; digit < DIGITS; digit++) begin
        code = (part == 0) ? first_codes[digit] : second_codes[digit];
        negated = code[MINUS_ONE] || code[MINUS_TWO];
        for (int position = 0; position <= 32; position++) begin
          bit_value = (position < 32) ? value[position] : value[31];
          lower_bit = (position == 0) ? 1'b0 : value[position - 1];
          bit_value = (code[PLUS_ONE] && bit_value) || (code[MINUS_ONE] && !bit_value)
                      || (code[PLUS_TWO] && lower_bit) || (code[MINUS_TWO] && !lower_bit);
          if (position == 32) begin
            bit_value = !bit_value;
          end
          if (2 * digit + position < WIDTH) begin
            rows[DIGITS * part + digit][2 * digit + position] = bit_value;
          end
        end
        correction = correction - (WIDTH'(1) << (2 * digit + 32));
        if (digit + 1 < DIGITS) begin
          rows[DIGITS * part + digit + 1][2 * digit] = negated;
        end
      end
    end
    correction[2 * DIGITS - 1] = first_codes[DIGITS - 1][MINUS_ONE] || first_codes[DIGITS - 1][MINUS_TWO];
    rows[ROWS - 1] = correction;
    product_rows = rows;
  endfunction

  // Rows at the start of a level of a reduction to keep rows. A level takes every whole
  // group of three rows.
  function automatic int level_rows(input int count, input int keep, input int level);
    int size;
    size = count;
    for (int step = 0; step < level; step++) begin
      if (size == 4 && keep == 2) begin
        size = 2;
      end else if (size > keep) begin
        size = size - size / 3;
      end
    end
    level_rows = size;
  endfunction

  // Reduce rows with layers of 3:2 counters until at most keep rows are left, and four rows to
  // two with a 4:2 compressor. Every row index follows from the loop indices and the constant
  // sizes, so that the readers place the counters at elaboration.
  function automatic logic [ROW_BITS-1:0] reduce(input logic [ROW_BITS-1:0] rows, input int count, input int keep);
    logic [ROWS-1:0][WIDTH-1:0] layer;
    logic [ROWS-1:0][WIDTH-1:0] next;
    logic [WIDTH-1:0]           partial;
    logic [WIDTH-1:0]           carry_in;
    int                         size;
    int                         counters;
    logic                       compress;

    layer = rows;
    for (int level = 0; level < 8; level++) begin
      size = level_rows(count, keep, level);
      counters = (size > keep && !(size == 4 && keep == 2)) ? size / 3 : 0;
      compress = size == 4 && keep == 2;
      partial = layer[0] ^ layer[1] ^ layer[2];
      carry_in = ((layer[0] & layer[1]) | (layer[0] & layer[2]) | (layer[1] & layer[2])) << 1;
      next = '0;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < counters) begin
          next[2 * group] = layer[3 * group] ^ layer[3 * group + 1] ^ layer[3 * group + 2];
          next[2 * group + 1] = ((layer[3 * group] & layer[3 * group + 1]) | (layer[3 * group] & layer[3 * group + 2])
                                 | (layer[3 * group + 1] & layer[3 * group + 2])) << 1;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (!compress && row >= 3 * counters && row < size) begin
          next[row - counters] = layer[row];
        end
      end
      if (compress) begin
        next[0] = partial ^ layer[3] ^ carry_in;
        next[1] = ((partial & layer[3]) | (partial & carry_in) | (layer[3] & carry_in)) << 1;
      end
      if (compress || size > keep) begin
        layer = next;
      end
    end
    reduce = layer;
  endfunction

  // First stage: the rows of both parts, reduced to seven. The bits that the second stage needs
  // to find c and w from the tree's sum are kept beside them.
  logic [ROWS-1:0][WIDTH-1:0] reduced;
  logic [KEEP-1:0][WIDTH-1:0] kept;
  logic                       low_parity;
  logic                       high_parity;
  logic [1:0]                 part_signs;

  assign reduced = reduce(product_rows(first_part[31:0], second_part[31:0], codes[0], codes[1]), ROWS, KEEP);

  always_ff @(posedge clk) begin
    if (enable) begin
      kept <= reduced[KEEP-1:0];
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

  logic [ROWS-1:0][WIDTH-1:0] stage_rows;
  logic [ROWS-1:0][WIDTH-1:0] stage_pair;

  always_comb begin
    stage_rows = '0;
    stage_rows[KEEP-1:0] = kept;
    stage_rows[KEEP] = carry_row;
    stage_rows[KEEP + 1] = wrap_row;
    stage_pair = reduce(stage_rows, KEEP + 2, 2);
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      pair_sum <= stage_pair[0];
      pair_carry <= stage_pair[1][WIDTH-1:1];
    end
  end

  // Third stage: add the pair with a Sklansky prefix tree; d = (a b + 2^25) >> 26
  function automatic logic [WIDTH-1:0] prefix_add(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second);
    logic [WIDTH-1:0] half;
    logic [WIDTH-1:0] carry;
    logic [WIDTH-1:0] propagate;
    int               source;

    half = first ^ second;
    carry = first & second;
    propagate = half;
    for (int level = 0; (1 << level) < WIDTH; level++) begin
      for (int position = 0; position < WIDTH; position++) begin
        if (position[level]) begin
          source = ((position >> level) << level) - 1;
          carry[position] = carry[position] | (propagate[position] & carry[source]);
          propagate[position] = propagate[position] & propagate[source];
        end
      end
    end
    prefix_add = half ^ {carry[WIDTH-2:0], 1'b0};
  endfunction

  logic [WIDTH-1:0] sum;

  assign sum = prefix_add(pair_sum, {pair_carry, 1'b0});
  assign result = sum[57:26];

endmodule
