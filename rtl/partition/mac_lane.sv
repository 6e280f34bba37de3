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

  // Select the operands
  logic               operand_any;
  logic signed [31:0] next_a_real;
  logic signed [31:0] next_a_imag;
  logic signed [15:0] next_b_real;
  logic signed [15:0] next_b_imag;
  logic               next_conj;

  assign operand_any = mul_valid || stream_valid || cov_valid;

  always_comb begin
    if (mul_valid) begin
      next_a_real = mul_a[31:0];
      next_a_imag = mul_a[63:32];
      next_b_real = mul_b[15:0];
      next_b_imag = mul_b[31:16];
      next_conj = mul_conj;
    end else if (stream_valid) begin
      next_a_real = stream_entry[31:0];
      next_a_imag = stream_entry[63:32];
      next_b_real = {{4{beam[11]}}, beam[11:0]};
      next_b_imag = {{4{beam[23]}}, beam[23:12]};
      next_conj = 1'b0;
    end else begin
      next_a_real = {{16{cov_a[15]}}, cov_a[15:0]};
      next_a_imag = {{16{cov_a[31]}}, cov_a[31:16]};
      next_b_real = cov_b[15:0];
      next_b_imag = cov_b[31:16];
      next_conj = 1'b1;
    end
  end

  // Operand stage
  logic               s0_any;
  logic               s0_valid;
  logic               s0_stream;
  logic               s0_first;
  logic               s0_last;
  logic               s0_entry;
  logic               s0_conj;
  logic signed [31:0] s0_a_real;
  logic signed [31:0] s0_a_imag;
  logic signed [15:0] s0_b_real;
  logic signed [15:0] s0_b_imag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_any <= 1'b0;
      s0_valid <= 1'b0;
    end else begin
      s0_any <= operand_any;
      s0_valid <= !mul_valid && (stream_valid || cov_valid);
    end
  end

  // A solver product starts a sum of its own, so the sum register can hold it for mul_product
  always_ff @(posedge clk) begin
    s0_stream <= stream_valid;
    s0_first <= mul_valid || (stream_valid ? stream_first : cov_first);
    s0_last <= stream_valid ? stream_last : cov_last;
    s0_entry <= cov_entry;
    s0_conj <= next_conj;
    s0_a_real <= next_a_real;
    s0_a_imag <= next_a_imag;
    s0_b_real <= next_b_real;
    s0_b_imag <= next_b_imag;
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

  // Multiply with three real products: m1 = ar br, m2 = ai bi, m3 = (ar + ai)(br + bi).
  // Re = m1 - m2 and Im = m3 - m1 - m2, and for a conjugated b the signs of bi and so of m2 turn.
  // Every row is kept modulo 2^48, which holds the complex product whole.
  localparam int WIDTH = 48;
  localparam int ROWS = 10;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;
  typedef logic [1:0][WIDTH-1:0]      pair_t;

  // Form the radix-4 Booth partial products of a x b as rows to be summed.
  // Each row's sign bit is inverted and the constant that this takes away is added in
  // the last row, so no row is sign-extended.
  function automatic rows_t booth_rows(input logic [32:0] a, input int a_width,
                                       input logic [17:0] b, input int digits,
                                       input logic negate, input logic [WIDTH-1:0] offset);
    rows_t              rows;
    logic [WIDTH-1:0]   correction;
    logic [2:0]         window;
    logic               one;
    logic               two;
    logic               negative;
    logic               bit_value;
    logic               lower_bit;

    rows = '0;
    correction = offset;
    for (int digit = 0; digit < ROWS - 1; digit++) begin
      if (digit < digits) begin
        window = {b[2 * digit + 1], b[2 * digit], digit == 0 ? 1'b0 : b[2 * digit - 1]};
        one = window[1] ^ window[0];
        two = window == 3'b100 || window == 3'b011;
        negative = window[2] ^ negate;
        for (int position = 0; position <= a_width; position++) begin
          bit_value = position < a_width ? a[position] : a[a_width - 1];
          lower_bit = position == 0 ? 1'b0 : a[position - 1];
          bit_value = ((one && bit_value) || (two && lower_bit)) ^ negative;
          if (position == a_width) begin
            bit_value = !bit_value;
          end
          if (2 * digit + position < WIDTH) begin
            rows[digit][2 * digit + position] = bit_value;
          end
        end
        correction = correction - (WIDTH'(1) << (2 * digit + a_width));
        if (digit + 1 < digits) begin
          rows[digit + 1][2 * digit] = negative;
        end else begin
          correction[2 * digit] = negative;
        end
      end
    end
    rows[digits] = correction;
    return rows;
  endfunction

  // Reduce rows to a carry-save pair with layers of 3:2 compressors
  function automatic pair_t compress(input rows_t rows, input int count);
    rows_t layer;
    rows_t next;
    int    size;
    int    used;
    int    index;

    layer = rows;
    size = count;
    for (int level = 0; level < 6; level++) begin
      if (size > 2) begin
        next = '0;
        used = 0;
        index = 0;
        for (int group = 0; group < ROWS / 3; group++) begin
          if (index + 3 <= size) begin
            next[used] = layer[index] ^ layer[index + 1] ^ layer[index + 2];
            next[used + 1] = ((layer[index] & layer[index + 1]) | (layer[index] & layer[index + 2])
                              | (layer[index + 1] & layer[index + 2])) << 1;
            used += 2;
            index += 3;
          end
        end
        for (int rest = 0; rest < 2; rest++) begin
          if (index < size) begin
            next[used] = layer[index];
            used++;
            index++;
          end
        end
        layer = next;
        size = used;
      end
    end
    return {layer[1], layer[0]};
  endfunction

  // Multiply, first stage: each real product as a carry-save pair
  logic [32:0] a_sum;
  logic [16:0] b_sum;
  pair_t       s1_first_product;
  pair_t       s1_second_product;
  pair_t       s1_middle_product;
  logic        s1_any;
  logic        s1_valid;
  logic        s1_stream;
  logic        s1_first;
  logic        s1_last;
  logic        s1_entry;

  assign a_sum = 33'(s0_a_real) + 33'(s0_a_imag);
  assign b_sum = s0_conj ? 17'(s0_b_real) - 17'(s0_b_imag) : 17'(s0_b_real) + 17'(s0_b_imag);

  // Add 2 to m3, because the second stage negates m1 as the sum of its inverted rows
  always_ff @(posedge clk) begin
    s1_first_product <= compress(booth_rows(33'(s0_a_real), 32, 18'(s0_b_real), 8, 1'b0, '0), 9);
    s1_second_product <= compress(booth_rows(33'(s0_a_imag), 32, 18'(s0_b_imag), 8, !s0_conj, '0), 9);
    s1_middle_product <= compress(booth_rows(a_sum, 33, 18'(signed'(b_sum)), 9, 1'b0, WIDTH'(2)), 10);
    s1_stream <= s0_stream;
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_entry <= s0_entry;
  end

  // Multiply, second stage: the complex product
  rows_t              real_rows;
  rows_t              imag_rows;
  pair_t              real_pair;
  pair_t              imag_pair;
  logic signed [47:0] s2_real;
  logic signed [47:0] s2_imag;
  logic               s2_any;
  logic               s2_valid;
  logic               s2_stream;
  logic               s2_first;
  logic               s2_last;
  logic               s2_entry;

  always_comb begin
    real_rows = '0;
    real_rows[0] = s1_first_product[0];
    real_rows[1] = s1_first_product[1];
    real_rows[2] = s1_second_product[0];
    real_rows[3] = s1_second_product[1];
    imag_rows = '0;
    imag_rows[0] = s1_middle_product[0];
    imag_rows[1] = s1_middle_product[1];
    imag_rows[2] = ~s1_first_product[0];
    imag_rows[3] = ~s1_first_product[1];
    imag_rows[4] = s1_second_product[0];
    imag_rows[5] = s1_second_product[1];
    real_pair = compress(real_rows, 4);
    imag_pair = compress(imag_rows, 6);
  end

  always_ff @(posedge clk) begin
    s2_real <= real_pair[0] + real_pair[1];
    s2_imag <= imag_pair[0] + imag_pair[1];
    s2_stream <= s1_stream;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_entry <= s1_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_any <= 1'b0;
      s1_valid <= 1'b0;
      s2_any <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_any <= s0_any;
      s1_valid <= s0_valid;
      s2_any <= s1_any;
      s2_valid <= s1_valid;
    end
  end

  // Accumulate the products of one sum
  logic signed [49:0] sum_real;
  logic signed [49:0] sum_imag;
  logic               sum_done;
  logic               sum_stream;
  logic               sum_entry;

  always_ff @(posedge clk) begin
    if (s2_any) begin
      if (s2_first) begin
        sum_real <= 50'(s2_real);
        sum_imag <= 50'(s2_imag);
      end else begin
        sum_real <= sum_real + 50'(s2_real);
        sum_imag <= sum_imag + 50'(s2_imag);
      end
    end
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

  // Round the sum: covariance updates keep 27 bits, stream rows 32
  function automatic logic signed [26:0] round_shift_8(input logic signed [34:0] value);
    logic signed [34:0] biased;
    biased = value + 35'sd128 - 35'(value[34]);
    return 27'(biased >>> 8);
  endfunction

  function automatic logic signed [31:0] round_saturate_16(input logic signed [49:0] value);
    logic signed [49:0] biased;
    logic signed [33:0] shifted;
    biased = value + 50'sd32768 - 50'(value[49]);
    shifted = 34'(biased >>> 16);
    if (shifted > 34'sd2147483647) begin
      return 32'sd2147483647;
    end else if (shifted < -34'sd2147483647) begin
      return -32'sd2147483647;
    end
    return shifted[31:0];
  endfunction

  logic signed [26:0] update_real;
  logic signed [26:0] update_imag;
  logic [53:0]        update_entry [2];
  logic signed [31:0] row_real;
  logic signed [31:0] row_imag;
  logic               close_start;

  assign update_real = round_shift_8(sum_real[34:0]);
  assign update_imag = round_shift_8(sum_imag[34:0]);

  always_ff @(posedge clk) begin
    if (sum_done && !sum_stream) begin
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
      close_start <= 1'b0;
    end else begin
      update_valid <= sum_done && !sum_stream && sum_entry;
      close_start <= sum_done && sum_stream;
    end
  end

  assign update_data = {update_entry[1], update_entry[0]};

  // Sequence the closing products of a row: one in projection, eight in reduction
  logic       close_active;
  logic [2:0] close_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_active <= 1'b0;
      close_step <= 3'd0;
    end else if (close_start) begin
      close_active <= close_reduce;
      close_step <= close_reduce ? 3'd1 : 3'd0;
    end else if (close_active) begin
      close_step <= close_step + 3'd1;
      close_active <= close_step != 3'd7;
    end
  end

  logic               close_issue;
  logic [2:0]         close_index;
  logic [2:0]         close_target;
  logic [23:0]        weight;
  logic signed [12:0] weight_real;
  logic signed [12:0] weight_imag;

  assign close_issue = close_start || close_active;
  assign close_index = close_start ? 3'd0 : close_step;
  assign close_target = close_reduce ? close_index : {2'd0, close_polarization};
  assign weight = close_reduce ? close_weights[24 * close_index[2:1] +: 24] : close_own;

  // Use j*w for the imaginary part: Im(conj(w) z) = Re(conj(j w) z)
  always_comb begin
    if (close_index[0]) begin
      weight_real = -13'(signed'(weight[23:12]));
      weight_imag = 13'(signed'(weight[11:0]));
    end else begin
      weight_real = 13'(signed'(weight[11:0]));
      weight_imag = 13'(signed'(weight[23:12]));
    end
  end

  // Register the closing operand
  logic               c0_valid;
  logic signed [12:0] c0_weight_real;
  logic signed [12:0] c0_weight_imag;
  logic [2:0]         c0_target;
  logic               c0_first;

  always_ff @(posedge clk) begin
    c0_weight_real <= weight_real;
    c0_weight_imag <= weight_imag;
    c0_target <= close_target;
    c0_first <= close_first;
  end

  // Closing multiply
  logic signed [45:0] c1_term;
  logic               c1_valid;
  logic [2:0]         c1_target;
  logic               c1_first;

  always_ff @(posedge clk) begin
    c1_term <= 46'(row_real * c0_weight_real) + 46'(row_imag * c0_weight_imag);
    c1_target <= c0_target;
    c1_first <= c0_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
    end else begin
      c0_valid <= close_issue;
      c1_valid <= c0_valid;
    end
  end

  // Closing sums: P0 and P1 in projection, A entries in reduction
  // Sums 2 to 7 only ever hold A entries, which fit 48 bits, so they are kept at that width.
  logic signed [50:0] power_total [2];
  logic signed [47:0] entry_total [2:7];
  logic signed [50:0] total [8];

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      if (c1_target[2:1] == 2'd0) begin
        power_total[c1_target[0]] <= (c1_first ? 51'sd0 : power_total[c1_target[0]]) + 51'(c1_term);
      end else begin
        entry_total[c1_target] <= (c1_first ? 48'sd0 : entry_total[c1_target]) + 48'(c1_term);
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
