// RB sample buffer

module sample_buffer #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               chan_valid,
  input  logic [127:0]       chan_data,
  input  logic [1:0]         chan_subband,
  input  logic               chan_last,
  input  logic               chan_error,
  output logic               chan_take,

  output logic               idle,
  output logic               full,
  input  logic               go,

  output logic [LANES-1:0]   cov_valid,
  output logic [LANES*32-1:0]  cov_a,
  output logic [LANES*32-1:0]  cov_b,
  output logic [LANES-1:0]   cov_first,
  output logic [LANES-1:0]   cov_last,
  output logic [LANES-1:0]   cov_entry,
  output logic [LANES*11-1:0]  cov_tag
);

  localparam int WORDS = 512;
  localparam int ROUNDS = (WORDS + LANES - 1) / LANES;
  // Cycles from the last operand issue to the last write-back in the banks, which the
  // last lane makes LANES - 1 cycles after lane 0
  localparam int DRAIN = 11 + LANES;
  localparam int DRAIN_BITS = $clog2(DRAIN + 1);

  function automatic int gcd(input int first, input int second);
    int left;
    int right;
    int rest;
    left = first;
    right = second;
    for (int step = 0; step < 32; step++) begin
      if (right != 0) begin
        rest = left % right;
        left = right;
        right = rest;
      end
    end
    gcd = left;
  endfunction

  // The first factor that inverts value, or 1
  function automatic int inverse(input int value, input int modulus);
    int found;
    found = 0;
    for (int factor = modulus - 1; factor >= 1; factor--) begin
      if ((value * factor) % modulus == 1) begin
        found = factor;
      end
    end
    inverse = (found == 0) ? 1 : found;
  endfunction

  // Ring geometry. Lane 0 meets the pairs w0 mod 16 = j LANES mod 16 in turn, so the pairs
  // fall into RINGS classes that each take PERIOD rounds, and each class is a ring of
  // 8 samples a round. Position 8i + 4e + a of ring k holds antenna a of column
  // 2((i LANES + k) mod 16) + e while lane 0 takes its first operand.
  localparam int RINGS = gcd(LANES, 16);
  localparam int LENGTH = 128 / RINGS;
  localparam int PERIOD = 16 / RINGS;
  // The ring turns three times between go and the first operand, so a beat is
  // written three positions above its place at that time.
  localparam int PREROLL = 3;

  function automatic int ring_column(input int ring, input int position);
    ring_column = 2 * (((position / 8) * LANES + ring) % 16) + (position / 4) % 2;
  endfunction

  // Lane n = k + RINGS u reads ring k where its pair comes u rounds of its ring after
  // lane k, less its n cycles of delay
  function automatic int lane_tap(input int lane);
    int shift;
    shift = ((lane / RINGS) * inverse(LANES / RINGS, PERIOD)) % PERIOD;
    lane_tap = (8 * shift + LENGTH - lane) % LENGTH;
  endfunction

  // Tail turns of a position, after the ring stops with lane 0's last operand. A lane
  // that still has n operands to take keeps the n positions above its tap turning,
  // each only as long as it still feeds the tap.
  function automatic int tail_stop(input int ring, input int position);
    int stop;
    stop = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane % RINGS == ring && (ROUNDS - 1) * LANES + lane < WORDS) begin
        for (int offset = 0; offset < lane; offset++) begin
          if ((lane_tap(lane) + offset) % LENGTH == position && lane - offset > stop) begin
            stop = lane - offset;
          end
        end
      end
    end
    tail_stop = stop;
  endfunction

  // Load beats
  logic [5:0]  count;
  logic [1:0]  subband;
  logic [31:0] beat_write;
  logic        busy;

  assign chan_take = chan_valid && !full && !busy;

  // Keep the beat position also as one bit a beat. The positions of the next beat are
  // written in every cycle in which a beat could be taken, whether one comes or not, so
  // that the write enables start at registers and chan_valid stays out of them. They
  // keep the last write, which is the beat.
  logic [32:0] beat_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_next <= 33'd1;
    end else if (chan_take) begin
      if (chan_last) begin
        beat_next <= 33'd1;
      end else if (!beat_next[32]) begin
        beat_next <= beat_next << 1;
      end
    end
  end

  assign beat_write = {32{!full && !busy}} & beat_next[31:0];

  always_ff @(posedge clk) begin
    if (chan_take && count == 6'd0) begin
      subband <= chan_subband;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 6'd0;
      full <= 1'b0;
    end else if (chan_take) begin
      if (chan_last) begin
        count <= 6'd0;
        full <= count == 6'd31 && !chan_error;
      end else if (!count[5]) begin
        count <= count + 6'd1;
      end
    end else if (go) begin
      full <= 1'b0;
    end
  end

  // Count lane 0's rounds, from three cycles after go to one round past the last
  logic [1:0]            start;
  logic                  lane_run;
  logic                  lane_run_next;
  logic [2:0]            step;
  logic [2:0]            step_next;
  logic [9:0]            first_word;
  logic [9:0]            first_word_next;
  logic                  last_round;
  logic                  last_round_next;
  logic                  tail_round;
  logic                  tail_round_next;
  logic [DRAIN_BITS-1:0] drain;
  logic [1:0]            run_subband;

  assign lane_run_next = start[1] || (lane_run && !(step == 3'd7 && tail_round));
  assign step_next = start[1] ? 3'd0 : step + 3'(lane_run);
  assign first_word_next = start[1] ? 10'd0
    : lane_run && step == 3'd7 ? first_word + 10'(LANES) : first_word;
  assign tail_round_next = !start[1] && (lane_run && step == 3'd7 ? last_round : tail_round);
  assign last_round_next = !start[1]
    && (lane_run && step == 3'd7 ? first_word == 10'((ROUNDS - 2) * LANES) : last_round);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 2'b00;
      lane_run <= 1'b0;
      step <= 3'd0;
      first_word <= 10'd0;
      tail_round <= 1'b0;
      last_round <= 1'b0;
    end else begin
      start <= {start[0], go};
      lane_run <= lane_run_next;
      step <= step_next;
      first_word <= first_word_next;
      tail_round <= tail_round_next;
      last_round <= last_round_next;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      run_subband <= subband;
    end
  end

  // Register the controls of the next cycle, so that the beat and turn enables start
  // at a register. Beats are taken again from the cycle before lane 0's last operand,
  // the whole ring turns from go to that operand and the tails after it.
  logic       ring_moving;
  logic       ring_turn;
  logic [8:1] tail_moving;
  logic [8:0] tail_turn;
  logic       lane_busy_next;
  logic       ring_moving_next;
  logic       tail_start_next;

  assign lane_busy_next = lane_run_next && !tail_round_next
    && !(last_round_next && step_next[2:1] == 2'b11);
  assign ring_moving_next = lane_run_next && !tail_round_next
    && !(last_round_next && step_next == 3'd7);
  assign tail_start_next = lane_run_next && last_round_next && step_next == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ring_moving <= 1'b0;
      tail_moving <= '0;
    end else begin
      busy <= go || start[0] || lane_busy_next;
      ring_moving <= go || start[0] || ring_moving_next;
      for (int stop = 1; stop <= 8; stop++) begin
        tail_moving[stop] <= tail_start_next
          || (lane_run_next && tail_round_next && int'(step_next) < stop - 1);
      end
    end
  end

  assign ring_turn = go || ring_moving;
  assign tail_turn = {tail_moving, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (lane_run && last_round && step == 3'd5) begin
      drain <= DRAIN_BITS'(DRAIN);
    end else if (!busy && drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  assign idle = count == 6'd0 && !full && !busy && drain == '0;

  // Sample rings
  logic [RINGS*LENGTH*32-1:0] held;

  for (genvar ring = 0; ring < RINGS; ring++) begin : gen_ring
    for (genvar position = 0; position < LENGTH; position++) begin : gen_position
      localparam int INDEX = ring * LENGTH + position;
      localparam int NEXT = ring * LENGTH + (position + 1) % LENGTH;
      localparam int LOADED = (position + LENGTH - PREROLL) % LENGTH;
      localparam int COLUMN = ring_column(ring, LOADED);
      localparam int BEAT = 8 * (LOADED % 4) + COLUMN / 4;
      localparam int SLOT = COLUMN % 4;
      localparam int STOP = tail_stop(ring, position);

      logic [31:0] sample;
      logic        write;
      logic        turn;
      logic        keep;

      // Select one source with its own enable, which maps onto one and-or cell a bit
      assign write = beat_write[BEAT];
      assign turn = !write && (ring_turn || tail_turn[STOP]);
      assign keep = !write && !(ring_turn || tail_turn[STOP]);

      always_ff @(posedge clk) begin
        sample <= ({32{keep}} & sample) | ({32{turn}} & held[32 * NEXT +: 32])
          | ({32{write}} & chan_data[32 * SLOT +: 32]);
      end

      assign held[32 * INDEX +: 32] = sample;
    end
  end

  // Lane words and steps
  logic [LANES*10-1:0] lane_word;
  logic [LANES*3-1:0]  lane_step;
  logic [LANES*32-1:0] column;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam int TAP = (lane % RINGS) * LENGTH + lane_tap(lane);

    logic       behind;
    logic [9:0] word;
    logic [2:0] lane_step_here;

    // A lane whose round has not started yet still works on lane 0's previous round
    assign behind = int'(step) < lane;
    assign word = behind ? first_word + 10'(lane) - 10'(LANES) : first_word + 10'(lane);
    assign lane_step_here = step - 3'(lane);

    assign lane_word[10 * lane +: 10] = word;
    assign lane_step[3 * lane +: 3] = lane_step_here;
    assign column[32 * lane +: 32] = held[32 * TAP +: 32];

    assign cov_valid[lane] = lane_run && !word[9];
    assign cov_b[32 * lane +: 32] = column[32 * lane +: 32];
    assign cov_first[lane] = lane_step_here[1:0] == 2'd0;
    assign cov_last[lane] = lane_step_here[1:0] == 2'd3;
    assign cov_entry[lane] = lane_step_here[2];
    assign cov_tag[11 * lane +: 11] = {run_subband, word[8:0]};
  end

  // Capture rows 2m and 2m+1 from the lane that takes word 0, 17, or 33m - 32 for m from
  // 2, while its column pair m passes its tap. Every capture after the first ends at least
  // 15 words before the row's first use and starts after the last use of the row it replaces.
  logic             capture_active;
  logic [6:0]       capture_left;
  logic [6:0]       capture_step;
  logic [6:0]       capture_left_next;
  logic [3:0]       capture_pair;
  logic [LANES-1:0] capture_hit;
  logic [31:0]      capture_sample;
  logic [3:0][3:0]  capture_write;
  logic             capture_end;
  logic             capture_done;

  // Change of the capture word less lane 0's word: the next capture word comes 17 or 33
  // words on, and lane 0 moves LANES words on at the end of a round. The distance stays
  // within -LANES and 33 + LANES while a capture is due, so it is kept modulo 128.
  function automatic int capture_change(input int code);
    int change;
    change = 0;
    if (code[2]) begin
      change = code[1] ? 17 : 33;
    end
    if (code[0]) begin
      change = change - LANES;
    end
    capture_change = change;
  endfunction

  // Distance at which a lane takes the capture word in the next cycle, before this
  // cycle's change
  function automatic int capture_target(input int lane, input int code);
    capture_target = (code[3] ? lane - LANES : lane) - capture_change(code);
  endfunction

  logic [2:0] change_code;

  assign change_code = {capture_done, capture_pair < 4'd2, lane_run && step == 3'd7};

  // Pick every change and target from constants, so that only one add remains
  always_comb begin
    capture_step = '0;
    for (int code = 0; code < 8; code++) begin
      if (change_code == 3'(code)) begin
        capture_step = 7'(capture_change(code));
      end
    end
    capture_left_next = start[1] ? 7'd0 : capture_left + capture_step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
      capture_left <= 7'd0;
      capture_pair <= 4'd0;
      capture_hit <= '0;
      capture_done <= 1'b0;
    end else begin
      capture_left <= capture_left_next;
      capture_done <= capture_end;
      if (start[1]) begin
        capture_active <= 1'b1;
        capture_pair <= 4'd0;
      end else if (capture_done) begin
        capture_active <= capture_pair != 4'd15;
        capture_pair <= capture_pair + 4'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        capture_hit[lane] <= start[1] ? lane == 0 : capture_active && lane_run_next
          && capture_left == capture_target_of(lane, {int'(step_next) < lane, change_code});
      end
    end
  end

  function automatic logic [6:0] capture_target_of(input int lane, input logic [3:0] code);
    logic [6:0] target;
    target = '0;
    for (int value = 0; value < 16; value++) begin
      if (code == 4'(value)) begin
        target = 7'(capture_target(lane, value));
      end
    end
    capture_target_of = target;
  endfunction

  always_comb begin
    capture_sample = '0;
    capture_write = '0;
    capture_end = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (capture_hit[lane]) begin
        capture_sample = capture_sample | column[32 * lane +: 32];
        capture_write[{capture_pair[0], lane_step[3 * lane + 2]}][3 - lane % 4] = 1'b1;
        capture_end = capture_end || lane_step[3 * lane +: 3] == 3'd7;
      end
    end
  end

  // Row rings: four rows of four antennas, turning every cycle. A position holds the
  // antenna that lane n, reading position -n mod 4, takes as its row operand.
  logic [4*4*32-1:0] rows;

  for (genvar buffer = 0; buffer < 4; buffer++) begin : gen_row
    for (genvar position = 0; position < 4; position++) begin : gen_position
      logic [31:0] sample;

      always_ff @(posedge clk) begin
        if (capture_write[buffer][position]) begin
          sample <= capture_sample;
        end else begin
          sample <= rows[32 * (4 * buffer + (position + 1) % 4) +: 32];
        end
      end

      assign rows[32 * (4 * buffer + position) +: 32] = sample;
    end
  end

  // Row operand of every lane. Lane 0 takes row 0 from its own column until the
  // capture of row 0 has reached its tap.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_row_operand
    localparam int ROW_TAP = (4 - lane % 4) % 4;

    logic [1:0]  buffer;
    logic [31:0] row;

    assign buffer = lane_word[10 * lane + 4 +: 2];

    // Select the row by a compare per buffer, which a reader builds as four words and not
    // as a shifter over all sixteen
    always_comb begin
      row = '0;
      for (int index = 0; index < 4; index++) begin
        if (buffer == 2'(index)) begin
          row = rows[32 * (4 * index + ROW_TAP) +: 32];
        end
      end
    end

    if (lane == 0) begin : gen_first
      assign cov_a[31:0] = first_word == 10'd0 && !step[2] ? column[31:0] : row;
    end else begin : gen_other
      assign cov_a[32 * lane +: 32] = row;
    end
  end

endmodule
