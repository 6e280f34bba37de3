// Partition reset bench

`timescale 1ns / 1ps

module csi_partition_reset_tb;

  localparam real PERIOD = 0.8138;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire         chan_ready;
  wire         beam_ready;
  wire         power_valid;
  wire  [7:0]  power_index;
  wire  [47:0] power_pol0;
  wire  [47:0] power_pol1;
  wire         coef_valid;
  wire  [127:0] coef_data;
  wire  [7:0]  coef_exponent;
  wire  [1:0]  coef_subband;
  wire         coef_layer;
  wire         coef_last;
  wire         coef_zero;
  wire         ctrl_ready;
  wire         status_busy;
  wire         status_done;
  wire  [7:0]  scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Idle inputs, functional mode
  csi_partition dut (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .chan_valid    (1'b0),
    .chan_data     ('0),
    .chan_subband  ('0),
    .chan_last     (1'b0),
    .chan_error    (1'b0),
    .chan_ready    (chan_ready),
    .beam_valid    (1'b0),
    .beam_index    ('0),
    .beam_data     ('0),
    .beam_selected (1'b0),
    .beam_ready    (beam_ready),
    .power_valid   (power_valid),
    .power_index   (power_index),
    .power_pol0    (power_pol0),
    .power_pol1    (power_pol1),
    .coef_valid    (coef_valid),
    .coef_ready    (1'b0),
    .coef_data     (coef_data),
    .coef_exponent (coef_exponent),
    .coef_subband  (coef_subband),
    .coef_layer    (coef_layer),
    .coef_last     (coef_last),
    .coef_zero     (coef_zero),
    .ctrl_valid    (1'b0),
    .ctrl_ready    (ctrl_ready),
    .ctrl_command  ('0),
    .ctrl_groups   ('0),
    .ctrl_rank     (1'b0),
    .status_busy   (status_busy),
    .status_done   (status_done)
  );

  `include "control_outputs.svh"

  int unknown [CONTROLS];

  initial begin
    automatic int failed = 0;

    // Hold reset from the all-X start, then release it as the top's synchronizer does
    $display("reset held for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    $display("reset released at %0.3f ns", $realtime);
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Sample the control outputs in the middle of every cycle
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) begin
            $display("%s is %b in cycle %0d after release", CONTROL_NAME[index], control[index],
                     SETTLE_CYCLES + cycle);
          end
          unknown[index]++;
        end
      end
    end

    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s: %s", CONTROL_NAME[index], unknown[index] ? "UNKNOWN" : "known");
      if (unknown[index]) failed++;
    end
    if (failed == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL %0d of %0d outputs", failed, CONTROLS);
    $fatal(1, "unknown control outputs after reset");
  end

endmodule
