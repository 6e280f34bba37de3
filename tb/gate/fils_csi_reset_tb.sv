// Top reset bench

`timescale 1ns / 1ps

module fils_csi_reset_tb;

  localparam real REF_PERIOD = 26.041;
  localparam real FE_PERIOD = 1.0172;
  localparam int RESET_CYCLES = 8;
  localparam int LOCK_LIMIT = 200;
  localparam int START_LIMIT = 100;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 256;

  logic ref_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic ref_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;

  wire         chest_ready;
  wire         clk_out_north;
  wire         clk_out_east;
  wire         csi_valid;
  wire [127:0] csi_data;
  wire         csi_last;
  wire         sample_out_valid;
  wire [447:0] sample_out_data;
  wire         pll_lock;
  wire [39:0]  scan_out;

  always #(REF_PERIOD / 2) ref_clk = ~ref_clk;
  always #(FE_PERIOD / 2) fe_clk = ~fe_clk;

  // Idle inputs, functional mode with test_clk stopped
  fils_csi dut (
    .chest_valid      (1'b0),
    .chest_ready      (chest_ready),
    .chest_data       ('0),
    .chest_first      (1'b0),
    .chest_last       (1'b0),
    .clk_out_north    (clk_out_north),
    .csi_valid        (csi_valid),
    .csi_ready        (1'b1),
    .csi_data         (csi_data),
    .csi_last         (csi_last),
    .clk_out_east     (clk_out_east),
    .sample_in_valid  (1'b0),
    .sample_in_data   ('0),
    .fe_clk           (fe_clk),
    .fe_rst_n         (fe_rst_n),
    .sample_out_valid (sample_out_valid),
    .sample_out_data  (sample_out_data),
    .ref_clk          (ref_clk),
    .ref_rst_n        (ref_rst_n),
    .core_rst_n       (core_rst_n),
    .pll_cfg_data     (1'b0),
    .pll_cfg_shift    (1'b0),
    .pll_cfg_load     (1'b0),
    .pll_lock         (pll_lock),
    .test_clk         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  `include "control_outputs.svh"

  int unknown [CONTROLS];
  int core_edges = 0;

  always @(posedge clk_out_north) if (core_rst_n) core_edges++;

  // Release the bus reset on fe_clk, where it is sampled
  initial begin
    repeat (RESET_CYCLES) @(posedge fe_clk);
    #(FE_PERIOD / 4) fe_rst_n = 1'b1;
  end

  initial begin
    automatic int failed = 0;
    automatic int waited = 0;

    // Release the reference reset, wait for lock, then release the core
    repeat (RESET_CYCLES) @(posedge ref_clk);
    #1 ref_rst_n = 1'b1;
    $display("ref_rst_n released at %0.1f ns", $realtime);
    while (pll_lock !== 1'b1 && waited < LOCK_LIMIT) begin
      @(posedge ref_clk);
      waited++;
    end
    if (pll_lock !== 1'b1) begin
      $display("XCHECK FAIL pll_lock is %b after %0d ref_clk cycles", pll_lock, LOCK_LIMIT);
      $fatal(1, "no lock");
    end
    #1 core_rst_n = 1'b1;
    $display("pll_lock after %0d ref_clk cycles, core_rst_n released at %0.1f ns", waited, $realtime);

    // Wait for the lock gate to open and the core reset to end
    waited = 0;
    while (core_edges < SETTLE_CYCLES && waited < START_LIMIT) begin
      @(posedge ref_clk);
      waited++;
    end
    if (core_edges < SETTLE_CYCLES) begin
      $display("XCHECK FAIL clk_out_north gave %0d edges in %0d ref_clk cycles", core_edges, START_LIMIT);
      $fatal(1, "no core clock");
    end
    $display("core_clk running at %0.1f ns", $realtime);

    // Sample the control outputs in the middle of every fe_clk cycle
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge fe_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) begin
            $display("%s is %b at %0.1f ns", CONTROL_NAME[index], control[index], $realtime);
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
