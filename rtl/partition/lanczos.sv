// Lanczos eigensolver

module lanczos #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  a_valid,
  input  logic [2:0]            a_row,
  input  logic [2:0]            a_col,
  input  logic [95:0]           a_data,

  input  logic                  start,
  input  logic                  rank,
  input  logic [1:0]            subband,
  output logic                  busy,

  output logic                  mul_valid,
  output logic [LANES*64-1:0]   mul_a,
  output logic [LANES*32-1:0]   mul_b,
  output logic [LANES-1:0]      mul_conj,
  input  logic [LANES*96-1:0]   mul_product,

  output logic                  coef_valid,
  output logic [127:0]          coef_data,
  output logic [7:0]            coef_exponent,
  output logic [1:0]            coef_subband,
  output logic                  coef_layer,
  output logic                  coef_last,
  output logic                  coef_zero,
  input  logic                  coef_ready
);

  localparam int SIZE = 8;
  localparam int ROUNDS = (SIZE + LANES - 1) / LANES;
  localparam int SLOT_CYCLES = 40;
  localparam int RING = 40;

  // Slot schedule, in cycles of a 40-cycle slot. Issues are decided one cycle ahead and
  // registered, so the lanes see norm at 1, rows at 2 to 9, inner products at 17 to 24 and
  // the update at 25 to 32.
  localparam int C_NORM = 0;
  localparam int C_ROW = 1;
  localparam int C_GAIN = 16;
  localparam int C_INNER = 16;
  localparam int C_UPDATE = 24;
  localparam int C_ALPHA = 32;
  localparam int C_COPY = 32;
  localparam int C_LENGTH = 38;
  localparam int C_NORMALIZE = 39;
  localparam int C_BASIS = 10;

  // Breakdown, second pass and restart
  localparam int BREAKDOWN_BITS = 11;
  localparam int ABSOLUTE_BITS = 4;
  localparam int RESTART_BITS = 22;
  localparam int REPEAT_SCALE = 26;
  localparam int PACKED_TOP = 28;

  // Words of the register file
  localparam logic [5:0] M_ALPHA = 6'd32;
  localparam logic [5:0] M_NORM = 6'd40;

  // Product kinds, carried beside the lanes' latency
  localparam logic [2:0] K_NONE = 3'd0;
  localparam logic [2:0] K_NORM = 3'd1;
  localparam logic [2:0] K_ROW = 3'd2;
  localparam logic [2:0] K_INNER = 3'd3;
  localparam logic [2:0] K_UPDATE = 3'd4;
  localparam logic [2:0] K_RITZ = 3'd5;

  typedef enum logic [2:0] {
    S_IDLE,
    S_STREAM,
    S_SLOT,
    S_SOLVE,
    S_RITZ,
    S_EMIT
  } state_t;

  typedef enum logic [1:0] {
    SLOT_START,
    SLOT_STEP,
    SLOT_RESTART,
    SLOT_REPEAT
  } slot_t;

  // ---------------------------------------------------------------------------
  // Ring of A: 40 positions that turn once a cycle, read by the lanes at fixed taps.
  // The gaps between taps are 12, 1, 7, 2, 6, 3, 5 and 4, so that in matrix cycle t
  // every lane meets one entry of row t: A[t][c] as the first tap that reaches it,
  // or conj(A[c][t]) as the second. Positions 1 to 4 hold no entry.

  function automatic int tap(input int lane);
    case (lane)
      0: tap = 0;
      1: tap = 12;
      2: tap = 13;
      3: tap = 20;
      4: tap = 22;
      5: tap = 28;
      6: tap = 31;
      default: tap = 36;
    endcase
  endfunction

  // Cycles of the matrix product in which the element at base b meets a tap
  function automatic int first_use(input int b);
    int found;
    found = -1;
    for (int t = 0; t < SIZE; t++) begin
      for (int p = 0; p < SIZE; p++) begin
        if ((tap(p) - t + RING) % RING == b && found < 0) begin
          found = t;
        end
      end
    end
    first_use = found;
  endfunction

  function automatic int last_use(input int b);
    int found;
    found = -1;
    for (int t = 0; t < SIZE; t++) begin
      for (int p = 0; p < SIZE; p++) begin
        if ((tap(p) - t + RING) % RING == b) begin
          found = t;
        end
      end
    end
    last_use = found;
  endfunction

  // Upper triangle entry of row r, column c (r <= c)
  function automatic int entry_index(input int r, input int c);
    entry_index = r * SIZE - (r * (r - 1)) / 2 + (c - r);
  endfunction

  // Register file word of the element at base b, or -1
  function automatic int element_word(input int b);
    element_word = -1;
    if (first_use(b) >= 0) begin
      element_word = entry_index(first_use(b), last_use(b));
    end
  endfunction

  // The lane meets the element for its second row: conjugate, and read x at the first
  function automatic logic lane_lower(input int lane, input int t);
    lane_lower = first_use((tap(lane) - t + RING) % RING) != t;
  endfunction

  // Position of the turning x that lane p reads in matrix cycle t
  function automatic int lane_offset(input int lane, input int t);
    int b;
    int other;
    b = (tap(lane) - t + RING) % RING;
    other = lane_lower(lane, t) ? first_use(b) : last_use(b);
    lane_offset = (other - t + SIZE) % SIZE;
  endfunction

  // Tables of the ring geometry, evaluated once at elaboration. Logic indexes them only
  // with loop constants or through a compare per entry, so that no reader builds a shifter
  // over a whole table. The tables and the variables that build them are flat vectors,
  // because one reader indexes a typedef of a packed array of arrays as a single vector and
  // another fails on arrays of arrays in a constant function.
  function automatic logic [6*SIZE-1:0] tap_table();
    logic [6*SIZE-1:0] positions;
    for (int lane = 0; lane < SIZE; lane++) begin
      positions[6 * lane +: 6] = 6'(tap(lane));
    end
    tap_table = positions;
  endfunction

  function automatic logic [SIZE*SIZE-1:0] lower_table();
    logic [SIZE*SIZE-1:0] lower;
    for (int lane = 0; lane < SIZE; lane++) begin
      for (int t = 0; t < SIZE; t++) begin
        lower[SIZE * lane + t] = lane_lower(lane, t);
      end
    end
    lower_table = lower;
  endfunction

  function automatic logic [3*SIZE*SIZE-1:0] offset_table();
    logic [3*SIZE*SIZE-1:0] offsets;
    for (int lane = 0; lane < SIZE; lane++) begin
      for (int t = 0; t < SIZE; t++) begin
        offsets[3 * (SIZE * lane + t) +: 3] = 3'(lane_offset(lane, t));
      end
    end
    offset_table = offsets;
  endfunction

  function automatic logic [6*RING-1:0] element_table();
    logic [6*RING-1:0] words;
    for (int b = 0; b < RING; b++) begin
      words[6 * b +: 6] = (element_word(b) >= 0) ? 6'(element_word(b)) : 6'd0;
    end
    element_table = words;
  endfunction

  function automatic logic [RING-1:0] element_used_table();
    logic [RING-1:0] used;
    for (int b = 0; b < RING; b++) begin
      used[b] = element_word(b) >= 0;
    end
    element_used_table = used;
  endfunction

  // Tap of lane c at [6c +: 6], lower flag of lane c in matrix cycle t at [8c + t], x offset of
  // lane c in cycle t at [3(8c + t) +: 3], word of the element at base b at [6b +: 6]
  localparam logic [6*SIZE-1:0]      TAP = tap_table();
  localparam logic [SIZE*SIZE-1:0]   LOWER = lower_table();
  localparam logic [3*SIZE*SIZE-1:0] OFFSET = offset_table();
  localparam logic [6*RING-1:0]      ELEMENT_WORD = element_table();
  localparam logic [RING-1:0]        ELEMENT_USED = element_used_table();

  function automatic logic [5:0] bit_length(input logic [51:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int bit_index = 0; bit_index < 52; bit_index++) begin
      if (value[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    bit_length = length;
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [33:0] value);
    if (value > 34'sd2147483647) begin
      saturate32 = 32'sd2147483647;
    end else if (value < -34'sd2147483647) begin
      saturate32 = -32'sd2147483647;
    end else begin
      saturate32 = value[31:0];
    end
  endfunction

  state_t state;
  slot_t  slot_kind;
  logic   slot_other;
  logic   advance;
  logic   lane_phase;
  logic [1:0] issue_round;
  logic [5:0] cycle;
  logic       step_begin;

  // The slot counter turns with the rings; matrix cycle t falls in slot cycle 2 + t
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else if (advance) begin
      cycle <= (cycle == 6'(SLOT_CYCLES - 1)) ? 6'd0 : cycle + 6'd1;
    end
  end

  // With fewer than eight lanes every issue takes ROUNDS cycles, and the solver advances
  // once per issue while it uses the lanes. At eight lanes it advances every cycle, and the
  // round counter must not exist, or every register of the rings gets an enable.
  assign lane_phase = state == S_SLOT || state == S_RITZ;

  generate
    if (ROUNDS == 1) begin : g_every_cycle
      assign issue_round = '0;
      assign advance = 1'b1;
    end else begin : g_rounds
      assign advance = !lane_phase || issue_round == 2'(ROUNDS - 1);

      always_ff @(posedge clk) begin
        if (!rst_n || advance) begin
          issue_round <= '0;
        end else begin
          issue_round <= issue_round + 2'd1;
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Register file: A while it loads, then the basis and the solver's words

  logic        file_re;
  logic [5:0]  file_raddr;
  logic [63:0] file_rdata;
  logic        file_we;
  logic [5:0]  file_waddr;
  logic [63:0] file_wdata;

  regfile_64x64 u_file (
    .clk   (clk),
    .re    (file_re),
    .raddr (file_raddr),
    .rdata (file_rdata),
    .we    (file_we),
    .waddr (file_waddr),
    .wdata (file_wdata)
  );

  // ---------------------------------------------------------------------------
  // Load: each upper entry is floored to 30-bit I and Q at a shared even shift

  logic [47:0]        a_magnitude;
  logic [47:0]        load_magnitude;
  logic [5:0]         load_index;
  logic [3:0]         load_code;
  logic signed [47:0] load_i;
  logic signed [47:0] load_q;
  logic               pack_valid;
  logic [5:0]         pack_address;
  logic [63:0]        pack_word;
  logic [3:0]         pack_code;
  logic signed [47:0] pack_i;
  logic signed [47:0] pack_q;
  logic signed [47:0] best_diagonal;
  logic [2:0]         best_column;
  logic               diagonal_seen;
  logic               load_upper;

  always_comb begin
    load_upper = a_row <= a_col;
    load_index = 6'd0;
    for (int r = 0; r < SIZE; r++) begin
      for (int c = r; c < SIZE; c++) begin
        if (a_row == 3'(r) && a_col == 3'(c)) begin
          load_index = 6'(entry_index(r, c));
        end
      end
    end
    load_i = a_data[47:0];
    load_q = (a_row == a_col) ? 48'sd0 : a_data[95:48];
    load_magnitude = (load_i[47] ? ~load_i : load_i) | (load_q[47] ? ~load_q : load_q);
    // The shift is two per pair of bits above bit 27 that holds a one
    load_code = '0;
    for (int k = 1; k <= 10; k++) begin
      load_code = load_code + 4'(load_magnitude[47:PACKED_TOP - 2] >> (2 * k) != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      a_magnitude <= '0;
      diagonal_seen <= 1'b0;
    end else begin
      pack_valid <= state == S_IDLE && a_valid && load_upper;
      if (state == S_IDLE && a_valid && load_upper) begin
        a_magnitude <= a_magnitude | load_magnitude;
      end
      if (state == S_IDLE && a_valid && a_row == a_col
          && (!diagonal_seen || load_i > best_diagonal || (load_i == best_diagonal && a_row < best_column))) begin
        best_diagonal <= load_i;
        best_column <= a_row;
        diagonal_seen <= 1'b1;
      end
      if (state == S_STREAM) begin
        a_magnitude <= '0;
        diagonal_seen <= 1'b0;
      end
    end
    pack_address <= load_index;
    pack_code <= load_code;
    pack_i <= load_i;
    pack_q <= load_q;
  end

  // Second stage of the load: the shift, straight into the register file
  assign pack_word = {pack_code, 30'(pack_q >>> {pack_code, 1'b0}), 30'(pack_i >>> {pack_code, 1'b0})};

  // ---------------------------------------------------------------------------
  // Stream: the packed entries pass once through one shifter into the ring

  logic [5:0]         stream_count;
  logic signed [6:0]  a_shift;
  logic               empty;
  logic [5:0]         stream_base;
  logic [5:0]         stream_word;
  logic               stream_used;
  logic               read_used;
  logic               unpack_used;
  logic [63:0]        unpack_word;
  logic signed [6:0]  unpack_distance;
  logic signed [31:0] unpack_re;
  logic signed [31:0] unpack_im;
  logic               inject;

  // Right shifts reach 17 and left shifts 31, so both take five bits
  function automatic logic signed [31:0] unpack_part(input logic signed [29:0] mantissa,
                                                     input logic signed [6:0] distance);
    if (distance >= 0) begin
      unpack_part = 32'(mantissa >>> distance[4:0]);
    end else begin
      unpack_part = saturate32(34'(mantissa) <<< 5'(-distance));
    end
  endfunction

  // Base of the element read now, injected two cycles later at position 0
  always_comb begin
    stream_base = 6'd39 - cycle;
    stream_word = '0;
    stream_used = 1'b0;
    for (int b = 0; b < RING; b++) begin
      if (stream_base == 6'(b) && ELEMENT_USED[b]) begin
        stream_word = ELEMENT_WORD[6 * b +: 6];
        stream_used = 1'b1;
      end
    end
    unpack_distance = a_shift - $signed({2'b00, unpack_word[63:60], 1'b0});
    unpack_re = unpack_used ? unpack_part(unpack_word[29:0], unpack_distance) : '0;
    unpack_im = unpack_used ? unpack_part(unpack_word[59:30], unpack_distance) : '0;
    inject = state == S_STREAM && stream_count >= 6'd3 && stream_count <= 6'd42;
  end

  always_ff @(posedge clk) begin
    read_used <= stream_used;
    unpack_word <= file_rdata;
    unpack_used <= read_used;
  end

  // Shift registers are packed arrays, because a reader takes every unpacked array as a
  // memory and builds a read multiplexer over all its words for each fixed tap
  logic [RING-1:0][31:0] ring_re;
  logic [RING-1:0][31:0] ring_im;

  always_ff @(posedge clk) begin
    if (advance) begin
      ring_re[0] <= inject ? unpack_re : ring_re[RING - 1];
      ring_im[0] <= inject ? unpack_im : ring_im[RING - 1];
      for (int q = 1; q < RING; q++) begin
        ring_re[q] <= ring_re[q - 1];
        ring_im[q] <= ring_im[q - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Working vector x, turning during the matrix product, and the ring of written vectors.
  // The slot ring turns once a cycle; index i holds slot (cycle - 1 + i) mod 8, slot 7 stands
  // for the working vector and is never written.

  logic [SIZE-1:0][15:0]           x_re;
  logic [SIZE-1:0][15:0]           x_im;
  logic [SIZE-1:0][SIZE-1:0][15:0] slot_re;
  logic [SIZE-1:0][SIZE-1:0][15:0] slot_im;
  logic [SIZE-1:0][27:0]           slot_inverse;
  logic [SIZE-1:0]                 slot_valid;
  logic                            slot_insert;
  logic [2:0]                      head_slot;
  logic [2:0]                      step;
  logic [27:0]                     inverse_now;

  assign head_slot = 3'(cycle[2:0] - 3'd1);

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < SIZE - 1; i++) begin
        slot_re[i] <= slot_re[i + 1];
        slot_im[i] <= slot_im[i + 1];
        slot_inverse[i] <= slot_inverse[i + 1];
        slot_valid[i] <= slot_valid[i + 1];
      end
      slot_re[SIZE - 1] <= slot_re[0];
      slot_im[SIZE - 1] <= slot_im[0];
      slot_inverse[SIZE - 1] <= slot_inverse[0];
      slot_valid[SIZE - 1] <= slot_valid[0];
      if (slot_insert) begin
        for (int c = 0; c < SIZE; c++) begin
          slot_re[0][c] <= x_re[c];
          slot_im[0][c] <= x_im[c];
        end
        slot_inverse[0] <= inverse_now;
        slot_valid[0] <= state == S_SLOT;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane issue

  logic [2:0]         issue_kind;
  logic [2:0]         issue_index;
  logic [2:0]         issue_kind_next;
  logic [2:0]         issue_index_next;
  logic signed [31:0] lane_a_re [SIZE];
  logic signed [31:0] lane_a_im [SIZE];
  logic signed [15:0] lane_b_re [SIZE];
  logic signed [15:0] lane_b_im [SIZE];
  logic [SIZE-1:0]    lane_conj;
  logic [SIZE-1:0]    row_lower;
  logic signed [51:0] acc_re [SIZE];
  logic signed [51:0] acc_im [SIZE];
  logic signed [31:0] broadcast_re;
  logic signed [31:0] broadcast_im;
  logic [6:0]         ritz_count;

  always_comb begin
    issue_kind_next = K_NONE;
    issue_index_next = '0;
    if (state == S_SLOT) begin
      if (cycle == 6'(C_NORM) && !slot_other) begin
        issue_kind_next = K_NORM;
      end
      if (cycle >= 6'(C_ROW) && cycle < 6'(C_ROW + SIZE) && !slot_other) begin
        issue_kind_next = K_ROW;
        issue_index_next = 3'(cycle - 6'(C_ROW));
      end
      if (cycle >= 6'(C_INNER) && cycle < 6'(C_INNER + SIZE) && slot_kind != SLOT_START) begin
        issue_kind_next = K_INNER;
      end
      if (cycle >= 6'(C_UPDATE) && cycle < 6'(C_UPDATE + SIZE) && slot_kind != SLOT_START
          && !(slot_kind == SLOT_STEP && step == 3'(SIZE - 1))) begin
        issue_kind_next = K_UPDATE;
      end
    end
    if (state == S_RITZ && ritz_count[6:4] == 3'd0 && ritz_count[3:0] == 4'd10) begin
      issue_kind_next = K_RITZ;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_kind <= K_NONE;
    end else if (advance) begin
      issue_kind <= issue_kind_next;
      issue_index <= issue_index_next;
    end
  end

  // Operand selects of every lane, registered with the issue so that the lanes' ports see
  // one level of gating behind registers
  function automatic logic turn_used(input int lane, input int position);
    logic used;
    used = 1'b0;
    for (int t = 0; t < SIZE; t++) begin
      if (OFFSET[3 * (SIZE * lane + t) +: 3] == 3'(position)) begin
        used = 1'b1;
      end
    end
    turn_used = used;
  endfunction

  logic [SIZE-1:0] take_tap;
  logic [SIZE-1:0] take_x;
  logic [SIZE-1:0] take_acc;
  logic [SIZE-1:0] take_broadcast;
  logic [SIZE-1:0] b_slot;
  logic [SIZE-1:0] b_turn [SIZE];
  logic            head_next_working;
  logic [SIZE-1:0] lower_next;

  assign head_next_working = cycle[2:0] == 3'(SIZE - 1);

  // Look up the lanes that meet their element for its second row in the next matrix cycle
  always_comb begin
    lower_next = '0;
    for (int c = 0; c < SIZE; c++) begin
      for (int t = 0; t < SIZE; t++) begin
        if (issue_kind_next == K_ROW && issue_index_next == 3'(t)) begin
          lower_next[c] = LOWER[SIZE * c + t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_tap <= '0;
      take_x <= '0;
      take_acc <= '0;
      take_broadcast <= '0;
      b_slot <= '0;
      lane_conj <= '0;
      row_lower <= '0;
    end else if (advance) begin
      for (int c = 0; c < SIZE; c++) begin
        take_tap[c] <= issue_kind_next == K_ROW;
        take_x[c] <= issue_kind_next == K_NORM;
        take_acc[c] <= issue_kind_next == K_INNER;
        take_broadcast[c] <= issue_kind_next == K_UPDATE || issue_kind_next == K_RITZ;
        b_slot[c] <= (issue_kind_next == K_INNER || issue_kind_next == K_UPDATE) && !head_next_working;
        lane_conj[c] <= issue_kind_next == K_NORM || issue_kind_next == K_INNER || lower_next[c];
        row_lower[c] <= lower_next[c];
      end
    end
  end

  // x position q feeds lane c in the matrix product, and position c in every other product
  generate
    for (genvar c = 0; c < SIZE; c++) begin : g_turn
      for (genvar q = 0; q < SIZE; q++) begin : g_position
        if (turn_used(c, q) || q == c) begin : g_used
          logic turn_next;

          always_comb begin
            turn_next = 1'b0;
            for (int t = 0; t < SIZE; t++) begin
              if (issue_kind_next == K_ROW && issue_index_next == 3'(t)
                  && OFFSET[3 * (SIZE * c + t) +: 3] == 3'(q)) begin
                turn_next = 1'b1;
              end
            end
          end

          always_ff @(posedge clk) begin
            if (!rst_n) begin
              b_turn[c][q] <= 1'b0;
            end else if (advance) begin
              b_turn[c][q] <= turn_next
                              || (q == c && (issue_kind_next == K_NORM || issue_kind_next == K_RITZ
                                             || ((issue_kind_next == K_INNER || issue_kind_next == K_UPDATE)
                                                 && head_next_working)));
            end
          end
        end else begin : g_unused
          assign b_turn[c][q] = 1'b0;
        end
      end
    end
  endgenerate

  // Operands of virtual lane c
  always_comb begin
    for (int c = 0; c < SIZE; c++) begin
      lane_a_re[c] = ({32{take_tap[c]}} & ring_re[TAP[6 * c +: 6]])
                   | ({32{take_x[c]}} & 32'($signed(x_re[c])))
                   | ({32{take_acc[c]}} & acc_re[c][46:15])
                   | ({32{take_broadcast[c]}} & broadcast_re);
      lane_a_im[c] = ({32{take_tap[c]}} & ring_im[TAP[6 * c +: 6]])
                   | ({32{take_x[c]}} & 32'($signed(x_im[c])))
                   | ({32{take_acc[c]}} & acc_im[c][46:15])
                   | ({32{take_broadcast[c]}} & broadcast_im);
      lane_b_re[c] = {16{b_slot[c]}} & slot_re[0][c];
      lane_b_im[c] = {16{b_slot[c]}} & slot_im[0][c];
      for (int q = 0; q < SIZE; q++) begin
        lane_b_re[c] = lane_b_re[c] | ({16{b_turn[c][q]}} & x_re[q]);
        lane_b_im[c] = lane_b_im[c] | ({16{b_turn[c][q]}} & x_im[q]);
      end
    end
  end

  // Map the eight virtual lanes onto the physical ones
  always_comb begin
    mul_valid = issue_kind != K_NONE;
    mul_a = '0;
    mul_b = '0;
    mul_conj = '0;
    for (int p = 0; p < LANES; p++) begin
      for (int r = 0; r < ROUNDS; r++) begin
        if (r * LANES + p < SIZE && issue_round == 2'(r)) begin
          mul_a[p*64 +: 64] = {lane_a_im[r * LANES + p], lane_a_re[r * LANES + p]};
          mul_b[p*32 +: 32] = {lane_b_im[r * LANES + p], lane_b_re[r * LANES + p]};
          mul_conj[p] = lane_conj[r * LANES + p];
        end
      end
    end
  end

  // Product tags follow the lanes' latency, then two tree stages and the multipliers
  logic [6:0][2:0]      kind_pipe;
  logic [6:0][2:0]      index_pipe;
  logic [3:0][SIZE-1:0] lower_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 7; q++) begin
        kind_pipe[q] <= K_NONE;
      end
    end else if (advance) begin
      kind_pipe[0] <= issue_kind;
      index_pipe[0] <= issue_index;
      lower_pipe[0] <= row_lower;
      for (int q = 1; q < 7; q++) begin
        kind_pipe[q] <= kind_pipe[q - 1];
        index_pipe[q] <= index_pipe[q - 1];
      end
      for (int q = 1; q < 4; q++) begin
        lower_pipe[q] <= lower_pipe[q - 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Products: two-stage sum over the lanes and per-lane update sums

  logic signed [47:0] product_re [SIZE];
  logic signed [47:0] product_im [SIZE];

  // Products of every round are read together, in the last round of the issue four steps on
  generate
    if (ROUNDS == 1) begin : g_direct
      always_comb begin
        for (int c = 0; c < SIZE; c++) begin
          product_re[c] = mul_product[c*96 +: 48];
          product_im[c] = mul_product[c*96 + 48 +: 48];
        end
      end
    end else begin : g_delayed
      localparam int DEPTH = 5 * ROUNDS - 5;

      // Product k of lane p at [96 (DEPTH p + k) +: 96]. The delay line is one vector,
      // because a reader takes no packed array of arrays inside a generate block.
      logic [LANES*DEPTH*96-1:0] delayed;

      always_ff @(posedge clk) begin
        for (int p = 0; p < LANES; p++) begin
          delayed[96 * DEPTH * p +: 96] <= mul_product[p*96 +: 96];
          for (int k = 1; k < DEPTH; k++) begin
            delayed[96 * (DEPTH * p + k) +: 96] <= delayed[96 * (DEPTH * p + k - 1) +: 96];
          end
        end
      end

      always_comb begin
        for (int c = 0; c < SIZE; c++) begin
          product_re[c] = delayed[96 * (DEPTH * (c % LANES) + DEPTH - 1 - c / LANES) +: 48];
          product_im[c] = delayed[96 * (DEPTH * (c % LANES) + DEPTH - 1 - c / LANES) + 48 +: 48];
        end
      end
    end
  endgenerate

  logic [1:0][51:0]   save_re;
  logic [1:0][51:0]   save_im;
  logic signed [51:0] tree_re;
  logic signed [51:0] tree_im;

  // First stage: the eight products and a constant row, reduced to a carry-save pair with four
  // layers of 3:2 counters, so that the carries propagate only in the second stage. Inner
  // products carry 2^14 so that h rounds half up. A conjugated product is inverted bit by bit
  // and its ones come back with the constant row. The multipliers also read the pair.
  // The rows stand in 64-bit slots, one machine word each in a simulation, and are formed
  // under the pair's enable, so that a simulator skips them while the pair holds. Only
  // their low 52 bits reach the pair.
  function automatic logic [127:0] count(input logic [63:0] first, input logic [63:0] second,
                                         input logic [63:0] third);
    logic [1:0][63:0] pair;
    pair[0] = first ^ second ^ third;
    pair[1] = ((first & second) | (first & third) | (second & third)) << 1;
    count = pair;
  endfunction

  function automatic logic [103:0] carry_save(input logic [9*64-1:0] bits);
    logic [8:0][63:0] rows;
    logic [1:0][63:0] first;
    logic [1:0][63:0] second;
    logic [1:0][63:0] third;
    logic [1:0][63:0] fourth;
    logic [1:0][63:0] fifth;
    logic [1:0][63:0] sixth;
    logic [1:0][63:0] last;
    rows = bits;
    first = count(rows[0], rows[1], rows[2]);
    second = count(rows[3], rows[4], rows[5]);
    third = count(rows[6], rows[7], rows[8]);
    fourth = count(first[0], first[1], second[0]);
    fifth = count(second[1], third[0], third[1]);
    sixth = count(fourth[0], fourth[1], fifth[0]);
    last = count(sixth[0], sixth[1], fifth[1]);
    carry_save = {last[1][51:0], last[0][51:0]};
  endfunction

  // The row vectors are flat, because one reader takes no packed array of arrays declared
  // inside a process
  always_ff @(posedge clk) begin
    logic [9*64-1:0] rows_re;
    logic [9*64-1:0] rows_im;
    logic [3:0]      flips;

    if (advance) begin
      flips = '0;
      for (int c = 0; c < SIZE; c++) begin
        rows_re[64 * c +: 64] = 64'(product_re[c]);
        rows_im[64 * c +: 64] = 64'(product_im[c]) ^ {64{lower_pipe[3][c]}};
        flips = flips + 4'(lower_pipe[3][c]);
      end
      rows_re[64 * SIZE +: 64] = (kind_pipe[3] == K_INNER) ? 64'd16384 : 64'd0;
      rows_im[64 * SIZE +: 64] = ((kind_pipe[3] == K_INNER) ? 64'd16384 : 64'd0) | 64'(flips);
      save_re <= carry_save(rows_re);
      save_im <= carry_save(rows_im);
    end
  end

  // Second stage: the sum of the pair
  always_ff @(posedge clk) begin
    if (advance) begin
      tree_re <= save_re[0] + save_re[1];
      tree_im <= save_im[0] + save_im[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Step arithmetic

  logic               row_write;
  logic [2:0]         row_target;
  logic signed [51:0] row_value;
  logic               unit_force;
  logic [2:0]         unit_count;
  logic               unit_one;
  logic               unit_repeat;
  logic signed [51:0] row_value_im;
  logic [2:0]         unit_index;
  logic [51:0]        y_magnitude;
  logic [51:0]        row_magnitude;
  logic [4:0]         y_reach;
  logic [5:0]         y_length;
  logic [2:0]         gain_next;
  logic [2:0]         gain;
  logic               gain_step;
  logic [34:0]        norm;
  logic               length_load;
  logic [1:0]         normalize_half;
  logic               x_clear;
  logic               ritz_shift;

  // Rows of y from the tree, or forced in one row a cycle: a unit vector 2^27 e_k, or x 2^12 for
  // a second pass while x turns by one entry a cycle
  always_comb begin
    row_write = unit_force || kind_pipe[5] == K_ROW;
    row_target = unit_force ? unit_count : index_pipe[5];
    if (!unit_force) begin
      row_value = tree_re;
      row_value_im = tree_im;
    end else if (unit_repeat) begin
      row_value = 52'($signed({x_re[0], 12'd0}));
      row_value_im = 52'($signed({x_im[0], 12'd0}));
    end else begin
      row_value = (unit_one && unit_count == unit_index) ? 52'sd134217728 : 52'sd0;
      row_value_im = '0;
    end
  end

  // Register the bit length of y for the second-pass test at the end of the slot, long after
  // the last row
  always_ff @(posedge clk) begin
    if (advance) begin
      y_length <= bit_length(y_magnitude);
    end
  end

  // The gain is (48 - L) / 4 for a bit length L of y from 28 to 47, so it follows from the
  // highest of bits 28, 32 to 44 that holds a one. Those tests are registered with the rows,
  // because the gain selects the shift of all sixteen update sums in the next cycle.
  assign row_magnitude = 52'(tree_re[51] ? ~tree_re : tree_re) | 52'(tree_im[51] ? ~tree_im : tree_im);

  always_comb begin
    gain_step = state == S_SLOT && cycle == 6'(C_GAIN);
    gain_next = 3'd5;
    for (int k = 0; k < 5; k++) begin
      if (y_reach[k]) begin
        gain_next = 3'(4 - k);
      end
    end
    if (slot_other) begin
      gain_next = 3'd5;
    end
  end

  // y = y_full / 2^(21 - 4 gain), floored
  function automatic logic signed [31:0] extract(input logic signed [51:0] value, input logic [2:0] gain_code);
    case (gain_code)
      3'd0: extract = 32'(value >>> 21);
      3'd1: extract = 32'(value >>> 17);
      3'd2: extract = 32'(value >>> 13);
      3'd3: extract = 32'(value >>> 9);
      3'd4: extract = 32'(value >>> 5);
      default: extract = 32'(value >>> 1);
    endcase
  endfunction

  // The update sums subtract in two halves of 26 bits; the borrow of the low half reaches
  // the high half one cycle later, so a sum is settled one cycle after its last product
  logic                  borrow_re [SIZE];
  logic                  borrow_im [SIZE];
  logic [SIZE-1:0][31:0] extracted_re;
  logic [SIZE-1:0][31:0] extracted_im;

  always_comb begin
    for (int c = 0; c < SIZE; c++) begin
      extracted_re[c] = extract(acc_re[c], gain_next);
      extracted_im[c] = extract(acc_im[c], gain_next);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int c = 0; c < SIZE; c++) begin
        if (row_write && row_target == 3'(c)) begin
          acc_re[c] <= row_value;
          acc_im[c] <= row_value_im;
        end
        if (gain_step) begin
          acc_re[c] <= {{5{extracted_re[c][31]}}, extracted_re[c], 15'd0};
          acc_im[c] <= {{5{extracted_im[c][31]}}, extracted_im[c], 15'd0};
        end
        if (kind_pipe[3] == K_UPDATE || kind_pipe[3] == K_RITZ) begin
          {borrow_re[c], acc_re[c][25:0]} <= {1'b0, acc_re[c][25:0]} - {1'b0, product_re[c][25:0]};
          {borrow_im[c], acc_im[c][25:0]} <= {1'b0, acc_im[c][25:0]} - {1'b0, product_im[c][25:0]};
          acc_re[c][51:26] <= acc_re[c][51:26] - 26'($signed(product_re[c][47:26])) - 26'(borrow_re[c]);
          acc_im[c][51:26] <= acc_im[c][51:26] - 26'($signed(product_im[c][47:26])) - 26'(borrow_im[c]);
        end else begin
          borrow_re[c] <= 1'b0;
          borrow_im[c] <= 1'b0;
          if (borrow_re[c]) begin
            acc_re[c][51:26] <= acc_re[c][51:26] - 26'd1;
          end
          if (borrow_im[c]) begin
            acc_im[c][51:26] <= acc_im[c][51:26] - 26'd1;
          end
        end
      end
    end
  end

  // Bit length of the update sums, from bit 25 up: a shorter sum holds a w'' under 2^11,
  // which breaks down anyway. The shift, the bit length less 15, is held instead of the
  // length, so that the breakdown test at the end of the slot starts from a register.
  logic [25:0] acc_magnitude;
  logic [5:0]  acc_length;
  logic [5:0]  acc_shift;

  always_comb begin
    acc_magnitude = '0;
    for (int c = 0; c < SIZE; c++) begin
      acc_magnitude = acc_magnitude | (acc_re[c][50:25] ^ {26{acc_re[c][51]}}) | (acc_im[c][50:25] ^ {26{acc_im[c][51]}});
    end
    acc_length = (acc_magnitude == '0) ? 6'd0 : bit_length({26'd0, acc_magnitude}) + 6'd25;
    acc_shift = (acc_magnitude == '0) ? 6'd0 : bit_length({26'd0, acc_magnitude}) + 6'd10;
  end

  // Normalization: eight shifters, entries 0 to 3 and then 4 to 7
  logic [5:0]         shift_held;
  logic [4:0]         distance_held;
  logic signed [15:0] normalized [SIZE];

  // x = (value >> (shift - 1) + 1) >> 1, saturated; the distance is shift - 8
  function automatic logic signed [15:0] normalize_part(input logic signed [51:0] value, input logic [4:0] distance);
    logic signed [51:0] window;
    logic signed [17:0] rounded;
    window = (value >>> 7) >>> distance;
    rounded = (18'($signed(window[16:0])) + 18'sd1) >>> 1;
    if (rounded > 18'sd32767) begin
      normalize_part = 16'sd32767;
    end else if (rounded < -18'sd32767) begin
      normalize_part = -16'sd32767;
    end else begin
      normalize_part = rounded[15:0];
    end
  endfunction

  // Shifter u takes entry u / 2 of the half, the real part at even u
  always_comb begin
    for (int u = 0; u < SIZE; u++) begin
      if (u % 2 == 0) begin
        normalized[u] = normalize_part(normalize_half[0] ? acc_re[4 + u / 2] : acc_re[u / 2], distance_held);
      end else begin
        normalized[u] = normalize_part(normalize_half[0] ? acc_im[4 + u / 2] : acc_im[u / 2], distance_held);
      end
    end
  end

  // x: normalized sums, turned during the matrix product, or shifted in from the basis
  always_ff @(posedge clk) begin
    if (advance) begin
      if (x_clear) begin
        for (int c = 0; c < SIZE; c++) begin
          x_re[c] <= '0;
          x_im[c] <= '0;
        end
      end else if (normalize_half[1]) begin
        for (int c = 0; c < SIZE; c++) begin
          if (normalize_half[0] == (c >= 4)) begin
            x_re[c] <= normalized[2 * (c % 4)];
            x_im[c] <= normalized[2 * (c % 4) + 1];
          end
        end
      end else if (issue_kind == K_ROW || emit_turn != 3'd0 || (unit_force && unit_repeat)) begin
        for (int c = 0; c < SIZE; c++) begin
          x_re[c] <= x_re[(c + 1) % SIZE];
          x_im[c] <= x_im[(c + 1) % SIZE];
        end
      end else if (ritz_shift) begin
        for (int c = 0; c < SIZE - 1; c++) begin
          x_re[c] <= x_re[c + 1];
          x_im[c] <= x_im[c + 1];
        end
        x_re[SIZE - 1] <= ritz_count[0] ? file_rdata[47:32] : file_rdata[15:0];
        x_im[SIZE - 1] <= ritz_count[0] ? file_rdata[63:48] : file_rdata[31:16];
      end
    end
  end

  // Reciprocal of n, two quotient bits a cycle against n, 2n and 3n: R = (2^56 - 1) / n.
  // The divider keeps its own copy of n and forms 3n in a cycle of its own, because R is
  // needed only at the inner product of x_j and the tree's output is already late.
  logic [34:0] divide_remainder;
  logic [27:0] divide_quotient;
  logic [3:0]  divide_count;
  logic        divide_busy;
  logic        divide_setup;
  logic [34:0] divide_single;
  logic [36:0] divide_triple;
  logic [37:0] divide_shifted;
  logic [37:0] divide_less [3];

  always_comb begin
    divide_shifted = {1'b0, divide_remainder, 2'b11};
    divide_less[0] = divide_shifted - 38'(divide_single);
    divide_less[1] = divide_shifted - 38'({divide_single, 1'b0});
    divide_less[2] = divide_shifted - 38'(divide_triple);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      divide_setup <= kind_pipe[5] == K_NORM;
      if (kind_pipe[5] == K_NORM) begin
        divide_single <= tree_re[34:0];
      end
      if (divide_setup) begin
        divide_busy <= 1'b1;
        divide_count <= '0;
        divide_remainder <= 35'h00fffffff;
        divide_triple <= 37'(divide_single) + 37'({divide_single, 1'b0});
      end else if (divide_busy) begin
        if (!divide_less[2][37]) begin
          divide_remainder <= divide_less[2][34:0];
          divide_quotient <= {divide_quotient[25:0], 2'd3};
        end else if (!divide_less[1][37]) begin
          divide_remainder <= divide_less[1][34:0];
          divide_quotient <= {divide_quotient[25:0], 2'd2};
        end else if (!divide_less[0][37]) begin
          divide_remainder <= divide_less[0][34:0];
          divide_quotient <= {divide_quotient[25:0], 2'd1};
        end else begin
          divide_remainder <= divide_shifted[34:0];
          divide_quotient <= {divide_quotient[25:0], 2'd0};
        end
        divide_count <= divide_count + 4'd1;
        if (divide_count == 4'd13) begin
          divide_busy <= 1'b0;
        end
      end
    end

    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_setup <= 1'b0;
    end
  end

  // Coefficients d = (h R + 2^25) >> 26 on two multipliers
  logic [27:0]        multiplier_next;
  logic signed [31:0] coef_re_next;
  logic signed [31:0] coef_im_next;

  scalar_multiplier u_first (
    .clk         (clk),
    .enable      (advance),
    .first_part  (save_re[0][47:15]),
    .second_part (save_re[1][47:15]),
    .sum_part    (tree_re[47:15]),
    .b_next      (multiplier_next),
    .result      (coef_re_next)
  );

  scalar_multiplier u_second (
    .clk         (clk),
    .enable      (advance),
    .first_part  (save_im[0][47:15]),
    .second_part (save_im[1][47:15]),
    .sum_part    (tree_im[47:15]),
    .b_next      (multiplier_next),
    .result      (coef_im_next)
  );

  // Keep the working vector of a step in its slot once the update has used it; clear the
  // slots while A streams in
  assign slot_insert = state == S_STREAM
                       || (state == S_SLOT && slot_kind == SLOT_STEP && step != 3'(SIZE - 1)
                           && cycle == 6'(C_COPY) + 6'(step));

  // The multipliers start from the tree's carry-save pair, so they take R from the slot whose
  // inner product is in the tree's first stage, at index 4
  always_comb begin
    if (3'(head_slot + 3'd4) == 3'(SIZE - 1)) begin
      multiplier_next = (slot_kind == SLOT_STEP) ? divide_quotient : 28'd0;
    end else begin
      multiplier_next = slot_valid[4] ? slot_inverse[4] : 28'd0;
    end
  end

  assign inverse_now = divide_quotient;

  // ---------------------------------------------------------------------------
  // Solve of the tridiagonal matrix

  logic        solve_start;
  logic        solve_done;
  logic [1:0]  solve_usable;
  logic        solve_re;
  logic [5:0]  solve_raddr;
  logic        solve_we;
  logic [5:0]  solve_waddr;
  logic [63:0] solve_wdata;
  logic        layer;

  tridiagonal_solve u_tridiagonal (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (solve_start),
    .layer     (layer),
    .done      (solve_done),
    .usable    (solve_usable),
    .mem_re    (solve_re),
    .mem_raddr (solve_raddr),
    .mem_rdata (file_rdata),
    .mem_we    (solve_we),
    .mem_waddr (solve_waddr),
    .mem_wdata (solve_wdata)
  );

  // ---------------------------------------------------------------------------
  // Sequencer

  logic       two_layers;
  logic [1:0] subband_held;
  logic [2:0] restart_next;
  logic       broken_now;
  logic       repeat_now;
  logic [5:0] length_now;
  logic [5:0] first_length;
  logic       repeat_restart;
  logic signed [7:0] effective_length;
  logic signed [6:0] scale_now;
  logic [1:0] emit_beat;
  logic [2:0] emit_turn;
  logic       layer_zero;
  logic signed [7:0] exponent;
  logic       slot_write;
  logic [5:0] slot_waddr;
  logic [63:0] slot_wdata;
  logic       ritz_read;
  logic [5:0] ritz_raddr;

  // Breakdown: w'' 16 bits under the top of y, or under 2^3 at the scale of A. A second pass
  // follows a taken restart and every step whose w'' lies below y, because one pass leaves w''
  // off the written vectors by about 2^-15 |y| / |w''|. Its length counts at the scale of the
  // first pass.
  assign slot_other = slot_kind == SLOT_RESTART || slot_kind == SLOT_REPEAT;

  always_comb begin
    length_now = shift_held;
    effective_length = $signed({2'b00, length_now});
    if (slot_kind == SLOT_REPEAT) begin
      effective_length = $signed({2'b00, first_length}) + $signed({2'b00, length_now}) - 8'(REPEAT_SCALE);
    end
    if (slot_kind == SLOT_RESTART || (slot_kind == SLOT_REPEAT && repeat_restart)) begin
      broken_now = effective_length < 8'(RESTART_BITS);
    end else begin
      broken_now = effective_length < 8'(BREAKDOWN_BITS)
                   || effective_length < 8'(ABSOLUTE_BITS) + $signed({3'b000, gain, 2'b00});
    end
    repeat_now = !broken_now && (slot_kind == SLOT_RESTART
                                 || (slot_kind == SLOT_STEP
                                     && 7'(length_now) + 7'd21 < 7'(y_length) + 7'({gain, 2'b00})));
    scale_now = 7'(8'sd6 - $signed({3'b000, gain, 2'b00}) + effective_length);
  end

  // Register file writes of a step: the basis, alpha and n
  always_comb begin
    slot_write = 1'b0;
    slot_waddr = '0;
    slot_wdata = '0;
    if (state == S_SLOT && slot_kind == SLOT_STEP && advance) begin
      if (cycle >= 6'(C_BASIS) && cycle < 6'(C_BASIS + 4)) begin
        slot_write = 1'b1;
        slot_waddr = {1'b0, step, 2'(cycle - 6'(C_BASIS))};
        for (int w = 0; w < 4; w++) begin
          if (cycle == 6'(C_BASIS + w)) begin
            slot_wdata = {x_im[2 * w + 1], x_re[2 * w + 1], x_im[2 * w], x_re[2 * w]};
          end
        end
      end
      if (cycle == 6'(C_ALPHA)) begin
        slot_write = 1'b1;
        slot_waddr = M_ALPHA + 6'(step);
        slot_wdata = {29'd0, gain, broadcast_re};
      end
      if ((step == 3'(SIZE - 1) && cycle == 6'(C_ALPHA + 1))
          || (step != 3'(SIZE - 1) && cycle == 6'(C_NORMALIZE) && !repeat_now)) begin
        slot_write = 1'b1;
        slot_waddr = M_NORM + 6'(step);
        slot_wdata = {21'd0, broken_now && step != 3'(SIZE - 1), (step == 3'(SIZE - 1)) ? 7'd0 : scale_now, norm};
      end
    end

    // A second pass of a step settles its breakdown and scale
    if (state == S_SLOT && slot_kind == SLOT_REPEAT && !repeat_restart && advance && cycle == 6'(C_NORMALIZE)) begin
      slot_write = 1'b1;
      slot_waddr = M_NORM + 6'(step) - 6'd1;
      slot_wdata = {21'd0, broken_now, scale_now, norm};
    end
  end

  // Register file port: loads, stream, step writes, solver and Ritz reads
  always_comb begin
    file_re = 1'b0;
    file_raddr = '0;
    file_we = 1'b0;
    file_waddr = '0;
    file_wdata = '0;
    case (state)
      S_STREAM: begin
        file_re = stream_count >= 6'd1 && stream_count <= 6'd40;
        file_raddr = stream_word;
      end
      S_SOLVE: begin
        file_re = solve_re;
        file_raddr = solve_raddr;
        file_we = solve_we;
        file_waddr = solve_waddr;
        file_wdata = solve_wdata;
      end
      S_RITZ: begin
        file_re = ritz_read;
        file_raddr = ritz_raddr;
      end
      default: begin
        file_we = slot_write;
        file_waddr = slot_waddr;
        file_wdata = slot_wdata;
      end
    endcase
    if (pack_valid) begin
      file_we = 1'b1;
      file_waddr = pack_address;
      file_wdata = pack_word;
    end
  end

  // Ritz vectors: per basis vector, the weight, then its entries shifted into x
  always_comb begin
    ritz_read = 1'b0;
    ritz_raddr = '0;
    ritz_shift = state == S_RITZ && ritz_count[6:4] == 3'd0 && ritz_count[3:0] >= 4'd2 && ritz_count[3:0] <= 4'd9;
    x_clear = (state == S_IDLE && start && a_magnitude == '0)
              || (state == S_SOLVE && solve_done && !solve_usable[layer])
              || (state == S_EMIT && coef_valid && coef_ready && emit_beat == 2'd1 && layer == 1'b0 && two_layers
                  && (empty || !solve_usable[0]));
    if (state == S_RITZ && advance && ritz_count[6:4] == 3'd0) begin
      case (ritz_count[3:0])
        4'd0: begin
          ritz_read = 1'b1;
          ritz_raddr = M_NORM + 6'(unit_index);
        end
        4'd1, 4'd3, 4'd5, 4'd7: begin
          ritz_read = 1'b1;
          ritz_raddr = {1'b0, unit_index, 2'(ritz_count[3:1])};
        end
        default: begin
        end
      endcase
    end
  end

  // Apply the reset after the sequencer, so that it reaches only the registers it clears and
  // stays out of the enables of the datapath registers, which it would make late
  always_ff @(posedge clk) begin
    if (advance) begin
      solve_start <= 1'b0;
      length_load <= 1'b0;
      normalize_half <= (normalize_half == 2'b10) ? 2'b11 : 2'b00;

      // Forced unit rows, one a cycle
      if (unit_force) begin
        unit_count <= unit_count + 3'd1;
        if (unit_count == 3'(SIZE - 1)) begin
          unit_force <= 1'b0;
        end
      end
      if (length_load) begin
        shift_held <= acc_shift;
        distance_held <= (acc_length < 6'd23) ? 5'd0 : ((acc_length > 6'd54) ? 5'd31 : 5'(acc_length - 6'd23));
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            busy <= 1'b1;
            two_layers <= rank;
            subband_held <= subband;
            layer <= 1'b0;
            empty <= a_magnitude == '0;
            a_shift <= 7'(bit_length(a_magnitude)) - 7'sd31;
            stream_count <= '0;
            restart_next <= '0;
            unit_index <= best_column;
            state <= (a_magnitude == '0) ? S_EMIT : S_STREAM;
            emit_beat <= '0;
            layer_zero <= 1'b1;
            exponent <= '0;
          end
        end

        // Stream A into its ring; meanwhile x becomes 2^14 at the largest diagonal entry
        S_STREAM: begin
          if (stream_count != 6'd43) begin
            stream_count <= stream_count + 6'd1;
          end
          if (stream_count == 6'd0) begin
            unit_force <= 1'b1;
            unit_one <= 1'b1;
            unit_repeat <= 1'b0;
            unit_count <= '0;
          end
          if (stream_count == 6'd9) begin
            length_load <= 1'b1;
          end
          if (stream_count == 6'd10) begin
            normalize_half <= 2'b10;
          end
          if (stream_count == 6'd43 && cycle == 6'(SLOT_CYCLES - 1)) begin
            state <= S_SLOT;
            slot_kind <= SLOT_START;
            step <= '0;
          end
        end

        S_SLOT: begin
          if (cycle == 6'd0) begin
            y_magnitude <= '0;
            y_reach <= '0;
          end
          if (kind_pipe[5] == K_NORM) begin
            norm <= tree_re[34:0];
          end
          if (kind_pipe[5] == K_ROW) begin
            y_magnitude <= y_magnitude | row_magnitude;
            for (int k = 0; k < 5; k++) begin
              y_reach[k] <= y_reach[k] || (row_magnitude >> (28 + 4 * k)) != '0;
            end
          end
          if (cycle == 6'd0 && slot_other) begin
            unit_force <= 1'b1;
            unit_one <= slot_kind == SLOT_RESTART;
            unit_repeat <= slot_kind == SLOT_REPEAT;
            unit_count <= '0;
          end
          if (gain_step && slot_kind != SLOT_REPEAT) begin
            gain <= gain_next;
          end
          if (kind_pipe[6] == K_INNER) begin
            broadcast_re <= coef_re_next;
            broadcast_im <= coef_im_next;
          end

          if (cycle == 6'(C_LENGTH) - 6'd1) begin
            length_load <= 1'b1;
          end
          if (cycle == 6'(C_NORMALIZE) - 6'd1) begin
            normalize_half <= 2'b10;
          end

          if (slot_kind == SLOT_STEP && step == 3'(SIZE - 1) && cycle == 6'(C_ALPHA + 1)) begin
            state <= S_SOLVE;
            solve_start <= 1'b1;
            layer <= 1'b0;
          end else if (cycle == 6'(SLOT_CYCLES - 1)) begin
            if (slot_kind == SLOT_STEP) begin
              step <= step + 3'd1;
            end
            if (repeat_now) begin
              slot_kind <= SLOT_REPEAT;
              first_length <= length_now;
              repeat_restart <= slot_kind == SLOT_RESTART;
            end else if (broken_now) begin
              slot_kind <= SLOT_RESTART;
              unit_index <= restart_next;
              restart_next <= restart_next + 3'd1;
            end else begin
              slot_kind <= SLOT_STEP;
            end
          end
        end

        S_SOLVE: begin
          if (solve_done) begin
            if (solve_usable[layer]) begin
              state <= S_RITZ;
              ritz_count <= '0;
              unit_index <= '0;
              unit_force <= 1'b1;
              unit_one <= 1'b0;
              unit_repeat <= 1'b0;
              unit_count <= '0;
            end else begin
              state <= S_EMIT;
              layer_zero <= 1'b1;
              exponent <= '0;
            end
          end
        end

        // u = -sum of w_k x_k, eleven cycles a basis vector, then the output scaling
        S_RITZ: begin
          ritz_count <= ritz_count + 7'd1;
          if (ritz_count[6:4] == 3'd0) begin
            if (ritz_count[3:0] == 4'd1) begin
              broadcast_re <= file_rdata[63:32];
              broadcast_im <= '0;
            end
            if (ritz_count[3:0] == 4'd10) begin
              ritz_count <= '0;
              unit_index <= unit_index + 3'd1;
              if (unit_index == 3'(SIZE - 1)) begin
                ritz_count <= 7'd16;
              end
            end
          end
          if (ritz_count == 7'd24) begin
            length_load <= 1'b1;
          end
          if (ritz_count == 7'd25) begin
            normalize_half <= 2'b10;
          end
          if (ritz_count == 7'd26) begin
            exponent <= 8'(shift_held) - 8'sd29;
            layer_zero <= 1'b0;
          end
          if (ritz_count == 7'd27) begin
            state <= S_EMIT;
          end
        end

        // Two beats a layer; x turns by four entries between them, so that the beat
        // always comes from entries 0 to 3
        S_EMIT: begin
          if (emit_turn != 3'd0) begin
            emit_turn <= emit_turn - 3'd1;
            if (emit_turn == 3'd1) begin
              coef_valid <= 1'b1;
            end
          end else if (!coef_valid) begin
            coef_valid <= 1'b1;
          end else if (coef_ready) begin
            if (emit_beat == 2'd0) begin
              emit_beat <= 2'd1;
              coef_valid <= 1'b0;
              emit_turn <= 3'd4;
            end else begin
              coef_valid <= 1'b0;
              emit_beat <= '0;
              if (layer == 1'b0 && two_layers) begin
                layer <= 1'b1;
                if (empty || !solve_usable[0]) begin
                  layer_zero <= 1'b1;
                  exponent <= '0;
                end else begin
                  state <= S_SOLVE;
                  solve_start <= 1'b1;
                end
              end else begin
                state <= S_IDLE;
                busy <= 1'b0;
              end
            end
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end

    if (!rst_n) begin
      state <= S_IDLE;
      busy <= 1'b0;
      coef_valid <= 1'b0;
      solve_start <= 1'b0;
      unit_force <= 1'b0;
      length_load <= 1'b0;
      normalize_half <= '0;
      layer <= 1'b0;
      emit_turn <= '0;
    end
  end

  assign step_begin = state == S_SLOT && cycle == 6'd0 && issue_round == '0;

  // ---------------------------------------------------------------------------
  // Output

  always_comb begin
    coef_data = '0;
    for (int j = 0; j < 4; j++) begin
      coef_data[32*j +: 32] = {x_im[j], x_re[j]};
    end
    coef_exponent = exponent;
    coef_subband = subband_held;
    coef_layer = layer;
    coef_last = emit_beat[0];
    coef_zero = layer_zero;
  end

endmodule
