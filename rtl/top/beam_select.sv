// Beam power sum and group selection

module beam_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [4:0]       groups,

  // Power results of the four partitions
  input  logic [3:0]       result_valid,
  input  logic [3:0][7:0]  result_index,
  input  logic [3:0][47:0] result_pol0,
  input  logic [3:0][47:0] result_pol1,

  output logic             done,
  output logic [3:0]       group,
  output logic [3:0][7:0]  beams
);

  // Carry totals and scores one bit wider than real powers can reach, so
  // that any values on the ports add exactly.
  localparam int TOTAL_WIDTH = 51;
  localparam int SCORE_WIDTH = 53;

  logic                        pair_valid;
  logic [7:0]                  pair_index;
  logic [3:0][48:0]            pair_sum;
  logic                        half_valid;
  logic [7:0]                  half_index;
  logic [1:0][49:0]            half_sum;
  logic                        total_valid;
  logic [7:0]                  total_index;
  logic [TOTAL_WIDTH-1:0]      total;
  logic [3:0]                  kept_valid;
  // Each list entry is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][TOTAL_WIDTH-1:0] kept_total;
  logic [3:0][3:0]             kept_beam;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]                  above;
  logic [3:0]                  kept_enable;
  logic [3:0]                  kept_clk;
  logic                        group_start;
  logic                        group_end;
  logic                        rank_valid;
  logic                        rank_last;
  logic [3:0]                  rank_group;
  logic                        pair_score_valid;
  logic                        pair_score_last;
  logic [3:0]                  pair_score_group;
  logic [3:0][3:0]             pair_score_beam;
  logic [1:0][SCORE_WIDTH-2:0] pair_score;
  logic                        score_valid;
  logic                        score_last;
  logic [3:0]                  score_group;
  logic [3:0][3:0]             score_beam;
  logic [SCORE_WIDTH-1:0]      score;
  logic                        best_valid;
  logic [SCORE_WIDTH-1:0]      best_score;
  logic [3:0]                  best_group;
  logic [3:0][3:0]             best_beam;
  logic                        best_take;
  logic                        best_enable;
  logic                        best_clk;

  // Add the polarizations of each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= result_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid[0]) begin
      pair_index <= result_index[0];
      for (int p = 0; p < 4; p++) begin
        pair_sum[p] <= {1'b0, result_pol0[p]} + {1'b0, result_pol1[p]};
      end
    end
  end

  // Add the partitions in two steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      half_index  <= pair_index;
      half_sum[0] <= {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
      half_sum[1] <= {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid) begin
      total_index <= half_index;
      total       <= {1'b0, half_sum[0]} + {1'b0, half_sum[1]};
    end
  end

  // Insert the total into the group's four strongest
  // The list stays in descending order. A new total goes above an entry only
  // when it is strictly larger, so ties keep the lower beam index.
  assign group_start = total_index[3:0] == 4'd0;
  assign group_end   = total_index[3:0] == 4'd15;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      above[n] = group_start || !kept_valid[n] || (total > kept_total[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= 4'd0;
    end else if (total_valid) begin
      kept_valid[0] <= 1'b1;
      for (int n = 1; n < 4; n++) begin
        kept_valid[n] <= !group_start && (kept_valid[n] || kept_valid[n-1]);
      end
    end
  end

  // Gate the list entries
  // The entries keep their own enables too, because test_mode holds the gates
  // open.
  always_comb begin
    kept_enable[0] = total_valid && above[0];
    for (int n = 1; n < 4; n++) begin
      kept_enable[n] = total_valid && (above[n - 1] || above[n]);
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_kept_gate
    clock_gate u_kept_gate (
      .clk         (clk),
      .enable      (kept_enable[n]),
      .test_enable (test_mode),
      .gated_clk   (kept_clk[n])
    );
  end

  always_ff @(posedge kept_clk[0]) begin
    if (total_valid && above[0]) begin
      kept_total[0] <= total;
      kept_beam[0]  <= total_index[3:0];
    end
  end

  for (genvar n = 1; n < 4; n++) begin : g_kept_entry
    always_ff @(posedge kept_clk[n]) begin
      if (total_valid) begin
        if (above[n - 1]) begin
          kept_total[n] <= kept_total[n - 1];
          kept_beam[n]  <= kept_beam[n - 1];
        end else if (above[n]) begin
          kept_total[n] <= total;
          kept_beam[n]  <= total_index[3:0];
        end
      end
    end
  end

  // Take the finished group and add its first pairs
  // The last insertion lands at the end of the group_end cycle, and the next
  // group's first total replaces the list only at the end of the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= total_valid && group_end;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid && group_end) begin
      rank_last  <= {1'b0, total_index[7:4]} == groups - 5'd1;
      rank_group <= total_index[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_score_valid <= 1'b0;
    end else begin
      pair_score_valid <= rank_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rank_valid) begin
      pair_score_last  <= rank_last;
      pair_score_group <= rank_group;
      pair_score_beam  <= kept_beam;
      pair_score[0]    <= {1'b0, kept_total[0]} + {1'b0, kept_total[1]};
      pair_score[1]    <= {1'b0, kept_total[2]} + {1'b0, kept_total[3]};
    end
  end

  // Add the pairs into the group score
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= pair_score_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_score_valid) begin
      score_last  <= pair_score_last;
      score_group <= pair_score_group;
      score_beam  <= pair_score_beam;
      score       <= {1'b0, pair_score[0]} + {1'b0, pair_score[1]};
    end
  end

  // Keep the best group, ties to the lower group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (score_valid) begin
      best_valid <= !score_last;
    end
  end

  // Gate the best group registers
  // The gate also opens in reset, which clears the best score.
  assign best_take   = score_valid && (!best_valid || score > best_score);
  assign best_enable = !rst_n || best_take;

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_enable),
    .test_enable (test_mode),
    .gated_clk   (best_clk)
  );

  // Reset the best score too, so that gate-level runs see no unknown choice
  always_ff @(posedge best_clk) begin
    if (!rst_n) begin
      best_score <= '0;
    end else if (best_take) begin
      best_score <= score;
    end
  end

  always_ff @(posedge best_clk) begin
    if (best_take) begin
      best_group <= score_group;
      best_beam  <= score_beam;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= score_valid && score_last;
    end
  end

  always_comb begin
    group = best_group;
    for (int n = 0; n < 4; n++) begin
      beams[n] = {best_group, best_beam[n]};
    end
  end

  // Check that the four partitions answer in the same cycle
  always @(posedge clk) begin
    if (rst_n && (|result_valid)) begin
      assert ((&result_valid)
              && result_index[1] == result_index[0]
              && result_index[2] == result_index[0]
              && result_index[3] == result_index[0]);
    end
  end

endmodule
