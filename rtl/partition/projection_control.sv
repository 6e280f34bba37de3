// Projection and reduction control

module projection_control #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 project_start,
  input  logic [4:0]           project_groups,
  input  logic                 solve_start,
  input  logic                 solve_rank,
  output logic                 done,

  input  logic                 beam_valid,
  input  logic [383:0]         beam_data,
  output logic                 beam_take,
  output logic [8:0]           beam_need,

  output logic [LANES-1:0]     lane_load,
  output logic [383:0]         lane_beam,

  output logic                 read_valid,
  output logic [2:0]           read_bank,
  output logic [7:0]           read_address,
  input  logic [127:0]         word,

  output logic                 stream_valid,
  output logic [63:0]          stream_entry,
  output logic                 stream_first,
  output logic                 stream_last,
  output logic                 stream_pick,
  output logic                 stream_reduce,
  output logic                 stream_polarization,
  output logic                 stream_close_first,
  output logic [95:0]          close_weights,

  output logic [1:0]           unload_select,
  input  logic [LANES*102-1:0] unload_pairs,

  output logic                 power_valid,
  output logic [7:0]           power_index,
  output logic [47:0]          power_pol0,
  output logic [47:0]          power_pol1,

  output logic                 a_valid,
  output logic [2:0]           a_row,
  output logic [2:0]           a_col,
  output logic [95:0]          a_data,
  output logic                 solver_start,
  output logic                 solver_rank,
  output logic [1:0]           solver_subband,
  input  logic                 solver_busy
);

  // Last entry at the lanes to its closing sums: 8 cycles in projection, 15 in reduction
  localparam int POWER_WAIT = 10;
  localparam int REDUCE_WAIT = 17;
  localparam int OP_DELAY = 3;

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    LOAD,
    STREAM,
    GAP,
    DRAIN,
    UNLOAD,
    NEXT,
    START,
    START_WAIT,
    SOLVE,
    FINISH
  } state_t;

  state_t      state;
  logic        reduce;
  logic [8:0]  total;
  logic [8:0]  group_base;
  logic [3:0]  group_size;
  logic [3:0]  load_lane;
  logic [10:0] position;
  logic [4:0]  wait_count;
  logic [1:0]  subband;
  logic        polarization;
  logic        block;
  logic [1:0]  first_beam;
  logic [2:0]  pass_size;
  logic [1:0]  unload_entry;
  logic [3:0]  unload_lane;
  logic [383:0] selected [4];
  logic [2:0]  selected_count;
  logic        rank;
  logic        last_position;
  logic        last_load;
  logic        more_groups;
  logic [8:0]  remaining;
  logic        power_busy;

  assign remaining = total - group_base;
  assign last_position = reduce ? position[7:0] == 8'd255 : position == 11'd2047;
  assign last_load = load_lane == (reduce ? {1'b0, pass_size} : group_size) - 4'd1;
  assign more_groups = 10'(group_base) + 10'(LANES) < 10'(total);

  // Take beams: grid beams into the lanes, selected beams into their registers
  assign beam_take = beam_valid && ((state == LOAD && !reduce) || state == SELECT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_need <= 9'd0;
    end else if (project_start) begin
      beam_need <= {project_groups > 5'd16 ? 5'd16 : project_groups, 4'd0};
    end else if (solve_start) begin
      beam_need <= 9'd4;
    end else if (beam_take) begin
      beam_need <= beam_need - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SELECT && beam_take) begin
      selected[selected_count[1:0]] <= beam_data;
    end
  end

  always_comb begin
    lane_load = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_load[lane] = state == LOAD && (reduce || beam_take) && int'(load_lane) == lane;
    end
  end

  assign lane_beam = reduce ? selected[2'(first_beam + load_lane[1:0])] : beam_data;

  // Sequence groups of lanes and reduction passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reduce <= 1'b0;
      done <= 1'b0;
      total <= 9'd0;
      group_base <= 9'd0;
      group_size <= 4'd0;
      load_lane <= 4'd0;
      wait_count <= 5'd0;
      subband <= 2'd0;
      polarization <= 1'b0;
      block <= 1'b0;
      first_beam <= 2'd0;
      pass_size <= 3'd0;
      unload_entry <= 2'd0;
      unload_lane <= 4'd0;
      selected_count <= 3'd0;
      rank <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (project_start) begin
            reduce <= 1'b0;
            total <= {project_groups > 5'd16 ? 5'd16 : project_groups, 4'd0};
            group_base <= 9'd0;
            load_lane <= 4'd0;
            if (project_groups == 5'd0) begin
              done <= 1'b1;
            end else begin
              group_size <= 4'(LANES);
              state <= LOAD;
            end
          end else if (solve_start) begin
            reduce <= 1'b1;
            rank <= solve_rank;
            selected_count <= 3'd0;
            subband <= 2'd0;
            polarization <= 1'b0;
            block <= 1'b0;
            first_beam <= 2'd0;
            pass_size <= LANES >= 4 ? 3'd4 : 3'(LANES);
            load_lane <= 4'd0;
            state <= SELECT;
          end
        end
        SELECT: begin
          if (beam_take) begin
            selected_count <= selected_count + 3'd1;
            if (selected_count == 3'd3) begin
              state <= LOAD;
            end
          end
        end
        LOAD: begin
          if (reduce || beam_take) begin
            load_lane <= load_lane + 4'd1;
            if (last_load) begin
              state <= STREAM;
            end
          end
        end
        STREAM: begin
          if (last_position) begin
            if (reduce) begin
              wait_count <= 5'(REDUCE_WAIT);
              state <= DRAIN;
            end else if (more_groups) begin
              wait_count <= 5'(OP_DELAY);
              group_base <= group_base + 9'(LANES);
              group_size <= remaining > 9'(2 * LANES) ? 4'(LANES) : 4'(remaining - 9'(LANES));
              state <= GAP;
            end else begin
              state <= FINISH;
            end
          end
        end
        GAP: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd1) begin
            load_lane <= 4'd0;
            state <= LOAD;
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd1) begin
            unload_lane <= 4'd0;
            unload_entry <= 2'd0;
            state <= UNLOAD;
          end
        end
        UNLOAD: begin
          unload_entry <= unload_entry + 2'd1;
          if (unload_entry == 2'd3) begin
            unload_lane <= unload_lane + 4'd1;
            if (unload_lane == {1'b0, pass_size} - 4'd1) begin
              state <= NEXT;
            end
          end
        end
        NEXT: begin
          load_lane <= 4'd0;
          if (int'(first_beam) + LANES < 4) begin
            first_beam <= 2'(int'(first_beam) + LANES);
            pass_size <= 4 - (int'(first_beam) + LANES) > LANES ? 3'(LANES) : 3'(4 - (int'(first_beam) + LANES));
            state <= LOAD;
          end else begin
            first_beam <= 2'd0;
            pass_size <= LANES >= 4 ? 3'd4 : 3'(LANES);
            block <= !block;
            polarization <= polarization ^ block;
            state <= block && polarization ? START : LOAD;
          end
        end
        START: begin
          state <= START_WAIT;
        end
        START_WAIT: begin
          state <= SOLVE;
        end
        SOLVE: begin
          if (!solver_busy) begin
            subband <= subband + 2'd1;
            if (subband == 2'd3) begin
              done <= 1'b1;
              state <= IDLE;
            end else begin
              state <= LOAD;
            end
          end
        end
        FINISH: begin
          if (!power_busy) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Count stream positions. The count has no reset, so that the reset input, which
  // arrives late, stays off its carry chain. It is read only in STREAM.
  always_ff @(posedge clk) begin
    if (state == LOAD && (reduce || beam_take) && last_load) begin
      position <= 11'd0;
    end else if (state == STREAM) begin
      position <= position + 11'd1;
    end
  end

  assign solver_start = state == START;
  assign solver_rank = rank;
  assign solver_subband = subband;

  // Issue bank reads, one word for every two entries
  assign read_valid = state == STREAM && !position[0];
  assign read_bank = position[3:1];
  assign read_address = reduce ? {subband, block, position[7:4], polarization}
                               : {position[10:9], position[8], position[7:4], position[8]};

  // Carry each position to the lanes with its word
  logic       issue_valid [2];
  logic [3:0] issue_column [2];
  logic [3:0] issue_row [2];
  logic       issue_polarization [2];
  logic       issue_first_row [2];
  logic       issue_odd [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid[0] <= 1'b0;
      issue_valid[1] <= 1'b0;
      stream_valid <= 1'b0;
    end else begin
      issue_valid[0] <= state == STREAM;
      issue_valid[1] <= issue_valid[0];
      stream_valid <= issue_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (state == STREAM) begin
      issue_column[0] <= position[3:0];
      issue_row[0] <= position[7:4];
      issue_polarization[0] <= reduce ? polarization : position[8];
      issue_first_row[0] <= position[7:4] == 4'd0 && (reduce || position[10:9] == 2'd0);
      issue_odd[0] <= position[0];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid[0]) begin
      issue_column[1] <= issue_column[0];
      issue_row[1] <= issue_row[0];
      issue_polarization[1] <= issue_polarization[0];
      issue_first_row[1] <= issue_first_row[0];
      issue_odd[1] <= issue_odd[0];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid[1]) begin
      stream_entry <= issue_odd[1] ? word[127:64] : word[63:0];
      stream_first <= issue_column[1] == 4'd0;
      stream_last <= issue_column[1] == 4'd15;
      stream_pick <= issue_column[1] == issue_row[1];
      stream_reduce <= reduce;
      stream_polarization <= issue_polarization[1];
      stream_close_first <= issue_first_row[1];
    end
  end

  // Hold the selected weights of a row from its last entry until the next row ends. The
  // weight is picked by a compare per row, which a reader builds as sixteen words and not as
  // a shifter over the whole beam.
  always_ff @(posedge clk) begin
    if (issue_valid[1] && issue_column[1] == 4'd15) begin
      for (int beam = 0; beam < 4; beam++) begin
        for (int row = 0; row < 16; row++) begin
          if (issue_row[1] == 4'(row)) begin
            close_weights[24 * beam +: 24] <= selected[beam][24 * row +: 24];
          end
        end
      end
    end
  end

  // Send the powers of a lane group while the next group streams
  logic [3:0]  power_wait;
  logic        power_active;
  logic [3:0]  power_lane;
  logic [3:0]  power_count;
  logic [7:0]  power_base;
  logic [3:0]  pair_lane;
  logic [101:0] pair;

  assign power_busy = power_wait != 4'd0 || power_active;
  assign unload_select = reduce ? unload_entry : 2'd0;
  assign pair_lane = reduce ? unload_lane : power_lane;
  // Lanes past the last read as unknown, as a part-select past the end does
  always_comb begin
    pair = 'x;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pair_lane == 4'(lane)) begin
        pair = unload_pairs[102 * lane +: 102];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_wait <= 4'd0;
      power_active <= 1'b0;
      power_lane <= 4'd0;
      power_count <= 4'd0;
      power_base <= 8'd0;
    end else begin
      if (state == STREAM && last_position && !reduce) begin
        power_wait <= 4'(POWER_WAIT);
        power_count <= group_size;
        power_base <= group_base[7:0];
      end else if (power_wait != 4'd0) begin
        power_wait <= power_wait - 4'd1;
      end
      if (power_wait == 4'd1) begin
        power_active <= 1'b1;
        power_lane <= 4'd0;
      end else if (power_active) begin
        power_lane <= power_lane + 4'd1;
        power_active <= power_lane != power_count - 4'd1;
      end
    end
  end

  // Scale a power: round off three bits and clamp at zero.
  // Every negative sum rounds to zero or below, so its sign bit alone picks the clamp,
  // which keeps the 51-bit carry out of the select. The rounding increment takes its
  // carries from a Sklansky prefix tree of AND gates.
  function automatic logic [47:0] power_code(input logic signed [50:0] total_power);
    logic [47:0] carry;
    int          source;

    carry = {total_power[49:3], total_power[2]};
    for (int level = 0; level < 6; level++) begin
      for (int position = 0; position < 48; position++) begin
        if (position[level]) begin
          source = ((position >> level) << level) - 1;
          carry[position] = carry[position] & carry[source];
        end
      end
    end
    power_code = total_power[50] ? 48'd0 : total_power[50:3] ^ carry;
  endfunction

  // Register the lane's sums before scaling them
  logic         power_read;
  logic [3:0]   power_read_lane;
  logic [101:0] power_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_read <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      power_read <= power_active;
      power_valid <= power_read;
    end
  end

  always_ff @(posedge clk) begin
    power_read_lane <= power_lane;
    power_pair <= pair;
  end

  always_ff @(posedge clk) begin
    if (power_read) begin
      power_index <= power_base + 8'(power_read_lane);
      power_pol0 <= power_code(power_pair[50:0]);
      power_pol1 <= power_code(power_pair[101:51]);
    end
  end

  // Hand the reduced entries to the eigensolver
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= state == UNLOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (state == UNLOAD) begin
      a_row <= {block, unload_entry};
      a_col <= {polarization, 2'(first_beam + unload_lane[1:0])};
      a_data <= {pair[98:51], pair[47:0]};
    end
  end

endmodule
