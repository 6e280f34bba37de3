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
  // Cycles from the last operand issue to the last write-back in the banks, which the
  // last lane makes LANES - 1 cycles after lane 0
  localparam int DRAIN = 11 + LANES;
  localparam int DRAIN_BITS = $clog2(DRAIN + 1);

  // Load beats; sample (a, r) lands in beat 8a + r/4
  logic [127:0] beats [32];
  logic [5:0]   count;
  logic [1:0]   subband;
  logic         running;
  logic [DRAIN_BITS-1:0] drain;
  logic         last_round;
  logic         round_end;

  assign chan_take = chan_valid && !full && !running;

  always_ff @(posedge clk) begin
    if (chan_take && !count[5]) begin
      beats[count[4:0]] <= chan_data;
    end
  end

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

  // Count rounds of eight operand cycles
  logic [8:0] first_word;
  logic [2:0] step;

  assign last_round = 10'(first_word) + 10'(LANES) >= 10'(WORDS);
  assign round_end = running && step == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 3'd0;
      first_word <= 9'd0;
      drain <= '0;
    end else if (go) begin
      running <= 1'b1;
      step <= 3'd0;
      first_word <= 9'd0;
    end else if (running) begin
      step <= step + 3'd1;
      if (round_end) begin
        first_word <= first_word + 9'(LANES);
        running <= !last_round;
        if (last_round) begin
          drain <= DRAIN_BITS'(DRAIN);
        end
      end
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  assign idle = count == 6'd0 && !full && !running && drain == '0;

  // Pick the antenna and column parity of this step, and the round's two rows
  logic [1023:0] antenna;
  logic [4:0]    row;

  assign row = first_word[8:4];

  always_comb begin
    for (int beat = 0; beat < 8; beat++) begin
      antenna[128 * beat +: 128] = beats[{step[1:0], 3'(beat)}];
    end
  end

  logic         pick_valid;
  logic [2:0]   pick_step;
  logic [8:0]   pick_word;
  logic [1:0]   pick_subband;
  logic [511:0] pick_columns;
  logic [31:0]  pick_row;
  logic [31:0]  pick_next_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      pick_step <= step;
      pick_word <= first_word;
      pick_subband <= subband;
      for (int pair = 0; pair < 16; pair++) begin
        pick_columns[32 * pair +: 32] <= antenna[32 * (2 * pair + int'(step[2])) +: 32];
      end
      pick_row <= antenna[32 * row +: 32];
      pick_next_row <= antenna[32 * 5'(row + 5'd1) +: 32];
    end
  end

  // Rotate the column pairs so that lane n finds pair (first word + n) mod 16 at position n.
  // The first word is a multiple of LANES, so only the offsets that are multiples of
  // gcd(LANES, 16) occur, and the rotator is built for those alone.
  function automatic int gcd(input int first, input int second);
    int left = first;
    int right = second;
    int rest;
    for (int step = 0; step < 32 && right != 0; step++) begin
      rest = left % right;
      left = right;
      right = rest;
    end
    return left;
  endfunction

  localparam logic [3:0] OFFSET_MASK = 4'(~(gcd(LANES, 16) - 1));

  logic [3:0]   offset;
  logic [511:0] rotated;

  assign offset = pick_word[3:0] & OFFSET_MASK;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      rotated[32 * position +: 32] = pick_columns[32 * 4'(unsigned'(position) + 32'(offset)) +: 32];
    end
  end

  // Operands of every lane
  logic [LANES-1:0]   lane_valid;
  logic [LANES*32-1:0] lane_a;
  logic [LANES*32-1:0] lane_b;
  logic [LANES*11-1:0] lane_tag;
  logic               lane_first;
  logic               lane_last;
  logic               lane_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] <= pick_valid && 10'(pick_word) + 10'(lane) < 10'(WORDS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_a[32 * lane +: 32] <= int'(offset) + lane >= 16 ? pick_next_row : pick_row;
        lane_b[32 * lane +: 32] <= rotated[32 * lane +: 32];
        lane_tag[11 * lane +: 11] <= {pick_subband, 9'(pick_word + 9'(lane))};
      end
      lane_first <= pick_step[1:0] == 2'd0;
      lane_last <= pick_step[1:0] == 2'd3;
      lane_entry <= pick_step[2];
    end
  end

  // Lane n takes its operands n cycles after lane 0
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    if (lane == 0) begin : gen_direct
      assign cov_valid[lane] = lane_valid[lane];
      assign cov_a[32 * lane +: 32] = lane_a[32 * lane +: 32];
      assign cov_b[32 * lane +: 32] = lane_b[32 * lane +: 32];
      assign cov_tag[11 * lane +: 11] = lane_tag[11 * lane +: 11];
      assign cov_first[lane] = lane_first;
      assign cov_last[lane] = lane_last;
      assign cov_entry[lane] = lane_entry;
    end else begin : gen_delayed
      logic        delayed_valid [lane];
      logic [31:0] delayed_a [lane];
      logic [31:0] delayed_b [lane];
      logic [10:0] delayed_tag [lane];
      logic [2:0]  delayed_flags [lane];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          for (int stage = 0; stage < lane; stage++) begin
            delayed_valid[stage] <= 1'b0;
          end
        end else begin
          delayed_valid[0] <= lane_valid[lane];
          for (int stage = 1; stage < lane; stage++) begin
            delayed_valid[stage] <= delayed_valid[stage - 1];
          end
        end
      end

      always_ff @(posedge clk) begin
        delayed_a[0] <= lane_a[32 * lane +: 32];
        delayed_b[0] <= lane_b[32 * lane +: 32];
        delayed_tag[0] <= lane_tag[11 * lane +: 11];
        delayed_flags[0] <= {lane_entry, lane_last, lane_first};
        for (int stage = 1; stage < lane; stage++) begin
          delayed_a[stage] <= delayed_a[stage - 1];
          delayed_b[stage] <= delayed_b[stage - 1];
          delayed_tag[stage] <= delayed_tag[stage - 1];
          delayed_flags[stage] <= delayed_flags[stage - 1];
        end
      end

      assign cov_valid[lane] = delayed_valid[lane - 1];
      assign cov_a[32 * lane +: 32] = delayed_a[lane - 1];
      assign cov_b[32 * lane +: 32] = delayed_b[lane - 1];
      assign cov_tag[11 * lane +: 11] = delayed_tag[lane - 1];
      assign {cov_entry[lane], cov_last[lane], cov_first[lane]} = delayed_flags[lane - 1];
    end
  end

endmodule
