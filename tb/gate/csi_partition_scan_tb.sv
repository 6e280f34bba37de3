// Partition scan shift bench

`timescale 1ns / 1ps

module csi_partition_scan_tb;

  `include "scan_chains.svh"

  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Shift at the test clock's 5 ns
  always #2.5 clk = ~clk;

  csi_partition dut (
    .core_clk      (clk),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .chan_valid    (1'b0),
    .chan_data     ('0),
    .chan_subband  ('0),
    .chan_last     (1'b0),
    .chan_error    (1'b0),
    .chan_ready    (),
    .beam_valid    (1'b0),
    .beam_index    ('0),
    .beam_data     ('0),
    .beam_selected (1'b0),
    .beam_ready    (),
    .power_valid   (),
    .power_index   (),
    .power_pol0    (),
    .power_pol1    (),
    .coef_valid    (),
    .coef_ready    (1'b0),
    .coef_data     (),
    .coef_exponent (),
    .coef_subband  (),
    .coef_layer    (),
    .coef_last     (),
    .coef_zero     (),
    .ctrl_valid    (1'b0),
    .ctrl_ready    (),
    .ctrl_command  ('0),
    .ctrl_groups   ('0),
    .ctrl_rank     (1'b0),
    .status_busy   (),
    .status_done   ()
  );

  scan_checker #(
    .CHAINS   (CHAINS),
    .LENGTH   (CHAIN_LENGTH),
    .INVERTED (CHAIN_INVERTED)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
