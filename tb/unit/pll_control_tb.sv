// PLL control unit bench

`timescale 1ns / 1ps

module pll_control_tb;

  localparam realtime REF_HALF = 13.0205;

  logic       ref_clk     = 1'b0;
  logic       ref_rst_n   = 1'b0;
  logic       test_mode   = 1'b0;
  logic       cfg_data    = 1'b0;
  logic       cfg_shift   = 1'b0;
  logic       cfg_load    = 1'b0;
  logic       lock_drop   = 1'b0;
  logic       model_lock;
  logic       pll_lock;
  logic       pll_enable;
  logic       pll_reset;
  logic       pll_bypass;
  logic [6:0] pll_divider;
  logic       lock_stable;
  logic       clk_out;
  int         vco_rises   = 0;
  int         errors      = 0;

  always #(REF_HALF) ref_clk = ~ref_clk;

  pll_control u_dut (
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_rst_n),
    .test_mode     (test_mode),
    .pll_cfg_data  (cfg_data),
    .pll_cfg_shift (cfg_shift),
    .pll_cfg_load  (cfg_load),
    .lock_async    (model_lock && !lock_drop),
    .pll_lock      (pll_lock),
    .pll_enable    (pll_enable),
    .pll_reset     (pll_reset),
    .pll_bypass    (pll_bypass),
    .pll_divider   (pll_divider),
    .lock_stable   (lock_stable)
  );

  core_pll u_pll (
    .ref_clk (ref_clk),
    .enable  (pll_enable),
    .reset   (pll_reset),
    .bypass  (pll_bypass),
    .divider (pll_divider),
    .lock    (model_lock),
    .clk_out (clk_out)
  );

  always @(posedge clk_out) begin
    vco_rises <= vco_rises + 1;
  end

  // Checks and helpers
  task automatic check(input bit ok, input string what);
    if (ok) begin
      $display("pll_control_tb: ok   %s", what);
    end else begin
      errors++;
      $display("pll_control_tb: FAIL %s", what);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge ref_clk);
  endtask

  function automatic logic [9:0] settings_word(input int divider, input bit bypass, input bit reset, input bit enable);
    return {7'(divider), bypass, reset, enable};
  endfunction

  // Shift LSB first, then pulse load; extra_shift also shifts in the load cycle
  task automatic program_word(input logic [9:0] word, input bit extra_shift);
    for (int i = 0; i < 10; i++) begin
      cfg_data  = word[i];
      cfg_shift = 1'b1;
      cycles(1);
    end
    cfg_shift = extra_shift;
    cfg_data  = 1'b1;
    cfg_load  = 1'b1;
    cycles(1);
    cfg_shift = 1'b0;
    cfg_load  = 1'b0;
  endtask

  // Count samples until lock_stable or pll_lock reaches a level
  function automatic logic watched(input bit stable);
    return stable ? lock_stable : pll_lock;
  endfunction

  task automatic wait_level(input bit stable, input logic level, input int limit, output int count);
    count = 0;
    while (watched(stable) !== level && count < limit) begin
      cycles(1);
      count++;
    end
  endtask

  task automatic measure_ratio(output int ratio);
    int start;
    @(posedge ref_clk);
    #0.1;
    start = vco_rises;
    @(posedge ref_clk);
    #0.1;
    ratio = vco_rises - start;
    cycles(1);
  endtask

  task automatic expect_lock(input int divider, input string what);
    int lock_wait;
    int stable_wait;
    int ratio;
    wait_level(1'b0, 1'b1, 200, lock_wait);
    check(pll_lock === 1'b1 && lock_stable === 1'b0, {what, ": lock seen, core still held"});
    wait_level(1'b1, 1'b1, 100, stable_wait);
    check(stable_wait == 16, $sformatf("%s: lock_stable 16 cycles after pll_lock (got %0d)", what, stable_wait));
    measure_ratio(ratio);
    check(ratio == divider, $sformatf("%s: clk_out is ref_clk x %0d (got %0d)", what, divider, ratio));
  endtask

  // Watchdog
  initial begin
    #200000;
    $display("pll_control_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int count;
    int high;
    bit held;
    bit quiet;

    // Reset defaults
    $display("pll_control_tb: reset defaults");
    cycles(4);
    check(pll_enable === 1'b1 && pll_reset === 1'b1 && pll_bypass === 1'b0 && pll_divider === 7'd32,
          "pins in reset: enable 1, reset 1, bypass 0, divider 32");
    check(lock_stable === 1'b0, "lock_stable low in reset");
    ref_rst_n = 1'b1;
    cycles(1);
    high = 0;
    while (pll_reset === 1'b1 && high < 50) begin
      cycles(1);
      high++;
    end
    check(high == 8, $sformatf("PLL reset held 8 cycles after release (got %0d)", high));
    expect_lock(32, "power-up");

    // Load a new divider
    $display("pll_control_tb: load divider 20");
    program_word(settings_word(20, 1'b0, 1'b0, 1'b1), 1'b0);
    check(lock_stable === 1'b0, "lock_stable drops at the load edge");
    quiet = 1'b1;
    for (int i = 0; i < 3; i++) begin
      quiet &= (pll_divider === 7'd32) && (pll_reset === 1'b0);
      cycles(1);
    end
    quiet &= (pll_divider === 7'd32) && (pll_reset === 1'b0);
    check(quiet, "pins unchanged for the 4 quiet cycles");
    cycles(1);
    check(pll_divider === 7'd20 && pll_reset === 1'b1, "divider 20 and PLL reset on the 4th edge after load");
    check(model_lock === 1'b0, "model drops lock at once");
    high = 0;
    while (pll_reset === 1'b1 && high < 50) begin
      cycles(1);
      high++;
    end
    check(high == 8, $sformatf("PLL reset held 8 cycles after load (got %0d)", high));
    expect_lock(20, "divider 20");

    // Shift in the load cycle is not part of the word
    $display("pll_control_tb: load with a shift in the same cycle");
    program_word(settings_word(24, 1'b0, 1'b0, 1'b1), 1'b1);
    check(lock_stable === 1'b0, "load taken");
    wait_level(1'b0, 1'b0, 20, count);
    check(count == 6, $sformatf("pll_lock falls 2 cycles after the PLL reset (got %0d)", count - 4));
    expect_lock(24, "divider 24");

    // Refused loads
    for (int pass = 0; pass < 3; pass++) begin
      int bad;
      bad = (pass == 0) ? 0 : (pass == 1) ? 33 : 127;
      $display("pll_control_tb: refuse divider %0d", bad);
      program_word(settings_word(bad, 1'b0, 1'b0, 1'b1), 1'b0);
      held = 1'b1;
      for (int i = 0; i < 20; i++) begin
        held &= (lock_stable === 1'b1) && (pll_reset === 1'b0) && (pll_divider === 7'd24);
        cycles(1);
      end
      check(held, $sformatf("divider %0d refused, settings and lock kept", bad));
    end

    // Bypass with the PLL disabled
    $display("pll_control_tb: bypass, PLL disabled");
    program_word(settings_word(32, 1'b1, 1'b0, 1'b0), 1'b0);
    wait_level(1'b1, 1'b1, 100, count);
    check(lock_stable === 1'b1 && count == 27, $sformatf("lock_stable 27 cycles after load in bypass (got %0d)", count));
    check(pll_lock === 1'b0 && pll_enable === 1'b0 && pll_bypass === 1'b1, "PLL off, bypass on, no lock");
    measure_ratio(count);
    check(count == 1, $sformatf("clk_out is ref_clk in bypass (got %0d)", count));

    // PLL held in reset by the settings
    $display("pll_control_tb: PLL reset bit set");
    program_word(settings_word(32, 1'b0, 1'b1, 1'b1), 1'b0);
    held = 1'b1;
    cycles(4);
    for (int i = 0; i < 80; i++) begin
      held &= (pll_reset === 1'b1) && (lock_stable === 1'b0) && (pll_lock === 1'b0);
      cycles(1);
    end
    check(held, "reset bit keeps the PLL in reset and the core held");

    // Test mode forces bypass
    $display("pll_control_tb: test mode");
    test_mode = 1'b1;
    #1;
    check(pll_bypass === 1'b1, "test_mode forces bypass");
    test_mode = 1'b0;
    #1;
    check(pll_bypass === 1'b0, "bypass follows settings outside test mode");

    // Lock loss
    $display("pll_control_tb: lock loss");
    program_word(settings_word(16, 1'b0, 1'b0, 1'b1), 1'b0);
    expect_lock(16, "divider 16");
    lock_drop = 1'b1;
    cycles(1);
    lock_drop = 1'b0;
    wait_level(1'b1, 1'b0, 10, count);
    check(count == 2, $sformatf("lock_stable drops 3 edges after lock falls (got %0d)", count + 1));
    expect_lock(16, "after lock loss");

    // Reference reset during operation
    $display("pll_control_tb: reference reset");
    ref_rst_n = 1'b0;
    cycles(1);
    check(lock_stable === 1'b0 && pll_reset === 1'b1 && pll_divider === 7'd32 && pll_enable === 1'b1,
          "reference reset drops lock_stable and restores default pins");
    cycles(3);
    ref_rst_n = 1'b1;
    expect_lock(32, "after reference reset");

    // Load the shift register's reset word
    $display("pll_control_tb: load without a shift after reset");
    cfg_load = 1'b1;
    cycles(1);
    cfg_load = 1'b0;
    check(lock_stable === 1'b0, "load taken");
    wait_level(1'b0, 1'b0, 20, count);
    check(count == 6, $sformatf("pll_lock falls 2 cycles after the PLL reset (got %0d)", count - 4));
    expect_lock(32, "default word");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("pll_control_tb: %0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
