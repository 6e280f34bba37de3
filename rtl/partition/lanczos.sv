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
  localparam int ENTRIES = 36;
  localparam int ROUNDS = (SIZE + LANES - 1) / LANES;

  // Step schedule, in cycles of one step slot
  localparam int STEP_CYCLES = 36;
  localparam int T_NORM_ISSUE = 1;
  localparam int T_ROW_ISSUE = 2;
  localparam int T_CHAIN = 6;
  localparam int T_SCALE_Y = 15;
  localparam int T_INNER_ISSUE = 16;
  localparam int T_SQUARE = 19;
  localparam int T_COEF = 21;
  localparam int T_UPDATE_ISSUE = 23;
  localparam int T_WRITE = 28;
  localparam int T_LENGTH = 34;
  localparam int T_LAST = 35;

  // Breakdown and restart
  localparam int BREAKDOWN_BITS = 11;
  localparam int ABSOLUTE_BITS = 8;

  // Product kinds, carried beside the lanes' latency
  localparam logic [2:0] K_NONE = 3'd0;
  localparam logic [2:0] K_NORM = 3'd1;
  localparam logic [2:0] K_ROW = 3'd2;
  localparam logic [2:0] K_INNER = 3'd3;
  localparam logic [2:0] K_UPDATE = 3'd4;
  localparam logic [2:0] K_RITZ = 3'd5;

  typedef enum logic [2:0] {
    S_IDLE,
    S_SCALE_A,
    S_START,
    S_STEP,
    S_SOLVE,
    S_RITZ,
    S_EMIT
  } state_t;

  // Upper triangle entry of row r, column c (r <= c)
  function automatic int entry_index(input int r, input int c);
    return r * SIZE - (r * (r - 1)) / 2 + (c - r);
  endfunction

  function automatic logic [51:0] magnitude52(input logic signed [51:0] value);
    return value[51] ? ~value : value;
  endfunction

  function automatic logic [5:0] length52(input logic [51:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int bit_index = 0; bit_index < 52; bit_index++) begin
      if (value[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    return length;
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [47:0] value);
    if (value > 48'sd32767) begin
      return 16'sd32767;
    end
    if (value < -48'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [71:0] value);
    if (value > 72'sd2147483647) begin
      return 32'sd2147483647;
    end
    if (value < -72'sd2147483647) begin
      return -32'sd2147483647;
    end
    return value[31:0];
  endfunction

  state_t state;
  logic   step_begin;

  // ---------------------------------------------------------------------------
  // A storage

  logic signed [47:0] a_re [ENTRIES];
  logic signed [47:0] a_im [ENTRIES];
  logic [47:0]        a_magnitude;
  logic signed [6:0]  a_shift;
  logic [5:0]         scale_count;
  logic signed [47:0] scaled_re;
  logic signed [47:0] scaled_im;
  logic signed [31:0] best_diagonal;
  logic [2:0]         best_column;
  logic               diagonal_seen;
  logic [2:0]         scale_row;
  logic [2:0]         scale_col;
  logic [5:0]         load_index;
  logic [47:0]        load_magnitude;

  always_comb begin
    load_index = 6'd0;
    for (int r = 0; r < SIZE; r++) begin
      for (int c = r; c < SIZE; c++) begin
        if (a_row == 3'(r) && a_col == 3'(c)) begin
          load_index = 6'(entry_index(r, c));
        end
      end
    end
    load_magnitude = a_data[47] ? ~a_data[47:0] : a_data[47:0];
    if (a_row != a_col) begin
      load_magnitude = load_magnitude | (a_data[95] ? ~a_data[95:48] : a_data[95:48]);
    end
  end

  // Round the entry at the head of the ring to the block exponent of A
  function automatic logic signed [47:0] scale_a(input logic signed [47:0] value, input logic signed [6:0] shift);
    logic [47:0] magnitude;
    logic [47:0] rounded;
    if (shift <= 0) begin
      return value <<< (-shift);
    end
    magnitude = value[47] ? -value : value;
    rounded = (magnitude + (48'd1 << (shift - 1))) >> shift;
    return value[47] ? -$signed(rounded) : $signed(rounded);
  endfunction

  assign scaled_re = scale_a(a_re[0], a_shift);
  assign scaled_im = scale_a(a_im[0], a_shift);

  // Row and column of the entry at the head of the ring
  always_comb begin
    scale_row = 3'd0;
    scale_col = 3'd0;
    for (int r = 0; r < SIZE; r++) begin
      for (int c = r; c < SIZE; c++) begin
        if (scale_count == 6'(entry_index(r, c))) begin
          scale_row = 3'(r);
          scale_col = 3'(c);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_magnitude <= '0;
    end else if (state == S_IDLE && a_valid && a_row <= a_col) begin
      a_magnitude <= a_magnitude | load_magnitude;
    end else if (state == S_IDLE && start) begin
      a_magnitude <= '0;
    end
  end

  // Load by address; rotate once through the rounding when a solve starts
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (state == S_SCALE_A) begin
        if (e == ENTRIES - 1) begin
          a_re[e] <= scaled_re;
          a_im[e] <= scaled_im;
        end else begin
          a_re[e] <= a_re[e + 1];
          a_im[e] <= a_im[e + 1];
        end
      end else if (state == S_IDLE && a_valid && a_row <= a_col && load_index == 6'(e)) begin
        a_re[e] <= a_data[47:0];
        a_im[e] <= (a_row == a_col) ? 48'sd0 : a_data[95:48];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Step control

  logic [5:0]  t;
  logic [2:0]  step;
  logic        restart_slot;
  logic [2:0]  restart_index;
  logic [2:0]  restart_next;
  logic        beta_open;
  logic        layer;
  logic        two_layers;
  logic [1:0]  subband_held;
  logic        empty;

  // Working vector, written vectors and their reciprocals
  logic signed [15:0] x_re [SIZE];
  logic signed [15:0] x_im [SIZE];
  logic signed [15:0] basis_re [6][SIZE];
  logic signed [15:0] basis_im [6][SIZE];
  logic [35:0]        inverse [SIZE];
  logic [2:0]         inverse_shift [SIZE];

  // Tridiagonal matrix
  logic signed [31:0] alpha_value [SIZE];
  logic [2:0]         alpha_gain [SIZE];
  logic [23:0]        square_mantissa [SIZE-1];
  logic signed [11:0] square_exponent [SIZE-1];

  // ---------------------------------------------------------------------------
  // Lane issue

  logic [2:0] issue_kind;
  logic [2:0] issue_index;
  logic [2:0] issue_lane;
  logic [2:0] kind_pipe [5];
  logic [2:0] index_pipe [5];
  logic [2:0] lane_pipe [5];

  logic signed [31:0] lane_a_re [SIZE];
  logic signed [31:0] lane_a_im [SIZE];
  logic signed [15:0] lane_b_re [SIZE];
  logic signed [15:0] lane_b_im [SIZE];
  logic [SIZE-1:0]    lane_conj;
  logic [SIZE-1:0]    row_conjugate;
  logic signed [31:0] coef_re;
  logic signed [31:0] coef_im;
  logic signed [15:0] weight_value;
  logic [63:0]        basis_word;

  logic signed [51:0] y_re [SIZE];
  logic signed [51:0] y_im [SIZE];

  // Operands of virtual lane c for the product kind being issued
  always_comb begin
    for (int c = 0; c < SIZE; c++) begin
      lane_a_re[c] = '0;
      lane_a_im[c] = '0;
      lane_b_re[c] = x_re[c];
      lane_b_im[c] = x_im[c];
      lane_conj[c] = 1'b0;
      row_conjugate[c] = 1'b0;
      case (issue_kind)
        K_NORM: begin
          lane_a_re[c] = 32'(x_re[c]);
          lane_a_im[c] = 32'(x_im[c]);
          lane_conj[c] = 1'b1;
        end
        K_ROW: begin
          for (int r = 0; r < SIZE; r++) begin
            if (issue_index == 3'(r)) begin
              if (r <= c) begin
                lane_a_re[c] = a_re[entry_index(r, c)][31:0];
                lane_a_im[c] = a_im[entry_index(r, c)][31:0];
              end else begin
                lane_a_re[c] = a_re[entry_index(c, r)][31:0];
                lane_a_im[c] = a_im[entry_index(c, r)][31:0];
                lane_conj[c] = 1'b1;
                row_conjugate[c] = 1'b1;
              end
            end
          end
        end
        K_INNER, K_UPDATE: begin
          if (issue_kind == K_INNER) begin
            lane_a_re[c] = y_re[c][31:0];
            lane_a_im[c] = y_im[c][31:0];
            lane_conj[c] = 1'b1;
          end else begin
            lane_a_re[c] = coef_re;
            lane_a_im[c] = coef_im;
          end
          // Old vectors not written yet feed zeros
          for (int s = 0; s < 6; s++) begin
            if (issue_index == 3'(s)) begin
              lane_b_re[c] = (3'(s) < step) ? basis_re[s][c] : 16'sd0;
              lane_b_im[c] = (3'(s) < step) ? basis_im[s][c] : 16'sd0;
            end
          end
        end
        K_RITZ: begin
          lane_a_re[c] = basis_word[31:0];
          lane_a_im[c] = basis_word[63:32];
          lane_b_re[c] = weight_value;
          lane_b_im[c] = '0;
        end
        default: begin
        end
      endcase
    end
  end

  // With fewer than eight lanes every issue takes ROUNDS cycles, and the solver advances
  // once per issue while it uses the lanes
  logic [1:0] issue_round;
  logic       lane_phase;
  logic       advance;

  assign lane_phase = state == S_STEP || state == S_RITZ;
  assign advance = !lane_phase || issue_round == 2'(ROUNDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || advance) begin
      issue_round <= '0;
    end else begin
      issue_round <= issue_round + 2'd1;
    end
  end

  // Map the eight virtual lanes onto the physical ones

  always_comb begin
    mul_valid = issue_kind != K_NONE;
    mul_a = '0;
    mul_b = '0;
    mul_conj = '0;
    for (int p = 0; p < LANES; p++) begin
      for (int round = 0; round < ROUNDS; round++) begin
        if (round * LANES + p < SIZE && issue_round == 2'(round)) begin
          mul_a[p*64 +: 64] = {lane_a_im[round * LANES + p], lane_a_re[round * LANES + p]};
          mul_b[p*32 +: 32] = {lane_b_im[round * LANES + p], lane_b_re[round * LANES + p]};
          mul_conj[p] = lane_conj[round * LANES + p];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Products: tree over the lanes and per-lane accumulators

  logic signed [47:0] product_re [SIZE];
  logic signed [47:0] product_im [SIZE];
  logic [SIZE-1:0]    negate_pipe [5];
  logic signed [51:0] tree_re_next;
  logic signed [51:0] tree_im_next;
  logic signed [51:0] tree_re;
  logic signed [51:0] tree_im;
  logic signed [49:0] acc_re [SIZE];
  logic signed [49:0] acc_im [SIZE];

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
      logic [95:0] delayed [LANES][DEPTH];

      always_ff @(posedge clk) begin
        for (int p = 0; p < LANES; p++) begin
          delayed[p][0] <= mul_product[p*96 +: 96];
          for (int k = 1; k < DEPTH; k++) begin
            delayed[p][k] <= delayed[p][k - 1];
          end
        end
      end

      always_comb begin
        for (int c = 0; c < SIZE; c++) begin
          product_re[c] = delayed[c % LANES][DEPTH - 1 - c / LANES][47:0];
          product_im[c] = delayed[c % LANES][DEPTH - 1 - c / LANES][95:48];
        end
      end
    end
  endgenerate

  always_comb begin
    tree_re_next = (kind_pipe[3] == K_INNER) ? 52'sd16384 : 52'sd0;
    tree_im_next = (kind_pipe[3] == K_INNER) ? 52'sd16384 : 52'sd0;
    for (int c = 0; c < SIZE; c++) begin
      tree_re_next = tree_re_next + 52'(product_re[c]);
      if (negate_pipe[3][c]) begin
        tree_im_next = tree_im_next - 52'(product_im[c]);
      end else begin
        tree_im_next = tree_im_next + 52'(product_im[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tree_re <= tree_re_next;
      tree_im <= tree_im_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Scalar multipliers

  logic signed [35:0] first_a;
  logic signed [35:0] first_b;
  logic [71:0]        first_addend;
  logic [6:0]         first_shift;
  logic signed [71:0] first_result;
  logic signed [35:0] second_a;
  logic signed [35:0] second_b;
  logic [71:0]        second_addend;
  logic [6:0]         second_shift;
  logic signed [71:0] second_result;

  scalar_multiplier u_first (
    .clk    (clk),
    .enable (advance),
    .a      (first_a),
    .b      (first_b),
    .addend (first_addend),
    .shift  (first_shift),
    .result (first_result)
  );

  scalar_multiplier u_second (
    .clk    (clk),
    .enable (advance),
    .a      (second_a),
    .b      (second_b),
    .addend (second_addend),
    .shift  (second_shift),
    .result (second_result)
  );

  // Reciprocal and reciprocal square root of n
  logic [34:0] norm;
  logic [33:0] recip_m;
  logic [35:0] recip_r;
  logic [35:0] recip_e;
  logic [2:0]  recip_shift;
  logic [21:0] root_m;
  logic [21:0] root_y;
  logic [21:0] root_square;
  logic [21:0] root_scaled;
  logic [1:0]  root_k;
  logic [35:0] recip_seed;
  logic [21:0] root_seed;
  logic [5:0]  norm_length;
  logic [33:0] norm_m;
  logic [29:0] root_input;
  logic [1:0]  norm_k;

  // Seeds: 1/m on six bits after the leading one, 1/sqrt(m) on the top six bits
  function automatic logic [35:0] reciprocal_seed(input logic [5:0] index);
    case (index)
      6'd0: return 36'd17046691904;
      6'd1: return 36'd16786437065;
      6'd2: return 36'd16534009440;
      6'd3: return 36'd16289061152;
      6'd4: return 36'd16051264639;
      6'd5: return 36'd15820311191;
      6'd6: return 36'd15595909614;
      6'd7: return 36'd15377785004;
      6'd8: return 36'd15165677624;
      6'd9: return 36'd14959341875;
      6'd10: return 36'd14758545339;
      6'd11: return 36'd14563067918;
      6'd12: return 36'd14372701017;
      6'd13: return 36'd14187246810;
      6'd14: return 36'd14006517551;
      6'd15: return 36'd13830334941;
      6'd16: return 36'd13658529538;
      6'd17: return 36'd13490940218;
      6'd18: return 36'd13327413670;
      6'd19: return 36'd13167803925;
      6'd20: return 36'd13011971926;
      6'd21: return 36'd12859785120;
      6'd22: return 36'd12711117084;
      6'd23: return 36'd12565847175;
      6'd24: return 36'd12423860201;
      6'd25: return 36'd12285046120;
      6'd26: return 36'd12149299754;
      6'd27: return 36'd12016520522;
      6'd28: return 36'd11886612192;
      6'd29: return 36'd11759482650;
      6'd30: return 36'd11635043680;
      6'd31: return 36'd11513210762;
      6'd32: return 36'd11393902879;
      6'd33: return 36'd11277042336;
      6'd34: return 36'd11162554597;
      6'd35: return 36'd11050368118;
      6'd36: return 36'd10940414207;
      6'd37: return 36'd10832626875;
      6'd38: return 36'd10726942710;
      6'd39: return 36'd10623300751;
      6'd40: return 36'd10521642371;
      6'd41: return 36'd10421911164;
      6'd42: return 36'd10324052843;
      6'd43: return 36'd10228015142;
      6'd44: return 36'd10133747721;
      6'd45: return 36'd10041202080;
      6'd46: return 36'd9950331473;
      6'd47: return 36'd9861090832;
      6'd48: return 36'd9773436691;
      6'd49: return 36'd9687327117;
      6'd50: return 36'd9602721640;
      6'd51: return 36'd9519581193;
      6'd52: return 36'd9437868050;
      6'd53: return 36'd9357545768;
      6'd54: return 36'd9278579137;
      6'd55: return 36'd9200934124;
      6'd56: return 36'd9124577824;
      6'd57: return 36'd9049478418;
      6'd58: return 36'd8975605125;
      6'd59: return 36'd8902928160;
      6'd60: return 36'd8831418697;
      6'd61: return 36'd8761048827;
      6'd62: return 36'd8691791524;
      6'd63: return 36'd8623620610;
      default: return 36'd0;
    endcase
  endfunction

  function automatic logic [21:0] rsqrt_seed(input logic [5:0] top);
    case (top)
      6'd16: return 22'd1032566;
      6'd17: return 22'd1002630;
      6'd18: return 22'd975155;
      6'd19: return 22'd949822;
      6'd20: return 22'd926366;
      6'd21: return 22'd904566;
      6'd22: return 22'd884236;
      6'd23: return 22'd865218;
      6'd24: return 22'd847377;
      6'd25: return 22'd830595;
      6'd26: return 22'd814773;
      6'd27: return 22'd799822;
      6'd28: return 22'd785665;
      6'd29: return 22'd772233;
      6'd30: return 22'd759468;
      6'd31: return 22'd747316;
      6'd32: return 22'd735729;
      6'd33: return 22'd724665;
      6'd34: return 22'd714085;
      6'd35: return 22'd703956;
      6'd36: return 22'd694246;
      6'd37: return 22'd684926;
      6'd38: return 22'd675973;
      6'd39: return 22'd667361;
      6'd40: return 22'd659071;
      6'd41: return 22'd651082;
      6'd42: return 22'd643376;
      6'd43: return 22'd635938;
      6'd44: return 22'd628752;
      6'd45: return 22'd621804;
      6'd46: return 22'd615082;
      6'd47: return 22'd608573;
      6'd48: return 22'd602266;
      6'd49: return 22'd596152;
      6'd50: return 22'd590220;
      6'd51: return 22'd584462;
      6'd52: return 22'd578868;
      6'd53: return 22'd573433;
      6'd54: return 22'd568148;
      6'd55: return 22'd563006;
      6'd56: return 22'd558001;
      6'd57: return 22'd553128;
      6'd58: return 22'd548380;
      6'd59: return 22'd543752;
      6'd60: return 22'd539240;
      6'd61: return 22'd534838;
      6'd62: return 22'd530542;
      6'd63: return 22'd526348;
      default: return 22'd0;
    endcase
  endfunction

  always_comb begin
    norm_length = length52(52'(tree_re[34:0]));
    norm_m = 34'(tree_re[34:0] << (34 - norm_length));
    recip_seed = reciprocal_seed(norm_m[32:27]);
    norm_k = (tree_re[34:0] < 35'd1073741824) ? 2'd0 : ((tree_re[34:0] < 35'd4294967296) ? 2'd1 : 2'd2);
    root_input = 30'(tree_re[34:0] >> (2 * norm_k));
    root_seed = rsqrt_seed(root_input[29:24]);
  end

  // ---------------------------------------------------------------------------
  // Update, normalization and breakdown

  logic signed [31:0] w_re [SIZE];
  logic signed [31:0] w_im [SIZE];
  logic [31:0]        w_magnitude;
  logic [5:0]         w_length;
  logic signed [6:0]  w_shift;
  logic signed [15:0] next_re [SIZE];
  logic signed [15:0] next_im [SIZE];
  logic [2:0]         gain;
  logic [5:0]         y_length;
  logic [51:0]        y_magnitude;
  logic [2:0]         y_gain_next;
  logic               broken;
  logic signed [6:0]  scale_open;

  always_comb begin
    w_magnitude = '0;
    for (int c = 0; c < SIZE; c++) begin
      w_re[c] = acc_re[c][46:15];
      w_im[c] = acc_im[c][46:15];
      w_magnitude = w_magnitude | (w_re[c][31] ? ~w_re[c] : w_re[c]) | (w_im[c][31] ? ~w_im[c] : w_im[c]);
    end
  end

  function automatic logic signed [15:0] normalize_part(input logic signed [31:0] value, input logic signed [6:0] shift);
    logic signed [47:0] rounded;
    if (shift <= 0) begin
      return 16'(value <<< (-shift));
    end
    rounded = (48'(value) + (48'sd1 <<< (shift - 1))) >>> shift;
    return saturate16(rounded);
  endfunction

  always_comb begin
    for (int c = 0; c < SIZE; c++) begin
      next_re[c] = normalize_part(w_re[c], w_shift);
      next_im[c] = normalize_part(w_im[c], w_shift);
    end
  end

  // Gain of y in steps of four bits
  always_comb begin
    y_length = length52(y_magnitude);
    if (y_length >= 6'd48) begin
      y_gain_next = 3'd0;
    end else if (y_length >= 6'd28) begin
      y_gain_next = 3'((6'd48 - y_length) >> 2);
    end else begin
      y_gain_next = 3'd5;
    end
  end

  function automatic logic signed [31:0] scale_y(input logic signed [51:0] value, input logic [2:0] gain_step);
    logic [4:0] shift;
    shift = 5'd21 - 5'(gain_step) * 5'd4;
    return 32'((value + (52'sd1 <<< (shift - 1))) >>> shift);
  endfunction

  // ---------------------------------------------------------------------------
  // Solve of the tridiagonal matrix

  logic         solve_start;
  logic         solve_done;
  logic [1:0]   solve_usable;
  logic [255:0] solve_weights;
  logic [255:0] alpha_flat;
  logic [23:0]  alpha_gain_flat;
  logic [167:0] square_mantissa_flat;
  logic [83:0]  square_exponent_flat;

  always_comb begin
    for (int k = 0; k < SIZE; k++) begin
      alpha_flat[k*32 +: 32] = alpha_value[k];
      alpha_gain_flat[k*3 +: 3] = alpha_gain[k];
    end
    for (int k = 0; k < SIZE - 1; k++) begin
      square_mantissa_flat[k*24 +: 24] = square_mantissa[k];
      square_exponent_flat[k*12 +: 12] = square_exponent[k];
    end
  end

  tridiagonal_solve u_tridiagonal (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (solve_start),
    .two_layers      (two_layers),
    .alpha_value     (alpha_flat),
    .alpha_gain      (alpha_gain_flat),
    .square_mantissa (square_mantissa_flat),
    .square_exponent (square_exponent_flat),
    .done            (solve_done),
    .usable          (solve_usable),
    .weights         (solve_weights)
  );

  // ---------------------------------------------------------------------------
  // Basis register file

  logic        file_read;
  logic [5:0]  file_read_address;
  logic        file_write;
  logic [5:0]  file_write_address;
  logic [63:0] file_write_data;

  regfile_64x64 u_basis (
    .clk   (clk),
    .re    (file_read && advance),
    .raddr (file_read_address),
    .rdata (basis_word),
    .we    (file_write && advance),
    .waddr (file_write_address),
    .wdata (file_write_data)
  );

  // Written-vector pipeline beside the multipliers
  logic       write_valid;
  logic [5:0] write_address;

  // ---------------------------------------------------------------------------
  // Ritz vectors and output

  logic [6:0]         ritz_count;
  logic [5:0]         output_length;
  logic signed [6:0]  output_shift;
  logic [49:0]        u_magnitude;
  logic signed [15:0] out_re [SIZE];
  logic signed [15:0] out_im [SIZE];
  logic [1:0]         emit_beat;
  logic               layer_zero;

  always_comb begin
    weight_value = solve_weights[(32'(layer) * SIZE + 32'(issue_index)) * 16 +: 16];
    u_magnitude = '0;
    for (int c = 0; c < SIZE; c++) begin
      u_magnitude = u_magnitude | (acc_re[c][49] ? ~acc_re[c] : acc_re[c]) | (acc_im[c][49] ? ~acc_im[c] : acc_im[c]);
    end
    output_length = length52(52'(u_magnitude));
  end

  function automatic logic signed [15:0] output_part(input logic signed [49:0] value, input logic signed [6:0] shift);
    logic [49:0] magnitude;
    logic [49:0] rounded;
    logic signed [49:0] result;
    magnitude = value[49] ? -value : value;
    rounded = (magnitude + (50'd1 << (shift - 1))) >> shift;
    result = value[49] ? -$signed(rounded) : $signed(rounded);
    return saturate16(48'(result));
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencer

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      busy <= 1'b0;
      t <= '0;
      step <= '0;
      restart_slot <= 1'b0;
      restart_index <= '0;
      beta_open <= 1'b0;
      issue_kind <= K_NONE;
      issue_index <= '0;
      issue_lane <= '0;
      solve_start <= 1'b0;
      file_read <= 1'b0;
      file_write <= 1'b0;
      write_valid <= 1'b0;
      coef_valid <= 1'b0;
      layer <= 1'b0;
      two_layers <= 1'b0;
      empty <= 1'b0;
      for (int q = 0; q < 5; q++) begin
        kind_pipe[q] <= K_NONE;
      end
    end else if (advance) begin
      solve_start <= 1'b0;
      issue_kind <= K_NONE;
      file_read <= 1'b0;

      // Product tags follow the lanes' latency
      kind_pipe[0] <= issue_kind;
      index_pipe[0] <= issue_index;
      lane_pipe[0] <= issue_lane;
      negate_pipe[0] <= row_conjugate;
      for (int q = 1; q < 5; q++) begin
        kind_pipe[q] <= kind_pipe[q - 1];
        index_pipe[q] <= index_pipe[q - 1];
        lane_pipe[q] <= lane_pipe[q - 1];
        negate_pipe[q] <= negate_pipe[q - 1];
      end

      // Written vectors to the register file
      file_write <= write_valid;
      file_write_address <= write_address;
      file_write_data <= {saturate32(second_result), saturate32(first_result)};
      write_valid <= 1'b0;

      case (state)
        S_IDLE: begin
          if (start) begin
            busy <= 1'b1;
            two_layers <= rank;
            subband_held <= subband;
            layer <= 1'b0;
            a_shift <= 7'(length52(52'(a_magnitude))) - 7'sd31;
            empty <= a_magnitude == '0;
            scale_count <= '0;
            diagonal_seen <= 1'b0;
            best_column <= '0;
            state <= (a_magnitude == '0) ? S_EMIT : S_SCALE_A;
            emit_beat <= '0;
            layer_zero <= 1'b1;
            for (int c = 0; c < SIZE; c++) begin
              out_re[c] <= '0;
              out_im[c] <= '0;
            end
            output_shift <= 7'sd31;
          end
        end

        // One turn of the ring rounds every entry; note the largest diagonal on the way
        S_SCALE_A: begin
          scale_count <= scale_count + 6'd1;
          if (scale_row == scale_col && (!diagonal_seen || $signed(scaled_re[31:0]) > best_diagonal)) begin
            best_diagonal <= scaled_re[31:0];
            best_column <= scale_row;
            diagonal_seen <= 1'b1;
          end
          if (scale_count == 6'(ENTRIES - 1)) begin
            state <= S_START;
            t <= '0;
          end
        end

        // Start vector: the column of the largest diagonal entry
        S_START: begin
          t <= t + 6'd1;
          if (t == 6'd0) begin
            for (int c = 0; c < SIZE; c++) begin
              for (int k = 0; k < SIZE; k++) begin
                if (best_column == 3'(k)) begin
                  if (c <= k) begin
                    acc_re[c] <= 50'($signed(a_re[entry_index(c, k)][31:0])) <<< 15;
                    acc_im[c] <= 50'($signed(a_im[entry_index(c, k)][31:0])) <<< 15;
                  end else begin
                    acc_re[c] <= 50'($signed(a_re[entry_index(k, c)][31:0])) <<< 15;
                    acc_im[c] <= -(50'($signed(a_im[entry_index(k, c)][31:0])) <<< 15);
                  end
                end
              end
            end
          end
          if (t == 6'd1) begin
            w_length <= length52(52'(w_magnitude));
            w_shift <= 7'(length52(52'(w_magnitude))) - 7'sd15;
          end
          if (t == 6'd2) begin
            for (int c = 0; c < SIZE; c++) begin
              x_re[c] <= (w_length == 6'd0) ? 16'sd16384 : next_re[c];
              x_im[c] <= (w_length == 6'd0) ? 16'sd0 : next_im[c];
            end
            state <= S_STEP;
            t <= '0;
            step <= '0;
            restart_slot <= 1'b0;
            restart_next <= '0;
            beta_open <= 1'b0;
          end
        end

        S_STEP: begin
          t <= (t == 6'(STEP_CYCLES - 1)) ? 6'd0 : t + 6'd1;

          // Keep the working vector as an old vector for the later steps
          if (t == 6'd0 && !restart_slot) begin
            for (int s = 0; s < 6; s++) begin
              if (step == 3'(s)) begin
                basis_re[s] <= x_re;
                basis_im[s] <= x_im;
              end
            end
          end

          // Issue: norm, rows, inner products, update
          if (!restart_slot && t == 6'(T_NORM_ISSUE - 1)) begin
            issue_kind <= K_NORM;
          end
          if (!restart_slot && t >= 6'(T_ROW_ISSUE - 1) && t < 6'(T_ROW_ISSUE + SIZE - 1)) begin
            issue_kind <= K_ROW;
            issue_index <= 3'(t - 6'(T_ROW_ISSUE - 1));
          end
          if (!restart_slot && t >= 6'(T_INNER_ISSUE - 1) && t < 6'(T_INNER_ISSUE + 6)) begin
            issue_kind <= K_INNER;
            issue_index <= 3'(t - 6'(T_INNER_ISSUE - 1));
          end
          if (step != 3'(SIZE - 1) && t >= 6'(T_UPDATE_ISSUE - 1) && t < 6'(T_UPDATE_ISSUE + 6)) begin
            issue_kind <= K_UPDATE;
            issue_index <= 3'(t - 6'(T_UPDATE_ISSUE - 1));
          end

          // Norm of the working vector and the start of both chains
          if (kind_pipe[4] == K_NORM) begin
            norm <= tree_re[34:0];
          end
          if (!restart_slot && t == 6'(T_CHAIN)) begin
            recip_m <= norm_m;
            recip_r <= recip_seed;
            recip_shift <= 3'(6'd34 - norm_length);
            root_m <= 22'(root_input >> 8);
            root_y <= root_seed;
            root_k <= norm_k;
          end

          // Rows of y and their magnitude
          if (kind_pipe[4] == K_ROW) begin
            for (int r = 0; r < SIZE; r++) begin
              if (index_pipe[4] == 3'(r)) begin
                y_re[r] <= tree_re;
                y_im[r] <= tree_im;
              end
            end
            y_magnitude <= y_magnitude | magnitude52(tree_re) | magnitude52(tree_im);
          end
          if (t == 6'd0) begin
            y_magnitude <= '0;
          end

          // Scale y by the step's gain; start the update sums
          if (t == 6'(T_SCALE_Y)) begin
            gain <= restart_slot ? 3'd0 : y_gain_next;
            for (int c = 0; c < SIZE; c++) begin
              if (restart_slot) begin
                acc_re[c] <= (restart_index == 3'(c)) ? (50'sd1 <<< 41) + 50'sd16384 : 50'sd16384;
                acc_im[c] <= 50'sd16384;
              end else begin
                y_re[c] <= 52'(scale_y(y_re[c], y_gain_next));
                y_im[c] <= 52'(scale_y(y_im[c], y_gain_next));
                acc_re[c] <= (50'(scale_y(y_re[c], y_gain_next)) <<< 15) + 50'sd16384;
                acc_im[c] <= (50'(scale_y(y_im[c], y_gain_next)) <<< 15) + 50'sd16384;
              end
            end
          end

          // Chain results
          if (!restart_slot && t > 6'(T_CHAIN) && t <= 6'(T_CHAIN + 12) && t[0] == 1'b0) begin
            if (t[1] == 1'b0) begin
              recip_e <= first_result[35:0];
            end else begin
              recip_r <= first_result[35:0];
            end
            case (t)
              6'd8, 6'd14: root_square <= second_result[21:0];
              6'd10, 6'd16: root_scaled <= second_result[21:0];
              default: root_y <= second_result[21:0];
            endcase
          end
          if (!restart_slot && t == 6'(T_SQUARE)) begin
            inverse[step] <= recip_r;
            inverse_shift[step] <= recip_shift;
          end

          // beta^2 of the previous step
          if (!restart_slot && beta_open && t == 6'(T_SQUARE + 1)) begin
            square_mantissa[step - 3'd1] <= square_normalized(first_result[69:0]);
            square_exponent[step - 3'd1] <= 12'sd2 * 12'(scale_open) + $signed({9'd0, inverse_shift[step - 3'd1]})
                                            - 12'sd91 + $signed({5'd0, square_length(first_result[69:0])});
            beta_open <= 1'b0;
          end

          // Coefficients to the update operand; the working vector's is alpha
          if (t >= 6'(T_COEF + 1) && t <= 6'(T_COEF + 7)) begin
            coef_re <= first_result[31:0];
            coef_im <= second_result[31:0];
          end
          if (!restart_slot && t == 6'(T_COEF + 7)) begin
            alpha_value[step] <= first_result[31:0];
            alpha_gain[step] <= gain;
          end

          // Update sums
          if (kind_pipe[3] == K_UPDATE) begin
            for (int c = 0; c < SIZE; c++) begin
              acc_re[c] <= acc_re[c] - 50'(product_re[c]);
              acc_im[c] <= acc_im[c] - 50'(product_im[c]);
            end
          end

          // Written vector: x r, one entry a cycle
          if (!restart_slot && t >= 6'(T_WRITE) && t < 6'(T_WRITE + SIZE)) begin
            write_valid <= 1'b1;
            write_address <= {step, 3'(t - 6'(T_WRITE))};
          end

          // Breakdown test and normalization
          if (t == 6'(T_LENGTH)) begin
            w_length <= length52(52'(w_magnitude));
            w_shift <= 7'(length52(52'(w_magnitude))) - 7'sd15;
            broken <= (length52(52'(w_magnitude)) < 6'(BREAKDOWN_BITS))
                      || (!restart_slot && length52(52'(w_magnitude)) < 6'(ABSOLUTE_BITS) + 6'(gain) * 6'd4);
          end
          if (t == 6'(T_LAST)) begin
            if (step == 3'(SIZE - 1)) begin
              state <= S_SOLVE;
              solve_start <= 1'b1;
            end else if (broken) begin
              restart_slot <= 1'b1;
              restart_index <= restart_next;
              restart_next <= restart_next + 3'd1;
            end else begin
              for (int c = 0; c < SIZE; c++) begin
                x_re[c] <= next_re[c];
                x_im[c] <= next_im[c];
              end
              step <= step + 3'd1;
              restart_slot <= 1'b0;
              beta_open <= !restart_slot;
              scale_open <= 7'sd21 - $signed({2'd0, gain, 2'd0}) + w_shift;
            end
            if (broken && !restart_slot) begin
              square_mantissa[step] <= '0;
              square_exponent[step] <= '0;
            end
          end
        end

        S_SOLVE: begin
          if (solve_done) begin
            state <= S_RITZ;
            layer <= 1'b0;
            ritz_count <= '0;
            for (int c = 0; c < SIZE; c++) begin
              acc_re[c] <= '0;
              acc_im[c] <= '0;
            end
          end
        end

        // u = V s: one word of the register file a cycle
        S_RITZ: begin
          ritz_count <= ritz_count + 7'd1;
          if (ritz_count < 7'd64) begin
            file_read <= 1'b1;
            file_read_address <= ritz_count[5:0];
          end
          if (ritz_count >= 7'd1 && ritz_count <= 7'd64) begin
            issue_kind <= K_RITZ;
            issue_index <= 3'((ritz_count - 7'd1) >> 3);
            issue_lane <= 3'(ritz_count - 7'd1);
          end
          if (kind_pipe[3] == K_RITZ) begin
            for (int c = 0; c < SIZE; c++) begin
              if (lane_pipe[3] == 3'(c)) begin
                acc_re[c] <= acc_re[c] + 50'(product_re[c]);
                acc_im[c] <= acc_im[c] + 50'(product_im[c]);
              end
            end
          end
          if (ritz_count == 7'd70) begin
            output_shift <= 7'(output_length) - 7'sd15;
          end
          if (ritz_count == 7'd71) begin
            for (int c = 0; c < SIZE; c++) begin
              out_re[c] <= output_part(acc_re[c], output_shift);
              out_im[c] <= output_part(acc_im[c], output_shift);
            end
            layer_zero <= 1'b0;
            state <= S_EMIT;
            emit_beat <= '0;
          end
          if (ritz_count == 7'd0 && !solve_usable[layer]) begin
            layer_zero <= 1'b1;
            for (int c = 0; c < SIZE; c++) begin
              out_re[c] <= '0;
              out_im[c] <= '0;
            end
            output_shift <= 7'sd31;
            state <= S_EMIT;
            emit_beat <= '0;
          end
        end

        // Two beats a layer
        S_EMIT: begin
          if (!coef_valid) begin
            coef_valid <= 1'b1;
          end else if (coef_ready) begin
            if (emit_beat == 2'd0) begin
              emit_beat <= 2'd1;
            end else begin
              coef_valid <= 1'b0;
              if (layer == 1'b0 && two_layers) begin
                layer <= 1'b1;
                if (empty) begin
                  emit_beat <= '0;
                end else begin
                  state <= S_RITZ;
                  ritz_count <= '0;
                  for (int c = 0; c < SIZE; c++) begin
                    acc_re[c] <= '0;
                    acc_im[c] <= '0;
                  end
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
  end

  // ---------------------------------------------------------------------------
  // Multiplier operands by schedule slot

  logic signed [31:0] inner_re;
  logic signed [31:0] inner_im;
  logic [2:0]         slot;
  logic [35:0]        slot_inverse;
  logic [2:0]         slot_shift;
  logic               slot_written;
  logic signed [15:0] slot_x_re;
  logic signed [15:0] slot_x_im;

  always_comb begin
    inner_re = 32'(tree_re >>> 15);
    inner_im = 32'(tree_im >>> 15);
    slot = 3'(t - 6'(T_COEF));
    slot_inverse = inverse[step];
    slot_shift = inverse_shift[step];
    slot_written = 1'b1;
    slot_x_re = x_re[restart_index];
    slot_x_im = x_im[restart_index];
    for (int s = 0; s < 6; s++) begin
      if (slot == 3'(s)) begin
        slot_written = 3'(s) < step;
        slot_inverse = slot_written ? inverse[s] : 36'd0;
        slot_shift = slot_written ? inverse_shift[s] : 3'd0;
        slot_x_re = basis_re[s][restart_index];
        slot_x_im = basis_im[s][restart_index];
      end
    end

    first_a = '0;
    first_b = '0;
    first_addend = '0;
    first_shift = '0;
    second_a = '0;
    second_b = '0;
    second_addend = '0;
    second_shift = '0;

    if (state == S_STEP && !restart_slot && t > 6'(T_CHAIN) && t < 6'(T_CHAIN + 12) && t[0] == 1'b1) begin
      // Newton steps: e = m R, R = R (2 - e); y^2, m y^2, y (3 - m y^2) / 2
      if (t[1] == 1'b1) begin
        first_a = 36'(recip_m);
        first_b = recip_r;
        first_shift = 7'd33;
      end else begin
        first_a = recip_r;
        first_b = 36'((36'd1 << 35) - recip_e);
        first_shift = 7'd34;
      end
      case (t)
        6'd7, 6'd13: begin
          second_a = 36'(root_y);
          second_b = 36'(root_y);
          second_shift = 7'd20;
        end
        6'd9, 6'd15: begin
          second_a = 36'(root_m);
          second_b = 36'(root_square);
          second_shift = 7'd20;
        end
        default: begin
          second_a = 36'(root_y);
          second_b = 36'((36'd3 << 20) - 36'(root_scaled));
          second_shift = 7'd21;
        end
      endcase
    end

    if (state == S_STEP && !restart_slot && t == 6'(T_SQUARE)) begin
      first_a = 36'(norm);
      first_b = inverse[step - 3'd1];
    end

    if (state == S_STEP && t >= 6'(T_COEF) && t < 6'(T_COEF + 7)) begin
      first_b = slot_inverse;
      second_b = slot_inverse;
      first_addend = 72'd1 << (6'd36 - 6'(slot_shift));
      second_addend = 72'd1 << (6'd36 - 6'(slot_shift));
      first_shift = 7'd37 - 7'(slot_shift);
      second_shift = 7'd37 - 7'(slot_shift);
      if (slot_written) begin
        if (restart_slot) begin
          first_a = 36'(slot_x_re) <<< 11;
          second_a = -(36'(slot_x_im) <<< 11);
        end else begin
          first_a = 36'(inner_re);
          second_a = 36'(inner_im);
        end
      end
    end

    if (state == S_STEP && !restart_slot && t >= 6'(T_WRITE) && t < 6'(T_WRITE + SIZE)) begin
      for (int c = 0; c < SIZE; c++) begin
        if (t == 6'(T_WRITE + c)) begin
          first_a = 36'(x_re[c]);
          second_a = 36'(x_im[c]);
        end
      end
      first_b = 36'(root_y);
      second_b = 36'(root_y);
      first_addend = 72'd1 << (2 + root_k);
      second_addend = 72'd1 << (2 + root_k);
      first_shift = 7'd3 + 7'(root_k);
      second_shift = 7'd3 + 7'(root_k);
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers of beta^2

  function automatic logic [6:0] square_length(input logic [69:0] value);
    logic [6:0] length;
    length = 7'd0;
    for (int bit_index = 0; bit_index < 70; bit_index++) begin
      if (value[bit_index]) begin
        length = 7'(bit_index + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [23:0] square_normalized(input logic [69:0] value);
    logic [6:0] length;
    length = square_length(value);
    return 24'(value >> (length - 7'd24));
  endfunction

  assign step_begin = state == S_STEP && t == 6'd0 && issue_round == '0;

  // ---------------------------------------------------------------------------
  // Output

  always_comb begin
    coef_data = '0;
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < SIZE; c++) begin
        if (c == 4 * 32'(emit_beat[0]) + j) begin
          coef_data[32*j +: 32] = {out_im[c], out_re[c]};
        end
      end
    end
    coef_exponent = layer_zero ? 8'd0 : 8'(output_shift - 7'sd31);
    coef_subband = subband_held;
    coef_layer = layer;
    coef_last = emit_beat[0];
    coef_zero = layer_zero;
  end

endmodule
