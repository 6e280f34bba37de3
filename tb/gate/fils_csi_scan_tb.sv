// Top scan shift bench

`timescale 1ns / 1ps

module fils_csi_scan_tb;

  `include "scan_chains.svh"

  logic        clk = 1'b0;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  // Shift every domain on one 5 ns clock
  // The tester holds both reset pins high and the test pins at 1, so core_clk
  // comes from test_clk through the lock gate, which test_mode holds open.
  always #2.5 clk = ~clk;

  fils_csi dut (
    .test_clk         (clk),
    .fe_clk           (clk),
    .ref_clk          (clk),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .core_rst_n       (1'b1),
    .ref_rst_n        (1'b1),
    .fe_rst_n         (1'b1),
    .chest_valid      (1'b0),
    .chest_ready      (),
    .chest_data       ('0),
    .chest_first      (1'b0),
    .chest_last       (1'b0),
    .clk_out_north    (),
    .csi_valid        (),
    .csi_ready        (1'b0),
    .csi_data         (),
    .csi_last         (),
    .clk_out_east     (),
    .sample_in_valid  (1'b0),
    .sample_in_data   ('0),
    .sample_out_valid (),
    .sample_out_data  (),
    .pll_cfg_data     (1'b0),
    .pll_cfg_shift    (1'b0),
    .pll_cfg_load     (1'b0),
    .pll_lock         ()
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
