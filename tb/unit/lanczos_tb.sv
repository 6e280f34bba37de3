// Lanczos unit bench

`timescale 1ns / 1ps

module lanczos_tb #(
  parameter int LANES = 8
);

  localparam int MAX_CASES = 32;
  localparam int MAX_BEATS = 128;
  localparam int STEP_LIMIT = 40 * ((8 + LANES - 1) / LANES);
  localparam int CASE_TIMEOUT = 200000;

  // Rule of the eigensolver output, as in the vector generator
  localparam real SINE_LIMIT = 1.0e-3;
  localparam real NORM_LIMIT = 1.0 / 1024.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4069 clk = ~clk;

  logic                a_valid;
  logic [2:0]          a_row;
  logic [2:0]          a_col;
  logic [95:0]         a_data;
  logic                start;
  logic                rank;
  logic [1:0]          subband;
  logic                busy;
  logic                mul_valid;
  logic [LANES*64-1:0] mul_a;
  logic [LANES*32-1:0] mul_b;
  logic [LANES-1:0]    mul_conj;
  logic [LANES*96-1:0] mul_product;
  logic                coef_valid;
  logic [127:0]        coef_data;
  logic [7:0]          coef_exponent;
  logic [1:0]          coef_subband;
  logic                coef_layer;
  logic                coef_last;
  logic                coef_zero;
  logic                coef_ready;

  lanczos #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .a_valid       (a_valid),
    .a_row         (a_row),
    .a_col         (a_col),
    .a_data        (a_data),
    .start         (start),
    .rank          (rank),
    .subband       (subband),
    .busy          (busy),
    .mul_valid     (mul_valid),
    .mul_a         (mul_a),
    .mul_b         (mul_b),
    .mul_conj      (mul_conj),
    .mul_product   (mul_product),
    .coef_valid    (coef_valid),
    .coef_data     (coef_data),
    .coef_exponent (coef_exponent),
    .coef_subband  (coef_subband),
    .coef_layer    (coef_layer),
    .coef_last     (coef_last),
    .coef_zero     (coef_zero),
    .coef_ready    (coef_ready)
  );

  // Stand-in for the lanes' multiply service: exact complex product, four cycles
  logic [95:0] stage [LANES][4];

  function automatic logic [95:0] lane_product(input logic [63:0] a, input logic [31:0] b, input logic conj);
    logic signed [31:0] ar;
    logic signed [31:0] ai;
    logic signed [15:0] br;
    logic signed [15:0] bi;
    logic signed [47:0] real_part;
    logic signed [47:0] imag_part;
    ar = a[31:0];
    ai = a[63:32];
    br = b[15:0];
    bi = conj ? -b[31:16] : b[31:16];
    real_part = 48'(ar) * 48'(br) - 48'(ai) * 48'(bi);
    imag_part = 48'(ar) * 48'(bi) + 48'(ai) * 48'(br);
    return {imag_part, real_part};
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      stage[p][0] <= mul_valid ? lane_product(mul_a[p*64 +: 64], mul_b[p*32 +: 32], mul_conj[p])
                               : {48'h5a5a5a5a5a5a, 48'ha5a5a5a5a5a5};
      for (int q = 1; q < 4; q++) begin
        stage[p][q] <= stage[p][q - 1];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      mul_product[p*96 +: 96] = stage[p][3];
    end
  end

  // Vectors from the model
  logic [95:0]  a_words [MAX_CASES * 64];
  logic [7:0]   case_words [MAX_CASES];
  logic [143:0] beat_words [MAX_BEATS];
  logic [3:0]   check_words [MAX_CASES];
  logic [63:0]  reference_words [MAX_CASES * 16];

  int cases;
  int passed;
  int failed;
  int beat_index;
  int seed;
  int step_longest = 0;
  int step_shortest = 1000;
  int last_step_begin = -1;
  int cycle = 0;
  int protocol_errors = 0;
  string directory;

  // Step length, from the sequencer's slot boundary
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.step_begin) begin
      if (last_step_begin >= 0 && cycle - last_step_begin > step_longest) begin
        step_longest <= cycle - last_step_begin;
      end
      if (last_step_begin >= 0 && cycle - last_step_begin < step_shortest) begin
        step_shortest <= cycle - last_step_begin;
      end
      last_step_begin <= cycle;
    end
    if (!busy) begin
      last_step_begin <= -1;
    end
  end

  // Output may change only after a transfer
  logic         held_valid;
  logic [143:0] held_beat;

  always_ff @(posedge clk) begin
    held_valid <= coef_valid && !coef_ready;
    held_beat <= {3'b000, coef_zero, coef_last, coef_layer, coef_subband, coef_exponent, coef_data};
    if (held_valid && (!coef_valid || held_beat != {3'b000, coef_zero, coef_last, coef_layer, coef_subband,
                                                      coef_exponent, coef_data})) begin
      $display("FAIL coef_ changed before it was taken");
      protocol_errors <= protocol_errors + 1;
    end
  end

  // Check a layer for unit norm, an exponent of -1 to 1 and the direction of the eigenvectors
  // in its mask
  function automatic bit rule_ok(input int number, input logic [143:0] first, input logic [143:0] second);
    int layer;
    int exponent;
    logic [1:0] mask;
    logic [127:0] data;
    logic [63:0] word;
    real u_i [8];
    real u_q [8];
    real norm;
    real share;
    real dot_i;
    real dot_q;
    real length;
    real sine;
    real reference_norm;
    layer = second[138];
    exponent = $signed(second[135:128]);
    mask = 2'(check_words[number] >> (2 * layer));
    if (second[140]) begin
      return 1'b1;
    end

    // Coefficients at their exponent
    norm = 0.0;
    for (int k = 0; k < 8; k++) begin
      data = k < 4 ? first[127:0] : second[127:0];
      u_i[k] = $itor($signed(data[32 * (k % 4) +: 16]));
      u_q[k] = $itor($signed(data[32 * (k % 4) + 16 +: 16]));
      norm += u_i[k] * u_i[k] + u_q[k] * u_q[k];
    end
    length = norm;
    norm = $sqrt(norm) * (2.0 ** (exponent - 15));

    // Share of the layer inside the reference eigenspace
    share = 0.0;
    for (int j = 0; j < 2; j++) begin
      if (mask[j]) begin
        dot_i = 0.0;
        dot_q = 0.0;
        reference_norm = 0.0;
        for (int k = 0; k < 8; k++) begin
          word = reference_words[number * 16 + j * 8 + k];
          dot_i += $itor($signed(word[31:0])) * u_i[k] + $itor($signed(word[63:32])) * u_q[k];
          dot_q += $itor($signed(word[31:0])) * u_q[k] - $itor($signed(word[63:32])) * u_i[k];
          reference_norm += $itor($signed(word[31:0])) ** 2 + $itor($signed(word[63:32])) ** 2;
        end
        share += (dot_i * dot_i + dot_q * dot_q) / (reference_norm * length);
      end
    end
    sine = mask == 2'b00 ? 0.0 : $sqrt(share < 1.0 ? 1.0 - share : 0.0);
    $display("case %0d layer %0d: norm %f, exponent %0d, sine %e to eigenvector mask %b", number, layer, norm, exponent,
             sine, mask);

    if (exponent < -1 || exponent > 1 || norm < 1.0 - NORM_LIMIT || norm > 1.0 + NORM_LIMIT || sine > SINE_LIMIT) begin
      $display("FAIL case %0d layer %0d breaks the rule: norm %f (limit %f), exponent %0d (-1 to 1), sine %e (limit %e)",
               number, layer, norm, NORM_LIMIT, exponent, sine, SINE_LIMIT);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_case(input int number);
    int beats;
    int expected_beats;
    int order [64];
    int swap;
    int other;
    int waited;
    int start_cycle;
    logic [143:0] got;
    logic [143:0] first;
    logic case_ok;

    case_ok = 1'b1;
    expected_beats = case_words[number][3:0];

    // Load the 64 entries in a shuffled order with gaps
    for (int e = 0; e < 64; e++) begin
      order[e] = e;
    end
    for (int e = 63; e > 0; e--) begin
      other = $urandom_range(e, 0);
      swap = order[e];
      order[e] = order[other];
      order[other] = swap;
    end
    for (int e = 0; e < 64; e++) begin
      @(negedge clk);
      a_valid = 1'b1;
      a_row = 3'(order[e] / 8);
      a_col = 3'(order[e] % 8);
      a_data = a_words[number * 64 + order[e]];
      @(negedge clk);
      a_valid = 1'b0;
      if ($urandom_range(3, 0) == 0) begin
        @(negedge clk);
      end
    end

    @(negedge clk);
    start = 1'b1;
    rank = case_words[number][7];
    subband = case_words[number][5:4];
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;

    // Collect the beats with a random ready
    beats = 0;
    waited = 0;
    while (beats < expected_beats && waited < CASE_TIMEOUT) begin
      coef_ready = $urandom_range(2, 0) != 0;
      @(posedge clk);
      if (coef_valid && coef_ready) begin
        got = {3'b000, coef_zero, coef_last, coef_layer, coef_subband, coef_exponent, coef_data};
        if (got !== beat_words[beat_index + beats]) begin
          $display("FAIL case %0d beat %0d: got %h expected %h", number, beats, got, beat_words[beat_index + beats]);
          case_ok = 1'b0;
        end
        if (!got[139]) begin
          first = got;
        end else if (!rule_ok(number, first, got)) begin
          case_ok = 1'b0;
        end
        beats++;
      end
      @(negedge clk);
      waited++;
    end
    coef_ready = 1'b0;
    if (beats < expected_beats) begin
      $display("FAIL case %0d: %0d of %0d beats before the time limit", number, beats, expected_beats);
      case_ok = 1'b0;
    end
    repeat (2) @(negedge clk);
    if (busy || coef_valid) begin
      $display("FAIL case %0d: still busy after the last beat", number);
      case_ok = 1'b0;
    end
    $display("case %0d: %0d beats, %0d cycles, %s", number, beats, cycle - start_cycle, case_ok ? "pass" : "FAIL");
    beat_index += expected_beats;
    if (case_ok) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/unit_eigensolver";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < MAX_CASES; i++) begin
      case_words[i] = 8'hff;
    end
    $readmemh({directory, "/a.hex"}, a_words);
    $readmemh({directory, "/cases.hex"}, case_words);
    $readmemh({directory, "/beats.hex"}, beat_words);
    $readmemh({directory, "/checks.hex"}, check_words);
    $readmemh({directory, "/reference.hex"}, reference_words);

    a_valid = 1'b0;
    a_row = '0;
    a_col = '0;
    a_data = '0;
    start = 1'b0;
    rank = 1'b0;
    subband = '0;
    coef_ready = 1'b0;
    passed = 0;
    failed = 0;
    beat_index = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    cases = 0;
    while (cases < MAX_CASES && case_words[cases] != 8'hff) begin
      run_case(cases);
      cases++;
    end

    if (protocol_errors != 0) begin
      failed++;
    end
    $display("FIGURE lanczos_step_cycles %0d", step_longest);
    if (step_longest > STEP_LIMIT || step_longest != step_shortest || step_longest == 0) begin
      $display("FAIL step length %0d to %0d cycles, limit %0d", step_shortest, step_longest, STEP_LIMIT);
      failed++;
    end else begin
      passed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("lanczos_tb: %0d failed", failed);
    end
    $finish;
  end

endmodule
