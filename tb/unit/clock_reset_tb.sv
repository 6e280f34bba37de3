// Clock, reset and sample bus unit bench

`timescale 1ns / 1ps

module clock_reset_tb;

  localparam realtime PLL_HALF  = 0.407;
  localparam realtime REF_HALF  = 13.021;
  localparam realtime TEST_HALF = 2.5;
  localparam realtime FE_HALF   = 0.509;
  localparam int      FE_CYCLES = 3000;

  logic pll_clk     = 1'b0;
  logic ref_clk     = 1'b0;
  logic test_clk    = 1'b0;
  logic fe_clk      = 1'b0;
  logic pll_run     = 1'b0;
  logic ref_run     = 1'b0;
  logic test_run    = 1'b0;
  logic test_mode   = 1'b0;
  logic ref_rst_n   = 1'b1;
  logic core_rst_n  = 1'b1;
  logic lock_stable = 1'b0;
  logic core_clk;
  logic core_rst_n_sync;
  logic core_rst_n_logic;
  logic ref_rst_n_sync;
  logic clk_out_north;
  logic clk_out_east;
  int   pll_rises   = 0;
  int   ref_rises   = 0;
  int   core_rises  = 0;
  int   north_rises = 0;
  int   east_rises  = 0;
  int   errors      = 0;
  int   runts       = 0;
  bit   core_done   = 1'b0;
  bit   bus_done    = 1'b0;

  // Clocks
  always begin
    #(PLL_HALF);
    pll_clk = pll_run ? !pll_clk : 1'b0;
  end

  always begin
    #(REF_HALF);
    ref_clk = ref_run ? !ref_clk : 1'b0;
  end

  always begin
    #(TEST_HALF);
    test_clk = test_run ? !test_clk : 1'b0;
  end

  always #(FE_HALF) fe_clk = !fe_clk;

  clock_reset u_dut (
    .pll_clk          (pll_clk),
    .test_clk         (test_clk),
    .test_mode        (test_mode),
    .ref_clk          (ref_clk),
    .ref_rst_n        (ref_rst_n),
    .core_rst_n       (core_rst_n),
    .lock_stable      (lock_stable),
    .core_clk         (core_clk),
    .core_rst_n_sync  (core_rst_n_sync),
    .core_rst_n_logic (core_rst_n_logic),
    .ref_rst_n_sync   (ref_rst_n_sync),
    .clk_out_north    (clk_out_north),
    .clk_out_east     (clk_out_east)
  );

  // Edge counters
  always @(posedge pll_clk) begin
    pll_rises <= pll_rises + 1;
  end

  always @(posedge ref_clk) begin
    ref_rises <= ref_rises + 1;
  end

  always @(posedge core_clk) begin
    core_rises <= core_rises + 1;
  end

  always @(posedge clk_out_north) begin
    north_rises <= north_rises + 1;
  end

  always @(posedge clk_out_east) begin
    east_rises <= east_rises + 1;
  end

  // Flag short core_clk pulses
  realtime core_rise_time = 0.0;
  realtime core_fall_time = 0.0;

  always @(posedge core_clk) begin
    if (core_fall_time > 0.0 && $realtime - core_fall_time < PLL_HALF - 0.002) begin
      runts++;
      $display("clock_reset_tb: short low pulse at %0t", $realtime);
    end
    core_rise_time = $realtime;
  end

  always @(negedge core_clk) begin
    if (core_rise_time > 0.0 && $realtime - core_rise_time < PLL_HALF - 0.002) begin
      runts++;
      $display("clock_reset_tb: short high pulse at %0t", $realtime);
    end
    core_fall_time = $realtime;
  end

  // Gate enable at the lock gate
  wire gate_clk         = u_dut.u_lock_gate.clk;
  wire gate_enable      = u_dut.u_lock_gate.enable;
  wire gate_test_enable = u_dut.u_lock_gate.test_enable;

  // Check each enable change against the selected clock
  // The enable must change at the time of a rising edge of the selected clock
  // (the bench has no cell delays), because a change between edges can cut a
  // gated pulse in silicon. Changes while the source is stopped or the test
  // enable holds the gate open are not sampled by the gate, so they are skipped.
  localparam realtime CLOCK_TO_Q = 0.0;

  realtime source_rise_time = -1.0;
  int      enable_changes   = 0;
  int      enable_misses    = 0;

  always @(posedge gate_clk) begin
    source_rise_time = $realtime;
  end

  task automatic check_enable_change(input realtime changed);
    #0.001;
    enable_changes++;
    if (source_rise_time < 0.0 || changed - source_rise_time > CLOCK_TO_Q) begin
      enable_misses++;
      $display("clock_reset_tb: gate enable changed to %b at %0.3f ns, %0.0f ps after the last rising edge of the selected clock",
               gate_enable, changed, (changed - source_rise_time) * 1000.0);
    end
  endtask

  always @(gate_enable) begin
    if (pll_run && gate_test_enable === 1'b0) begin
      fork
        check_enable_change($realtime);
      join_none
    end
  end

  // Measure every high pulse of the gated clocks after time zero
  realtime core_high_start  = 0.0;
  realtime north_high_start = 0.0;
  realtime east_high_start  = 0.0;
  int      high_pulses      = 0;
  int      broken_pulses    = 0;

  task automatic check_high_pulse(input realtime started, input string name);
    realtime width;
    realtime expected;
    if (started > 0.0) begin
      width = $realtime - started;
      expected = test_mode ? TEST_HALF : PLL_HALF;
      high_pulses++;
      if (width < expected - 0.001 || width > expected + 0.001) begin
        broken_pulses++;
        $display("clock_reset_tb: %s high for %0.0f ps up to %0.3f ns, the selected clock for %0.0f ps",
                 name, width * 1000.0, $realtime, expected * 1000.0);
      end
    end
  endtask

  always @(posedge core_clk) begin
    core_high_start = $realtime;
  end

  always @(negedge core_clk) begin
    check_high_pulse(core_high_start, "core_clk");
  end

  always @(posedge clk_out_north) begin
    north_high_start = $realtime;
  end

  always @(negedge clk_out_north) begin
    check_high_pulse(north_high_start, "clk_out_north");
  end

  always @(posedge clk_out_east) begin
    east_high_start = $realtime;
  end

  always @(negedge clk_out_east) begin
    check_high_pulse(east_high_start, "clk_out_east");
  end

  // Checks and helpers
  task automatic check(input bit ok, input string what);
    if (ok) begin
      $display("clock_reset_tb: ok   %s", what);
    end else begin
      errors++;
      $display("clock_reset_tb: FAIL %s", what);
    end
  endtask

  task automatic pll_cycles(input int count);
    repeat (count) @(negedge pll_clk);
  endtask

  // Change lock_stable just after a reference edge, as its register does
  task automatic set_lock_stable(input logic level);
    @(posedge ref_clk);
    #0.1;
    lock_stable = level;
  endtask

  // Count source edges up to the first gated edge, then gated edges up to each reset release
  task automatic expect_gate_opens(input string what);
    int start;
    int opened;
    set_lock_stable(1'b1);
    start = pll_rises;
    @(posedge core_clk);
    #0.001;
    check(pll_rises - start == 3, $sformatf("%s: gate opens on the 3rd source edge (got %0d)", what, pll_rises - start));
    opened = core_rises - 1;
    check(core_rst_n_sync === 1'b0, {what, ": core still in reset when the gate opens"});
    if (core_rst_n_sync !== 1'b1) begin
      @(posedge core_rst_n_sync);
    end
    #0.001;
    check(core_rises - opened == 2, $sformatf("%s: core_rst_n_sync released on the 2nd gated edge (got %0d)", what, core_rises - opened));
    if (core_rst_n_logic !== 1'b1) begin
      @(posedge core_rst_n_logic);
    end
    #0.001;
    check(core_rises - opened == 3, $sformatf("%s: core_rst_n_logic released on the 3rd gated edge (got %0d)", what, core_rises - opened));
  endtask

  task automatic release_ref_reset();
    int ref_edges;
    @(negedge ref_clk);
    ref_rst_n = 1'b1;
    ref_edges = 0;
    while (ref_rst_n_sync !== 1'b1 && ref_edges < 10) begin
      @(posedge ref_clk);
      #0.001;
      ref_edges++;
    end
    check(ref_edges == 6, $sformatf("ref_rst_n_sync released on the 6th ref_clk edge (got %0d)", ref_edges));
  endtask

  // Wait for relock after ref_rst_n_sync rises
  // With the PLL model, pll_control raises lock_stable 42 ref_clk edges after
  // that release, and expect_gate_opens takes the last of them.
  task automatic wait_for_relock();
    repeat (41) @(posedge ref_clk);
  endtask

  // Assert ref_rst_n now, then release it and relock as pll_control would
  task automatic reference_reset(input string what);
    int core_start;
    int forwarded_start;
    int ref_start;

    ref_rst_n = 1'b0;
    core_start = core_rises;
    forwarded_start = north_rises + east_rises;
    ref_start = ref_rises;
    #0.001;
    check(core_rst_n_sync === 1'b0, {what, ": core_rst_n_sync asserted at once"});

    // Let the gate pass its last two pulses
    pll_cycles(10);
    check(core_rises - core_start == 2 && north_rises + east_rises - forwarded_start == 4,
          $sformatf("%s: gate passes 2 more core_clk and forwarded pulses (got %0d)", what, core_rises - core_start));
    check(core_clk === 1'b0 && clk_out_north === 1'b0 && clk_out_east === 1'b0,
          {what, ": core_clk and the forwarded clocks stopped low"});

    // Expect ref_rst_n_sync on the 4th reference edge
    while (ref_rst_n_sync !== 1'b0 && ref_rises - ref_start < 10) begin
      @(posedge ref_clk);
      #0.001;
    end
    check(ref_rises - ref_start == 4,
          $sformatf("%s: ref_rst_n_sync asserted on the 4th ref_clk edge (got %0d)", what, ref_rises - ref_start));

    // Drop lock_stable on the next edge, as pll_control does
    set_lock_stable(1'b0);

    // Release after eight ref_clk cycles and relock
    while (ref_rises - ref_start < 8) begin
      @(posedge ref_clk);
    end
    release_ref_reset();
    wait_for_relock();
    expect_gate_opens(what);
  endtask

  // Watchdog
  initial begin
    #100000;
    $display("clock_reset_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Core clock and resets
  initial begin
    int start;
    int pll_start;
    realtime ref_reset_delays [6];

    ref_reset_delays = '{0.001, PLL_HALF / 2, PLL_HALF * 1.5,
                         2 * PLL_HALF - 0.050, 2 * PLL_HALF - 0.010, 2 * PLL_HALF - 0.001};

    $display("clock_reset_tb: resets with every clock stopped");
    #1;
    ref_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #0.001;
    check(core_rst_n_sync === 1'b0, "core_rst_n_sync asserted without a clock edge");

    // Count from here, ignoring edges that a simulator may see at time zero
    pll_rises = 0;
    ref_rises = 0;
    core_rises = 0;
    north_rises = 0;
    east_rises = 0;

    $display("clock_reset_tb: gate closed before lock");
    pll_run = 1'b1;
    ref_run = 1'b1;
    pll_cycles(50);
    check(core_rises <= 2 && north_rises == core_rises && east_rises == core_rises,
          $sformatf("at most 2 core_clk and forwarded pulses at power-up (got %0d)", core_rises));
    start = core_rises;

    // Hold the reference reset for eight ref_clk cycles
    while (ref_rises < 8) begin
      @(posedge ref_clk);
    end
    #0.001;
    check(ref_rst_n_sync === 1'b0, "ref_rst_n_sync asserted with ref_clk running");
    check(core_rises == start && north_rises == core_rises && east_rises == core_rises,
          "no further core or forwarded clock edges before lock");

    $display("clock_reset_tb: reference reset release");
    release_ref_reset();
    #3.3;
    core_rst_n = 1'b1;
    pll_cycles(40);
    check(core_rst_n_sync === 1'b0 && core_rises == start, "core held and gated until lock_stable");

    $display("clock_reset_tb: lock stable");
    wait_for_relock();
    expect_gate_opens("first lock");
    start = core_rises;
    pll_start = pll_rises;
    pll_cycles(100);
    check(core_rises - start == pll_rises - pll_start, "core_clk runs with the source");
    check(north_rises == core_rises && east_rises == core_rises, "forwarded clocks follow core_clk");

    $display("clock_reset_tb: lock lost");
    @(posedge ref_clk);
    #0.1;
    start = core_rises;
    lock_stable = 1'b0;
    #0.001;
    check(core_rst_n_sync === 1'b0, "core_rst_n_sync asserted at once when lock_stable falls");
    pll_cycles(30);
    check(core_rises - start == 2, $sformatf("gate closes after 2 more core_clk edges (got %0d)", core_rises - start));
    check(core_rst_n_logic === 1'b0, "core_rst_n_logic asserted before the gate closes");
    expect_gate_opens("relock");

    $display("clock_reset_tb: core reset with the source stopped");
    pll_cycles(5);
    pll_run = 1'b0;
    #5;
    start = core_rises;
    core_rst_n = 1'b0;
    #0.001;
    check(core_rst_n_sync === 1'b0, "core_rst_n asserts core_rst_n_sync without a clock");
    #5;
    core_rst_n = 1'b1;
    #5;
    pll_run = 1'b1;
    @(posedge core_clk);
    #0.001;
    check(core_rst_n_logic === 1'b0, "core_rst_n_logic takes the reset on the first edge after restart");
    @(posedge core_rst_n_sync);
    #0.001;
    check(core_rises - start == 2, $sformatf("core_rst_n_sync released on the 2nd edge after restart (got %0d)", core_rises - start));

    $display("clock_reset_tb: reference reset while running");
    pll_cycles(20);
    #0.2;
    reference_reset("reference reset while running");

    $display("clock_reset_tb: reference reset between source edges");
    foreach (ref_reset_delays[phase]) begin
      string   label;
      realtime rise_time;
      int      changes;
      int      misses;
      int      pulses;
      int      broken;

      // Assert ref_rst_n at the given delay after a rising edge
      pll_cycles(5);
      changes = enable_changes;
      misses = enable_misses;
      pulses = high_pulses;
      broken = broken_pulses;
      @(posedge pll_clk);
      rise_time = $realtime;
      #(ref_reset_delays[phase]);
      label = $sformatf("ref_rst_n %0.0f ps after a pll_clk rise", ($realtime - rise_time) * 1000.0);
      $display("clock_reset_tb: %s", label);
      reference_reset(label);

      // Count the enable changes and pulses of this reset
      pll_cycles(5);
      check(enable_changes - changes >= 2 && enable_misses == misses,
            $sformatf("%s: gate enable changed only on rising edges of pll_clk (%0d changes, %0d between edges)",
                      label, enable_changes - changes, enable_misses - misses));
      check(high_pulses > pulses && broken_pulses == broken,
            $sformatf("%s: every high pulse of core_clk, clk_out_north and clk_out_east whole (%0d pulses, %0d cut)",
                      label, high_pulses - pulses, broken_pulses - broken));
    end

    $display("clock_reset_tb: test mode");
    pll_cycles(10);
    pll_run = 1'b0;
    ref_run = 1'b0;
    #5;
    test_mode = 1'b1;
    #5;
    lock_stable = 1'b0;
    #0.001;
    check(core_rst_n_sync === 1'b1, "lock_stable does not reset the core in test mode");
    test_run = 1'b1;
    start = core_rises;
    repeat (20) @(negedge test_clk);
    check(core_rises - start == 20 && north_rises == core_rises && east_rises == core_rises,
          "core_clk and forwarded clocks follow test_clk with lock_stable low");
    core_rst_n = 1'b0;
    #0.001;
    check(core_rst_n_sync === 1'b0, "core_rst_n_sync follows the pin low");
    @(negedge test_clk);
    check(core_rst_n_logic === 1'b0, "core_rst_n_logic follows one test_clk edge later");
    core_rst_n = 1'b1;
    #0.001;
    check(core_rst_n_sync === 1'b1, "core_rst_n_sync follows the pin high without a clock");
    ref_rst_n = 1'b0;
    #0.001;
    check(ref_rst_n_sync === 1'b0 && core_rst_n_sync === 1'b1, "ref_rst_n_sync follows its pin and leaves the core reset");
    ref_rst_n = 1'b1;
    #0.001;
    check(ref_rst_n_sync === 1'b1, "ref_rst_n_sync follows the pin high");
    @(negedge test_clk);
    test_run = 1'b0;
    #10;
    check(runts == 0, $sformatf("no short core_clk pulses (got %0d)", runts));
    check(enable_changes > 0 && enable_misses == 0,
          $sformatf("gate enable changed only on rising edges of the selected clock over the bench (%0d changes, %0d between edges)",
                    enable_changes, enable_misses));
    check(high_pulses > 0 && broken_pulses == 0,
          $sformatf("every high pulse of core_clk, clk_out_north and clk_out_east whole over the bench (%0d pulses, %0d cut)",
                    high_pulses, broken_pulses));
    core_done = 1'b1;
  end

  // Sample bus: three stations as the top connects them
  logic         sample_in_valid = 1'b0;
  logic [447:0] sample_in_data  = '0;
  logic         fe_rst_n        = 1'b0;
  logic         station1_valid;
  logic         station2_valid;
  logic         sample_out_valid;
  logic [447:0] station1_data;
  logic [447:0] station2_data;
  logic [447:0] sample_out_data;
  logic         fe_rst_n_q;

  sample_station u_station1 (
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_rst_n),
    .fe_rst_n_q (fe_rst_n_q),
    .clear_n    (fe_rst_n_q),
    .in_valid   (sample_in_valid),
    .in_data    (sample_in_data),
    .out_valid  (station1_valid),
    .out_data   (station1_data)
  );

  sample_station u_station2 (
    .fe_clk     (fe_clk),
    .fe_rst_n   (1'b1),
    .fe_rst_n_q (),
    .clear_n    (fe_rst_n_q),
    .in_valid   (station1_valid),
    .in_data    (station1_data),
    .out_valid  (station2_valid),
    .out_data   (station2_data)
  );

  sample_station u_station3 (
    .fe_clk     (fe_clk),
    .fe_rst_n   (1'b1),
    .fe_rst_n_q (),
    .clear_n    (fe_rst_n_q),
    .in_valid   (station2_valid),
    .in_data    (station2_data),
    .out_valid  (sample_out_valid),
    .out_data   (sample_out_data)
  );

  // Inputs as sampled on each edge
  logic         sent_valid [FE_CYCLES];
  logic         sent_rst_n [FE_CYCLES];
  logic [447:0] sent_data  [FE_CYCLES];

  function automatic logic [447:0] random_sample();
    logic [447:0] word;
    for (int i = 0; i < 14; i++) begin
      word[i*32 +: 32] = $urandom;
    end
    return word;
  endfunction

  initial begin
    int mismatches;
    int late_clears;
    int delivered;
    int carried;
    bit expected;

    $display("clock_reset_tb: sample bus, %0d fe_clk cycles", FE_CYCLES);
    mismatches = 0;
    late_clears = 0;
    delivered = 0;
    carried = 0;
    for (int edge_index = 0; edge_index < FE_CYCLES; edge_index++) begin
      // Present the next sample and reset level
      @(negedge fe_clk);
      if (edge_index >= 4) begin
        expected = sent_valid[edge_index-3] && sent_rst_n[edge_index-4] && sent_rst_n[edge_index-3] && sent_rst_n[edge_index-2];
        if (sample_out_valid !== expected) begin
          mismatches++;
        end else if (expected && sample_out_data !== sent_data[edge_index-3]) begin
          mismatches++;
        end
        if (!sent_rst_n[edge_index-2] && (station1_valid || station2_valid || sample_out_valid)) begin
          late_clears++;
        end
        if (expected) begin
          delivered++;
        end
        if (expected && edge_index >= 5 && !sent_rst_n[edge_index-5]) begin
          carried++;
        end
      end
      sample_in_valid = ($urandom % 4) != 0;
      sample_in_data  = random_sample();
      if (edge_index < 3) begin
        fe_rst_n = 1'b0;
      end else if (edge_index < FE_CYCLES / 2) begin
        fe_rst_n = ($urandom % 16) != 0;
      end else begin
        fe_rst_n = (edge_index % 7) != 0;
      end
      sent_valid[edge_index] = sample_in_valid;
      sent_rst_n[edge_index] = fe_rst_n;
      sent_data[edge_index]  = sample_in_data;
    end
    check(mismatches == 0, $sformatf("outputs match three cycles pin to pin with fe_rst_n clears (%0d mismatches)", mismatches));
    check(late_clears == 0, $sformatf("every station valid clear on the edge after fe_rst_n is sampled low (%0d misses)", late_clears));
    check(delivered > FE_CYCLES / 2, $sformatf("%0d samples delivered", delivered));
    check(carried > 10, $sformatf("%0d samples carried from the first cycle after fe_rst_n rose", carried));
    bus_done = 1'b1;
  end

  // Verdict
  initial begin
    wait (core_done && bus_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("clock_reset_tb: %0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
