// Multiply-accumulate lane

module mac_lane (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cov_valid,
  input  logic [31:0]  cov_a,
  input  logic [31:0]  cov_b,
  input  logic         cov_first,
  input  logic         cov_last,
  input  logic         cov_entry,
  input  logic [10:0]  cov_tag,

  input  logic         stream_valid,
  input  logic [63:0]  stream_entry,
  input  logic         stream_first,
  input  logic         stream_last,
  input  logic         stream_pick,
  input  logic         stream_reduce,
  input  logic         stream_polarization,
  input  logic         stream_close_first,
  input  logic [95:0]  close_weights,

  input  logic         beam_load,
  input  logic [383:0] beam_data,

  input  logic         mul_valid,
  input  logic [63:0]  mul_a,
  input  logic [31:0]  mul_b,
  input  logic         mul_conj,
  output logic [95:0]  mul_product,

  output logic         update_valid,
  output logic [10:0]  update_tag,
  output logic [107:0] update_data,

  input  logic [1:0]   unload_select,
  output logic [101:0] unload_pair
);

  // Beam register, weight 0 at the head
  logic [383:0] beam;
  logic [23:0]  picked;
  logic         stream_op;

  assign stream_op = stream_valid && !mul_valid;

  always_ff @(posedge clk) begin
    if (beam_load) begin
      beam <= beam_data;
    end else if (stream_op) begin
      beam <= {beam[23:0], beam[383:24]};
    end
  end

  always_ff @(posedge clk) begin
    if (stream_op && stream_pick) begin
      picked <= beam[23:0];
    end
  end

  // Multiply with four real products, so that no pre-add stands before the Booth encoders.
  // The closing sums keep 51 bits and the complex product 50, so that every carry-save pair
  // can go into its sum unresolved. A product of the accumulating modes fits 48 bits, and the
  // solver reads only bits 47:0.
  localparam int WIDTH = 51;
  localparam int SUM = 50;
  localparam int ROWS = 17;

  // Form the carry-save rows modulo 2^64 rather than 2^51. Each row is then one machine word
  // in a simulation of the lane, where a 51-bit row would straddle words. No bit above 51
  // reaches a register or a sum, so synthesis drops them.
  localparam int ROW = 64;

  // Encode radix-4 Booth digits as {negative, two, one}. Digit d reads the window
  // b[2d+1:2d-1], which lands on bits 3d+2:3d once the pairs of b are spread from a stride of
  // two bits to three. The spread takes three constant shifts, so every digit is found with
  // word-wide operations and synthesis sees only wires ahead of the gates.
  localparam logic [23:0] DIGIT_ONE = 24'h249249;
  localparam logic [23:0] DIGIT_TWO = 24'h492492;
  localparam logic [23:0] DIGIT_SIGN = 24'h924924;

  function automatic logic [23:0] booth_digits(input logic [15:0] b, input int count, input logic negate);
    logic [23:0] spread;
    logic [23:0] windows;
    logic [23:0] flips;
    logic [23:0] digits;

    // Move pair d of b up by d positions: by four, two, then one
    spread = 24'(b);
    spread = (spread & 24'h0000ff) | ((spread & 24'h00ff00) << 4);
    spread = (spread & ~24'h0f00f0) | ((spread & 24'h0f00f0) << 2);
    spread = (spread & ~24'h30c30c) | ((spread & 24'h30c30c) << 1);

    // Place b[2d+1:2d] at bits 3d+2:3d+1 and b[2d-1] at bit 3d
    windows = spread << 1;
    windows = windows | ((windows << 1) & DIGIT_ONE);

    // Take one from a change below the middle bit, two from a change above it alone
    flips = windows ^ (windows >> 1);
    digits = (flips & DIGIT_ONE) | (flips & ~(flips << 1) & DIGIT_TWO) | ((windows ^ {24{negate}}) & DIGIT_SIGN);
    booth_digits = digits & ((24'd1 << (3 * count)) - 24'd1);
  endfunction

  // Add with a Sklansky prefix tree, so that every carry takes log2(WIDTH) levels. In each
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

  function automatic logic [WIDTH-1:0] prefix_add(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b);
    logic [WIDTH-1:0] half;
    logic [WIDTH-1:0] carry;
    logic [WIDTH-1:0] propagate;
    logic [WIDTH-1:0] carry_spread;
    logic [WIDTH-1:0] propagate_spread;

    half = a ^ b;
    carry = a & b;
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

  // Select the operands. Each source's b is encoded ahead of the select, so that the
  // valid flags, which reach every lane late and with a large load, meet only the select.
  logic signed [31:0] next_a_real;
  logic signed [31:0] next_a_imag;
  logic [15:0]        cov_b_real;
  logic [15:0]        cov_b_imag;
  logic [2:0][23:0]   mul_digits;
  logic [2:0][23:0]   stream_digits;
  logic [2:0][23:0]   cov_digits;
  logic [2:0][23:0]   next_digits;

  assign cov_b_real = cov_valid ? cov_b[15:0] : 16'd0;
  assign cov_b_imag = cov_valid ? cov_b[31:16] : 16'd0;

  // Encode b as real digits, imaginary digits and imaginary digits negated
  always_comb begin
    mul_digits[0] = booth_digits(mul_b[15:0], 8, 1'b0);
    mul_digits[1] = booth_digits(mul_b[31:16], 8, !mul_conj);
    mul_digits[2] = booth_digits(mul_b[31:16], 8, mul_conj);
    stream_digits[0] = booth_digits({{4{beam[11]}}, beam[11:0]}, 8, 1'b0);
    stream_digits[1] = booth_digits({{4{beam[23]}}, beam[23:12]}, 8, 1'b1);
    stream_digits[2] = booth_digits({{4{beam[23]}}, beam[23:12]}, 8, 1'b0);
    cov_digits[0] = booth_digits(cov_b_real, 8, 1'b0);
    cov_digits[1] = booth_digits(cov_b_imag, 8, 1'b0);
    cov_digits[2] = booth_digits(cov_b_imag, 8, 1'b1);
  end

  always_comb begin
    if (mul_valid) begin
      next_a_real = mul_a[31:0];
      next_a_imag = mul_a[63:32];
      next_digits = mul_digits;
    end else if (stream_valid) begin
      next_a_real = stream_entry[31:0];
      next_a_imag = stream_entry[63:32];
      next_digits = stream_digits;
    end else begin
      next_a_real = {{16{cov_a[15]}}, cov_a[15:0]};
      next_a_imag = {{16{cov_a[31]}}, cov_a[31:16]};
      next_digits = cov_digits;
    end
  end

  // Operand stage, with b as Booth digits. The digits of bi carry the sign of ai bi in Re,
  // and Im takes them with the opposite sign. Each part has its own copy of the digits,
  // because every digit selects 66 partial product bits.
  // With no operand, b is zero and first is low, so the product adds nothing and the
  // sum register holds its value without an enable.
  logic               s0_valid;
  logic               s0_stream;
  logic               s0_first;
  logic               s0_last;
  logic               s0_entry;
  logic signed [31:0] s0_a_real;
  logic signed [31:0] s0_a_imag;
  logic [23:0]        s0_digits_real;
  logic [23:0]        s0_digits_imag;
  logic [23:0]        s0_digits_real_copy;
  logic [23:0]        s0_digits_imag_negated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= !mul_valid && (stream_valid || cov_valid);
    end
  end

  // A solver product starts a sum of its own, so the sum register can hold it for mul_product
  always_ff @(posedge clk) begin
    s0_stream <= stream_valid;
    s0_first <= mul_valid || (stream_valid ? stream_first : cov_valid && cov_first);
    s0_last <= stream_valid ? stream_last : cov_last;
    s0_entry <= cov_entry;
    s0_a_real <= next_a_real;
    s0_a_imag <= next_a_imag;
    s0_digits_real <= next_digits[0];
    s0_digits_imag <= next_digits[1];
    s0_digits_real_copy <= next_digits[0];
    s0_digits_imag_negated <= next_digits[2];
  end

  // Latch the closing state with the last entry of a row
  logic [23:0] close_own;
  logic        close_reduce;
  logic        close_polarization;
  logic        close_first;

  always_ff @(posedge clk) begin
    if (stream_op && stream_last) begin
      close_reduce <= stream_reduce;
      close_polarization <= stream_polarization;
      close_first <= stream_close_first;
      close_own <= stream_pick ? beam[23:0] : picked;
    end
  end

  // Keep the word tag until the lane asks for its read-modify-write
  always_ff @(posedge clk) begin
    if (!mul_valid && !stream_valid && cov_valid && cov_last && cov_entry) begin
      update_tag <= cov_tag;
    end
  end

  // Multiply, first stage: Re and Im each as six carry-save rows.
  // Re = ar br - ai bi and Im = ar bi + ai br, and for a conjugated b the signs of bi turn.
  logic [ROWS-1:0][ROW-1:0]   real_products;
  logic [ROWS-1:0][ROW-1:0]   imag_products;
  logic [5:0][ROW-1:0]        real_rows;
  logic [5:0][ROW-1:0]        imag_rows;
  logic [5:0][SUM-1:0]        s1_real;
  logic [5:0][SUM-1:0]        s1_imag;
  logic                       s1_valid;
  logic                       s1_stream;
  logic                       s1_first;
  logic                       s1_last;
  logic                       s1_entry;

  booth_rows #(.WIDTH(ROW), .COUNT(8)) u_real_products (
    .first_a       (s0_a_real),
    .first_digits  (s0_digits_real),
    .second_a      (s0_a_imag),
    .second_digits (s0_digits_imag),
    .rows          (real_products)
  );

  booth_rows #(.WIDTH(ROW), .COUNT(8)) u_imag_products (
    .first_a       (s0_a_imag),
    .first_digits  (s0_digits_real_copy),
    .second_a      (s0_a_real),
    .second_digits (s0_digits_imag_negated),
    .rows          (imag_products)
  );

  carry_save_reduce #(.WIDTH(ROW), .COUNT(ROWS), .KEEP(6)) u_real_rows (
    .rows (real_products),
    .kept (real_rows)
  );

  carry_save_reduce #(.WIDTH(ROW), .COUNT(ROWS), .KEEP(6)) u_imag_rows (
    .rows (imag_products),
    .kept (imag_rows)
  );

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      s1_real[index] <= real_rows[index][SUM-1:0];
      s1_imag[index] <= imag_rows[index][SUM-1:0];
    end
    s1_stream <= s0_stream;
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_entry <= s0_entry;
  end

  // Multiply, second stage: each part as a carry-save pair
  logic [5:0][ROW-1:0]        real_stage;
  logic [5:0][ROW-1:0]        imag_stage;
  logic [1:0][ROW-1:0]        real_pair;
  logic [1:0][ROW-1:0]        imag_pair;
  logic [1:0][SUM-1:0]        s2_real;
  logic [1:0][SUM-1:0]        s2_imag;
  logic                       s2_valid;
  logic                       s2_stream;
  logic [3:0]                 s2_first_real;
  logic [3:0]                 s2_first_imag;
  logic                       s2_last;
  logic                       s2_entry;

  for (genvar index = 0; index < 6; index++) begin : gen_stage
    assign real_stage[index] = ROW'(s1_real[index]);
    assign imag_stage[index] = ROW'(s1_imag[index]);
  end

  carry_save_reduce #(.WIDTH(ROW), .COUNT(6), .KEEP(2)) u_real_pair (
    .rows (real_stage),
    .kept (real_pair)
  );

  carry_save_reduce #(.WIDTH(ROW), .COUNT(6), .KEEP(2)) u_imag_pair (
    .rows (imag_stage),
    .kept (imag_pair)
  );

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      s2_real[index] <= real_pair[index][SUM-1:0];
      s2_imag[index] <= imag_pair[index][SUM-1:0];
    end
    s2_stream <= s1_stream;
    s2_first_real <= {4{s1_first}};
    s2_first_imag <= {4{s1_first}};
    s2_last <= s1_last;
    s2_entry <= s1_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  // Accumulate the products of one sum. The loop registers drive only the adder, and a
  // second copy of the sum feeds the solver and the rounding, so that the loop carries no
  // wire load. The first flag has four copies a part, because it clears 50 bits.
  logic signed [49:0]         loop_real;
  logic signed [49:0]         loop_imag;
  logic signed [49:0]         base_real;
  logic signed [49:0]         base_imag;
  logic signed [49:0]         sum_real;
  logic signed [49:0]         sum_imag;
  logic                       sum_done;
  logic                       sum_stream;
  logic                       sum_entry;
  logic [2:0][ROW-1:0]        real_terms;
  logic [2:0][ROW-1:0]        imag_terms;
  logic [1:0][ROW-1:0]        real_next_pair;
  logic [1:0][ROW-1:0]        imag_next_pair;
  logic [SUM-1:0]             first_mask_real;
  logic [SUM-1:0]             first_mask_imag;

  // Keep the hand-written 3:2 layer and prefix tree here. A plain sum of three operands
  // was built with a ripple tail and placed 30 ps slower.
  assign first_mask_real = {{11{s2_first_real[3]}}, {13{s2_first_real[2]}}, {13{s2_first_real[1]}}, {13{s2_first_real[0]}}};
  assign first_mask_imag = {{11{s2_first_imag[3]}}, {13{s2_first_imag[2]}}, {13{s2_first_imag[1]}}, {13{s2_first_imag[0]}}};
  assign base_real = loop_real & ~first_mask_real;
  assign base_imag = loop_imag & ~first_mask_imag;
  assign real_terms = {ROW'(s2_real[1]), ROW'(s2_real[0]), ROW'(base_real)};
  assign imag_terms = {ROW'(s2_imag[1]), ROW'(s2_imag[0]), ROW'(base_imag)};

  carry_save_reduce #(.WIDTH(ROW), .COUNT(3), .KEEP(2)) u_real_terms (
    .rows (real_terms),
    .kept (real_next_pair)
  );

  carry_save_reduce #(.WIDTH(ROW), .COUNT(3), .KEEP(2)) u_imag_terms (
    .rows (imag_terms),
    .kept (imag_next_pair)
  );

  // Run each prefix add inside the process of the registers that take it, and under their
  // enable where they have one. A simulator then keeps the tree's levels in locals and skips
  // the add while the registers hold, where a continuous assignment would cost it a stored
  // variable a level in every cycle.
  always_ff @(posedge clk) begin
    logic signed [49:0] next_real;
    logic signed [49:0] next_imag;

    next_real = SUM'(prefix_add(WIDTH'(real_next_pair[0]), WIDTH'(real_next_pair[1])));
    next_imag = SUM'(prefix_add(WIDTH'(imag_next_pair[0]), WIDTH'(imag_next_pair[1])));
    loop_real <= next_real;
    loop_imag <= next_imag;
    sum_real <= next_real;
    sum_imag <= next_imag;
  end

  always_ff @(posedge clk) begin
    sum_stream <= s2_stream;
    sum_entry <= s2_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= s2_valid && s2_last;
    end
  end

  assign mul_product = {sum_imag[47:0], sum_real[47:0]};

  // Round the sum: covariance updates keep 27 bits, stream rows 32. The rounding carry is
  // taken from the low bits, so only an increment is left for the adder.
  function automatic logic signed [26:0] round_shift_8(input logic signed [34:0] value);
    logic round_up;
    round_up = value[7] && (!value[34] || value[6:0] != 7'd0);
    round_shift_8 = 27'(prefix_add(WIDTH'(value[34:8]), WIDTH'(round_up)));
  endfunction

  // The limits are compared with the sum itself rather than with the rounded value, so
  // that the select of 32 bits waits for no carry. The rounded value reaches 2^31 from
  // 2^47 - 2^15 on, and -2^31 from -2^47 + 2^15 down.
  function automatic logic signed [31:0] round_saturate_16(input logic signed [49:0] value);
    logic round_up;
    logic above;
    logic below;

    round_up = value[15] && (!value[49] || value[14:0] != 15'd0);
    above = !value[49] && (value[48:47] != 2'b00 || value[46:15] == '1);
    below = value[49] && (value[48:47] != 2'b11
                          || (value[46:16] == '0 && (!value[15] || value[14:0] == 15'd0)));
    if (above) begin
      round_saturate_16 = 32'sd2147483647;
    end else if (below) begin
      round_saturate_16 = -32'sd2147483647;
    end else begin
      round_saturate_16 = value[47:16] + 32'(round_up);
    end
  endfunction

  logic [53:0]        update_entry [2];
  logic signed [31:0] row_real;
  logic signed [31:0] row_imag;
  logic               close_launch;

  always_ff @(posedge clk) begin
    logic signed [26:0] update_real;
    logic signed [26:0] update_imag;

    if (sum_done && !sum_stream) begin
      update_real = round_shift_8(sum_real[34:0]);
      update_imag = round_shift_8(sum_imag[34:0]);
      update_entry[sum_entry] <= {update_imag, update_real};
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done && sum_stream) begin
      row_real <= round_saturate_16(sum_real);
      row_imag <= round_saturate_16(sum_imag);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= sum_done && !sum_stream && sum_entry;
    end
  end

  assign update_data = {update_entry[1], update_entry[0]};

  // Sequence the closing products of a row: one in projection, eight in reduction.
  // The first is issued in the cycle in which the row is rounded, so that its weight is
  // encoded while the row is registered, and the multiply gets two stages.
  logic       close_active;
  logic [2:0] close_step;

  assign close_launch = sum_done && sum_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_active <= 1'b0;
      close_step <= 3'd0;
    end else if (close_launch) begin
      close_active <= close_reduce;
      close_step <= close_reduce ? 3'd1 : 3'd0;
    end else if (close_active) begin
      close_step <= close_step + 3'd1;
      close_active <= close_step != 3'd7;
    end
  end

  logic        close_issue;
  logic [2:0]  close_index;
  logic [2:0]  close_target;
  logic [23:0] weight;
  logic [11:0] weight_real;
  logic [11:0] weight_imag;

  assign close_issue = close_launch || close_active;
  assign close_index = close_launch ? 3'd0 : close_step;
  assign close_target = close_reduce ? close_index : {2'd0, close_polarization};
  assign weight = close_reduce ? close_weights[24 * close_index[2:1] +: 24] : close_own;

  // Use j*w for the imaginary part: Im(conj(w) z) = Re(conj(j w) z), so the real weight
  // is then -Im(w), which its Booth digits carry as a negation
  assign weight_real = close_index[0] ? weight[23:12] : weight[11:0];
  assign weight_imag = close_index[0] ? weight[11:0] : weight[23:12];

  // Register the closing operand as Booth digits
  logic        c0_valid;
  logic [23:0] c0_digits_real;
  logic [23:0] c0_digits_imag;
  logic [2:0]  c0_target;
  logic        c0_first;

  always_ff @(posedge clk) begin
    c0_digits_real <= booth_digits({{4{weight_real[11]}}, weight_real}, 6, close_index[0]);
    c0_digits_imag <= booth_digits({{4{weight_imag[11]}}, weight_imag}, 6, 1'b0);
    c0_target <= close_target;
    c0_first <= close_first;
  end

  // Closing multiply, first stage: the 13 rows of both products reduced to six
  logic [12:0][ROW-1:0]       close_products;
  logic [5:0][ROW-1:0]        close_rows;
  logic [5:0][WIDTH-1:0]      c1_rows;
  logic                       c1_valid;
  logic [2:0]                 c1_target;
  logic                       c1_first;

  booth_rows #(.WIDTH(ROW), .COUNT(6)) u_close_products (
    .first_a       (row_real),
    .first_digits  (c0_digits_real),
    .second_a      (row_imag),
    .second_digits (c0_digits_imag),
    .rows          (close_products)
  );

  carry_save_reduce #(.WIDTH(ROW), .COUNT(13), .KEEP(6)) u_close_rows (
    .rows (close_products),
    .kept (close_rows)
  );

  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      c1_rows[index] <= close_rows[index][WIDTH-1:0];
    end
    c1_target <= c0_target;
    c1_first <= c0_first;
  end

  // Closing sums: 0 and 1 are 51 bits, 2 to 7 only ever hold A entries, which fit 48 bits
  logic signed [50:0] power_total [2];
  logic signed [47:0] entry_total [2:7];
  logic signed [50:0] total [8];

  // Closing multiply, second stage: the term as a carry-save pair, and the sum it goes to
  logic [5:0][ROW-1:0]        close_stage;
  logic [1:0][ROW-1:0]        term_pair;
  logic [1:0][WIDTH-1:0]      c2_term;
  logic signed [50:0]         c2_base;
  logic                       c2_valid;
  logic [2:0]                 c2_target;

  for (genvar index = 0; index < 6; index++) begin : gen_close_stage
    assign close_stage[index] = ROW'(c1_rows[index]);
  end

  carry_save_reduce #(.WIDTH(ROW), .COUNT(6), .KEEP(2)) u_term_pair (
    .rows (close_stage),
    .kept (term_pair)
  );

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      c2_term[index] <= term_pair[index][WIDTH-1:0];
    end
    c2_base <= c1_first ? 51'sd0 : total[c1_target];
    c2_target <= c1_target;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
    end else begin
      c0_valid <= close_issue;
      c1_valid <= c0_valid;
      c2_valid <= c1_valid;
    end
  end

  // Add to the closing sums: P0 and P1 in projection, A entries in reduction
  logic [2:0][ROW-1:0]        total_terms;
  logic [1:0][ROW-1:0]        total_pair;

  // The sum is read a cycle ahead of its write. Products in flight together always go to
  // different sums, which the assertion below checks.
  assign total_terms = {ROW'(c2_term[1]), ROW'(c2_term[0]), ROW'(c2_base)};

  carry_save_reduce #(.WIDTH(ROW), .COUNT(3), .KEEP(2)) u_total_pair (
    .rows (total_terms),
    .kept (total_pair)
  );

  always @(posedge clk) begin
    if (rst_n && c1_valid && c2_valid) begin
      distinct_sums: assert (c1_target != c2_target);
    end
  end

  always_ff @(posedge clk) begin
    logic signed [50:0] total_next;

    if (c2_valid) begin
      total_next = prefix_add(WIDTH'(total_pair[0]), WIDTH'(total_pair[1]));
      if (c2_target[2:1] == 2'd0) begin
        power_total[c2_target[0]] <= total_next;
      end else begin
        entry_total[c2_target] <= total_next[47:0];
      end
    end
  end

  always_comb begin
    total[0] = power_total[0];
    total[1] = power_total[1];
    for (int index = 2; index < 8; index++) begin
      total[index] = 51'(entry_total[index]);
    end
  end

  assign unload_pair = {total[{unload_select, 1'b1}], total[{unload_select, 1'b0}]};

endmodule
