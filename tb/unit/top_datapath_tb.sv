// Top datapath bench with partition stand-ins

`timescale 1ns / 1ps

module top_datapath_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 2048;

  logic         chest_valid;
  logic         chest_ready;
  logic [511:0] chest_data;
  logic         chest_first;
  logic         chest_last;
  logic         clk_out_north;
  logic         csi_valid;
  logic         csi_ready;
  logic [127:0] csi_data;
  logic         csi_last;
  logic         clk_out_east;
  logic         sample_in_valid = 1'b0;
  logic [447:0] sample_in_data = '0;
  logic         fe_clk = 1'b0;
  logic         fe_rst_n = 1'b0;
  logic         sample_out_valid;
  logic [447:0] sample_out_data;
  logic         ref_clk = 1'b0;
  logic         ref_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         pll_cfg_data = 1'b0;
  logic         pll_cfg_shift = 1'b0;
  logic         pll_cfg_load = 1'b0;
  logic         pll_lock;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  logic [513:0] beats [MAX_BEATS];
  logic [127:0] expected [MAX_WORDS];
  int           beat_count;
  int           word_count;
  int           received;
  int           failures;
  int           cycle;
  int           hold_cycles;

  // Run the core from test_clk, which test_mode selects
  always #2 test_clk = ~test_clk;
  always #13 ref_clk = ~ref_clk;
  always #1 fe_clk = ~fe_clk;

  fils_csi dut (.*);

  // Check every report beat
  // csi_ready stays low at first, so that the report buffer fills and the
  // engine has to wait for a slot.
  always @(negedge test_clk) begin
    cycle++;
    csi_ready = cycle > hold_cycles && $urandom_range(0, 2) != 0;
    #0.1;
    if (core_rst_n && csi_valid && csi_ready) begin
      if (received >= word_count) begin
        $display("top: report beat %0d was not expected", received);
        failures++;
      end else if (csi_data !== expected[received] || csi_last !== (received % 17 == 16)) begin
        $display("top: report %0d beat %0d got %032x last %0d expected %032x",
                 received / 17, received % 17, csi_data, csi_last, expected[received]);
        failures++;
      end
      received++;
      if (received % 17 == 0) begin
        $display("top: report %0d received, %0d failures so far", received / 17 - 1, failures);
      end
    end
  end

  initial begin
    string folder;
    int    file;
    bit    took;
    logic [15:0]  head;
    logic [511:0] body;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("hold_csi=%d", hold_cycles)) begin
      hold_cycles = 30000;
    end
    file = $fopen({folder, "/top_beats.hex"}, "r");
    beat_count = 0;
    while (beat_count < MAX_BEATS && $fscanf(file, "%h %h", head, body) == 2) begin
      beats[beat_count] = {head[4], head[0], body};
      beat_count++;
    end
    $fclose(file);
    file = $fopen({folder, "/top_reports.hex"}, "r");
    word_count = 0;
    while (word_count < MAX_WORDS && $fscanf(file, "%h", expected[word_count]) == 1) begin
      word_count++;
    end
    $fclose(file);
    $display("top: %0d beats, expecting %0d reports", beat_count, word_count / 17);

    chest_valid = 1'b0;
    received    = 0;
    repeat (5) @(negedge test_clk);
    ref_rst_n  = 1'b1;
    fe_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    repeat (5) @(negedge test_clk);

    for (int n = 0; n < beat_count; n++) begin
      repeat ($urandom_range(0, 2)) @(negedge test_clk);
      chest_valid = 1'b1;
      {chest_first, chest_last, chest_data} = beats[n];
      do begin
        #0.2;
        took = chest_ready;
        @(negedge test_clk);
      end while (!took);
      chest_valid = 1'b0;
    end
    $display("top: all beats taken at cycle %0d, %0d report beats seen", cycle, received);

    fork
      wait (received >= word_count);
      repeat (hold_cycles + 200000) @(negedge test_clk);
    join_any
    repeat (50) @(negedge test_clk);

    if (received != word_count) begin
      $display("top: received %0d report beats of %0d", received, word_count);
      failures++;
    end
    $display("top: %0d failures", failures);
    if (failures != 0) begin
      $fatal(1, "top: FAIL");
    end
    $display("top: PASS");
    $finish;
  end

endmodule
