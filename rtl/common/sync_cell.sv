// Two-stage synchronizer

module sync_cell #(
  parameter bit RESET_SYNC = 1'b0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic first_qn;

  // The kit flops have inverting outputs. The second stage takes the first
  // stage's QN, so the two inversions cancel and no gate sits between stages.
  generate
    if (RESET_SYNC) begin : g_reset
      // Clear the first stage to QN = 1 and preset the second to QN = 0
      DFFASRHQNx1_ASAP7_75t_R u_first (
        .CLK    (clk),
        .D      (d),
        .RESETN (clear_n),
        .SETN   (1'b1),
        .QN     (first_qn)
      );

      DFFASRHQNx1_ASAP7_75t_R u_second (
        .CLK    (clk),
        .D      (first_qn),
        .RESETN (1'b1),
        .SETN   (clear_n),
        .QN     (q)
      );
    end else begin : g_plain
      DFFHQNx1_ASAP7_75t_R u_first (
        .CLK (clk),
        .D   (d),
        .QN  (first_qn)
      );

      DFFHQNx1_ASAP7_75t_R u_second (
        .CLK (clk),
        .D   (first_qn),
        .QN  (q)
      );
    end
  endgenerate

endmodule
