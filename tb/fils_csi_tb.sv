// Top bench

`timescale 1ns / 1ps

module fils_csi_tb;

  // Operations of tests/cases/fils_csi/*/ops.hex
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_CHEST      = 8'h01;
  localparam logic [7:0] OP_IDLE       = 8'h02;
  localparam logic [7:0] OP_WAIT_CSI   = 8'h03;
  localparam logic [7:0] OP_CORE_RESET = 8'h04;
  localparam logic [7:0] OP_REF_RESET  = 8'h05;
  localparam logic [7:0] OP_PLL_LOAD   = 8'h06;
  localparam logic [7:0] OP_CSI_MODE   = 8'h07;
  localparam logic [7:0] OP_FE_RESET   = 8'h08;
  localparam logic [7:0] OP_SELECT     = 8'h09;
  localparam logic [7:0] OP_PERIOD     = 8'h0A;
  localparam logic [7:0] OP_MARK       = 8'h0B;
  localparam logic [7:0] OP_INFO       = 8'h0D;
  localparam logic [7:0] OP_PHASE      = 8'h0E;

  localparam int FLAG_STALL   = 0;
  localparam int FLAG_REFUSED = 1;

  localparam int INFO_CSI_BEATS = 1;

  localparam int CSI_READY_HIGH   = 0;
  localparam int CSI_READY_LOW    = 1;
  localparam int CSI_READY_RANDOM = 2;

  localparam int OPS_DEPTH   = 1024;
  localparam int CHEST_DEPTH = 4096;
  localparam int CSI_DEPTH   = 2048;

  localparam real FE_PERIOD_NS = 1.0172;

  // Longest wait for one operation, in core_clk cycles, and for the whole run, in ns
  localparam int  WAIT_LIMIT = 400000;
  localparam real RUN_LIMIT_NS = 6.0e5;

  localparam int PROGRESS_CYCLES = 25000;

  localparam int MISMATCH_LIMIT = 8;

  real   ref_period_ns = 26.041;
  string test_name;
  string folder;
  int    seed = 1;

  logic         ref_clk = 1'b0;
  logic         fe_clk  = 1'b0;
  logic         test_clk = 1'b0;
  logic         ref_rst_n = 1'b1;
  logic         core_rst_n = 1'b1;
  logic         fe_rst_n = 1'b0;

  logic         chest_valid = 1'b0;
  logic         chest_first = 1'b0;
  logic         chest_last  = 1'b0;
  logic [511:0] chest_data  = '0;
  logic         chest_ready;
  logic         clk_out_north;
  logic         csi_valid;
  logic         csi_last;
  logic [127:0] csi_data;
  logic         csi_ready = 1'b0;
  logic         clk_out_east;
  logic         sample_in_valid = 1'b0;
  logic [447:0] sample_in_data = '0;
  logic         sample_out_valid;
  logic [447:0] sample_out_data;
  logic         pll_cfg_data  = 1'b0;
  logic         pll_cfg_shift = 1'b0;
  logic         pll_cfg_load  = 1'b0;
  logic         pll_lock;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [39:0]  scan_in   = '0;
  logic [39:0]  scan_out;

  fils_csi dut (
    .chest_valid      (chest_valid),
    .chest_first      (chest_first),
    .chest_last       (chest_last),
    .chest_data       (chest_data),
    .chest_ready      (chest_ready),
    .clk_out_north    (clk_out_north),
    .csi_valid        (csi_valid),
    .csi_last         (csi_last),
    .csi_data         (csi_data),
    .csi_ready        (csi_ready),
    .clk_out_east     (clk_out_east),
    .sample_in_valid  (sample_in_valid),
    .sample_in_data   (sample_in_data),
    .fe_clk           (fe_clk),
    .fe_rst_n         (fe_rst_n),
    .sample_out_valid (sample_out_valid),
    .sample_out_data  (sample_out_data),
    .ref_clk          (ref_clk),
    .ref_rst_n        (ref_rst_n),
    .core_rst_n       (core_rst_n),
    .pll_cfg_data     (pll_cfg_data),
    .pll_cfg_shift    (pll_cfg_shift),
    .pll_cfg_load     (pll_cfg_load),
    .pll_lock         (pll_lock),
    .test_clk         (test_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Case files
  logic [63:0]  ops       [0:OPS_DEPTH-1];
  logic [513:0] chest_mem [0:CHEST_DEPTH-1];
  logic [128:0] csi_mem   [0:CSI_DEPTH-1];

  // Bench state
  longint core_cycle = 0;
  bit     started = 1'b0;
  int     mismatches = 0;
  int     chest_next = 0;
  int     chest_taken = 0;
  bit     chest_xfer = 1'b0;
  int     csi_total = 0;
  int     csi_got = 0;
  int     csi_mode = CSI_READY_HIGH;
  int     reports_done = 0;
  int     report_beat = 0;
  int     report_number = 0;
  logic [127:0] last_header = '0;
  bit     csi_held = 1'b0;
  logic [128:0] csi_held_word;
  longint mark_cycle = 0;
  int     mark_reports = 0;
  int     mark_beats = 0;

  // Inputs change 100 ps after an edge, away from every sampling point
  localparam real DRIVE_DELAY_NS = 0.1;

  task automatic tick_north();
    @(posedge clk_out_north);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic tick_east();
    @(posedge clk_out_east);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic tick_fe();
    @(posedge fe_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic tick_ref();
    @(posedge ref_clk);
    #(DRIVE_DELAY_NS);
  endtask

  // Report a failure and stop
  task automatic fail(input string message);
    $display("BENCH FAIL %s: core cycle %0d: %s", test_name, core_cycle, message);
    $fatal(1, "BENCH FAIL %s: %s", test_name, message);
  endtask

  // Count a data mismatch, stop after a few
  task automatic mismatch(input string message);
    $display("BENCH FAIL %s: core cycle %0d: %s", test_name, core_cycle, message);
    mismatches++;
    if (mismatches >= MISMATCH_LIMIT) begin
      $fatal(1, "BENCH FAIL %s: %0d mismatches", test_name, mismatches);
    end
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", ref_period_ns)) begin
      ref_period_ns = 26.041;
    end
    forever begin
      #(ref_period_ns / 2.0) ref_clk = ~ref_clk;
    end
  end

  initial begin
    #0.3;
    forever begin
      #(FE_PERIOD_NS / 2.0) fe_clk = ~fe_clk;
    end
  end

  always @(posedge clk_out_north) begin
    core_cycle <= core_cycle + 1;
  end

  // Progress
  int    phase = 0;
  int    step = 0;
  string step_name = "power-up";

  always @(posedge clk_out_north) begin
    if (core_cycle > 0 && core_cycle % PROGRESS_CYCLES == 0) begin
      $display("[%0d] phase %0d, step %0d (%s): %0d input beats taken, %0d of %0d report beats",
               core_cycle, phase, step, step_name, chest_taken, csi_got, csi_total);
    end
  end

  // Watchdog
  initial begin
    #(RUN_LIMIT_NS);
    fail("watchdog: the run did not end");
  end

  // The core domain is in reset from either reset pin until lock returns
  logic core_held;

  bit pll_restarting = 1'b0;

  assign core_held = (core_rst_n === 1'b0) || (ref_rst_n === 1'b0) || (pll_lock !== 1'b1) || pll_restarting;

  // Input beats
  always @(posedge clk_out_north) begin
    if (started && core_held && chest_ready !== 1'b0) begin
      fail("chest_ready is high while the core is in reset");
    end
    if (started && !core_held && $isunknown(chest_ready)) begin
      fail("chest_ready is unknown");
    end
    chest_xfer = !core_held && chest_valid && chest_ready === 1'b1;
    if (chest_xfer) begin
      chest_taken++;
    end
  end

  // Report beats
  always @(posedge clk_out_east) begin
    logic [128:0] got;
    logic [128:0] expected;
    got = {csi_last, csi_data};
    if (started && core_held) begin
      if (csi_valid !== 1'b0) begin
        fail("csi_valid is high while the core is in reset");
      end
      if (report_beat != 0) begin
        $display("[%0d] report %0d ended by reset after %0d beats", core_cycle, report_number, report_beat);
        report_beat = 0;
        report_number++;
      end
      csi_held = 1'b0;
    end else if (started) begin
      if ($isunknown(csi_valid)) begin
        fail("csi_valid is unknown");
      end
      if (csi_held && (csi_valid !== 1'b1 || got !== csi_held_word)) begin
        fail("csi_ beat changed or dropped before it was taken");
      end
      csi_held = csi_valid && !csi_ready;
      csi_held_word = got;
      if (csi_valid && csi_ready) begin
        if (csi_got >= csi_total) begin
          fail($sformatf("unexpected report beat %h (last %b)", csi_data, csi_last));
        end
        expected = csi_mem[csi_got];
        if (got !== expected) begin
          mismatch($sformatf("report %0d beat %0d: expected %h last %b, got %h last %b",
                             report_number, report_beat, expected[127:0], expected[128], csi_data, csi_last));
        end
        if (report_beat == 0) begin
          last_header = csi_data;
        end
        csi_got++;
        report_beat++;
        if (csi_last) begin
          if (report_beat != 17) begin
            fail($sformatf("report %0d has %0d beats", report_number, report_beat));
          end
          $display("[%0d] report %0d: errors %0d group %0d rank %0d beams %0d %0d %0d %0d occasion %0d",
                   core_cycle, report_number, last_header[7:0], last_header[11:8], last_header[12],
                   last_header[23:16], last_header[31:24], last_header[39:32], last_header[47:40],
                   last_header[63:48]);
          report_beat = 0;
          report_number++;
          reports_done++;
        end else if (report_beat >= 17) begin
          fail($sformatf("report %0d runs past 17 beats", report_number));
        end
      end
    end
  end

  // Report backpressure
  initial begin
    #0.01;
    void'($urandom(seed + 2));
    forever begin
      tick_east();
      case (csi_mode)
        CSI_READY_LOW: csi_ready = 1'b0;
        CSI_READY_RANDOM: csi_ready = ($urandom_range(0, 2) != 0);
        default: csi_ready = 1'b1;
      endcase
    end
  end

  // Sample bus
  // Station valid bits clear on the edge after the one that samples fe_rst_n low.
  logic         station_valid [1:3];
  logic [447:0] station_data  [1:3];
  logic         fe_reset_seen = 1'b0;
  bit           sample_checking = 1'b0;
  int           sample_force = 0;
  longint       samples_checked = 0;
  longint       fe_cycle = 0;

  always @(posedge fe_clk) begin
    fe_cycle++;

    // Compare the east end with the stations' expected contents
    if (sample_checking) begin
      if (sample_out_valid !== station_valid[3]) begin
        mismatch($sformatf("fe cycle %0d: sample_out_valid %b, expected %b", fe_cycle, sample_out_valid, station_valid[3]));
      end else if (station_valid[3] && sample_out_data !== station_data[3]) begin
        mismatch($sformatf("fe cycle %0d: sample_out_data %h, expected %h", fe_cycle, sample_out_data, station_data[3]));
      end else if (station_valid[3]) begin
        samples_checked++;
      end
    end

    // Step the expected stations
    if (!fe_reset_seen) begin
      station_valid[1] = 1'b0;
      station_valid[2] = 1'b0;
      station_valid[3] = 1'b0;
      if (fe_rst_n === 1'b1) begin
        sample_checking = 1'b1;
      end
    end else begin
      station_valid[3] = station_valid[2];
      station_data[3]  = station_data[2];
      station_valid[2] = station_valid[1];
      station_data[2]  = station_data[1];
      station_valid[1] = sample_in_valid;
      station_data[1]  = sample_in_data;
    end
    fe_reset_seen = fe_rst_n;
  end

  // Random samples, with valid forced high around the end of a sample-bus reset
  initial begin
    #0.01;
    void'($urandom(seed + 3));
    forever begin
      tick_fe();
      for (int word = 0; word < 14; word++) begin
        sample_in_data[32 * word +: 32] = $urandom;
      end
      sample_in_valid = (sample_force > 0) || ($urandom_range(0, 3) != 0);
      if (sample_force > 0) begin
        sample_force--;
      end
    end
  end

  // Send input beats from the case
  task automatic send_chest(input int count, input bit stall);
    logic [513:0] word;
    int waited;
    for (int beat = 0; beat < count; beat++) begin
      if (stall) begin
        while ($urandom_range(0, 3) == 0) begin
          chest_valid = 1'b0;
          tick_north();
        end
      end
      word = chest_mem[chest_next];
      chest_valid = 1'b1;
      chest_data  = word[511:0];
      chest_first = word[512];
      chest_last  = word[513];
      chest_next++;
      waited = 0;
      do begin
        tick_north();
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("chest_ready stayed low (input beat %0d)", chest_next - 1));
        end
      end while (!chest_xfer);
    end
    chest_valid = 1'b0;
    chest_first = 1'b0;
    chest_last  = 1'b0;
  endtask

  task automatic wait_csi(input int count);
    int waited = 0;
    while (csi_got < count) begin
      tick_east();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("only %0d of %0d report beats arrived", csi_got, count));
      end
    end
  endtask

  // Resets fall between two edges and rise at an arbitrary time
  // The next operation starts at once, so its first beat is offered during the reset.
  task automatic core_reset(input int nanoseconds);
    core_rst_n = 1'b0;
    $display("[%0d] core reset after input beat %0d, report beat %0d", core_cycle, chest_next, csi_got);
    fork
      begin
        #(nanoseconds);
        core_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic ref_reset(input int nanoseconds);
    ref_rst_n = 1'b0;
    $display("[%0d] ref_rst_n asserted after input beat %0d, report beat %0d", core_cycle, chest_next, csi_got);
    fork
      begin
        #(nanoseconds);
        ref_rst_n = 1'b1;
      end
    join_none
  endtask

  // Shift a settings word in on ref_clk, low bit first, then load it
  task automatic pll_load(input int bits, input logic [31:0] value, input bit refused);
    $display("[%0d] PLL settings %h loaded, divider %0d, %s", core_cycle, value, value[9:3],
             refused ? "to be refused" : "to be taken");
    for (int bit_number = 0; bit_number < bits; bit_number++) begin
      tick_ref();
      pll_cfg_data  = value[bit_number];
      pll_cfg_shift = 1'b1;
    end
    tick_ref();
    pll_cfg_shift = 1'b0;
    pll_cfg_load  = 1'b1;
    tick_ref();
    pll_restarting = !refused;
    pll_cfg_load  = 1'b0;
    pll_cfg_data  = 1'b0;

    // A taken load drops lock within a few cycles, a refused one never
    if (refused) begin
      repeat (24) begin
        tick_ref();
        if (pll_lock !== 1'b1) begin
          fail("pll_lock fell after a load that must be refused");
        end
      end
    end else begin
      wait_unlock();
      pll_restarting = 1'b0;
    end
  endtask

  task automatic wait_unlock();
    realtime start = $realtime;
    while (pll_lock !== 1'b0) begin
      tick_ref();
      if ($realtime - start > 2000.0) begin
        fail("pll_lock did not fall after a taken load");
      end
    end
  endtask

  task automatic wait_lock();
    realtime start = $realtime;
    while (pll_lock !== 1'b1) begin
      tick_ref();
      if ($realtime - start > 200000.0) begin
        fail("pll_lock did not rise");
      end
    end
  endtask

  // Average core_clk period against an expected value in ps, within 1%
  task automatic check_period(input int expected_ps);
    realtime first;
    realtime period_ps;
    @(posedge clk_out_north);
    first = $realtime;
    repeat (64) @(posedge clk_out_north);
    period_ps = ($realtime - first) * 1000.0 / 64.0;
    $display("[%0d] core_clk period %0.1f ps", core_cycle, period_ps);
    if (period_ps < 0.99 * expected_ps || period_ps > 1.01 * expected_ps) begin
      fail($sformatf("core_clk period %0.1f ps, expected %0d ps", period_ps, expected_ps));
    end
  endtask

  // Beams of the last report belong to one group and include a given beam
  task automatic check_selection(input int beam);
    logic [7:0] chosen [0:3];
    logic [3:0] group;
    bit found = 1'b0;
    group = last_header[11:8];
    for (int n = 0; n < 4; n++) begin
      chosen[n] = last_header[16 + 8 * n +: 8];
      if (chosen[n][7:4] != group) begin
        mismatch($sformatf("selected beam %0d is outside the reported group %0d", chosen[n], group));
      end
      for (int m = 0; m < n; m++) begin
        if (chosen[m] == chosen[n]) begin
          mismatch($sformatf("beam %0d is selected twice", chosen[n]));
        end
      end
      if (chosen[n] == beam) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      mismatch($sformatf("beam %0d of the second path is not among the selection %0d %0d %0d %0d",
                         beam, chosen[0], chosen[1], chosen[2], chosen[3]));
    end
    $display("[%0d] selection %0d %0d %0d %0d in group %0d includes beam %0d",
             core_cycle, chosen[0], chosen[1], chosen[2], chosen[3], group, beam);
  endtask

  // Run the case
  initial begin
    logic [63:0] op;
    logic [7:0]  code;
    logic [7:0]  flags;
    int          count;
    int          value;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "short_occasion";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    folder = {"tests/cases/fils_csi/", test_name, "/"};
    for (int index = 0; index < OPS_DEPTH; index++) begin
      ops[index] = '0;
    end
    $readmemh({folder, "ops.hex"}, ops);
    $readmemh({folder, "chest.hex"}, chest_mem);
    $readmemh({folder, "csi.hex"}, csi_mem);
    if (ops[0][7:0] != OP_INFO) begin
      fail($sformatf("no case in %s", folder));
    end
    $display("fils_csi_tb: run %s, seed %0d, ref_clk %f ns", test_name, seed, ref_period_ns);

    // Give the asynchronous resets a falling edge, so that flops with random start values see it
    #0.5;
    ref_rst_n  = 1'b0;
    core_rst_n = 1'b0;

    // Power-up: reference reset, lock, then the core
    repeat (4) tick_ref();
    ref_rst_n = 1'b1;
    tick_fe();
    fe_rst_n = 1'b1;
    wait_lock();
    $display("[%0d] PLL locked", core_cycle);
    started = 1'b1;
    repeat (2) tick_ref();
    core_rst_n = 1'b1;
    tick_north();

    for (int index = 0; index < OPS_DEPTH; index++) begin
      op    = ops[index];
      code  = op[7:0];
      flags = op[15:8];
      count = op[31:16];
      value = op[63:32];
      step  = index;
      case (code)
        OP_END: begin
          break;
        end
        OP_PHASE: begin
          phase = value;
          $display("[%0d] phase %0d", core_cycle, phase);
        end
        OP_INFO: begin
          if (count == INFO_CSI_BEATS) begin
            csi_total = value;
          end
        end
        OP_CHEST: begin
          step_name = "input";
          send_chest(count, flags[FLAG_STALL]);
        end
        OP_IDLE: begin
          step_name = "idle";
          repeat (count) tick_north();
        end
        OP_WAIT_CSI: begin
          step_name = "wait for reports";
          wait_csi(value);
        end
        OP_CORE_RESET: begin
          step_name = "core reset";
          core_reset(count);
        end
        OP_REF_RESET: begin
          step_name = "reference reset";
          ref_reset(count);
        end
        OP_PLL_LOAD: begin
          step_name = "PLL settings";
          pll_load(count, value, flags[FLAG_REFUSED]);
        end
        OP_CSI_MODE: begin
          csi_mode = value;
          $display("[%0d] csi_ready mode %0d (0 high, 1 held low, 2 random)", core_cycle, value);
        end
        OP_FE_RESET: begin
          step_name = "sample-bus reset";
          tick_fe();
          fe_rst_n = 1'b0;
          $display("[%0d] fe_rst_n low for %0d fe_clk cycles", core_cycle, count);
          repeat (count) tick_fe();
          fe_rst_n = 1'b1;
          sample_force = 3;
        end
        OP_SELECT: begin
          check_selection(value);
        end
        OP_PERIOD: begin
          step_name = "clock period";
          check_period(value);
        end
        OP_MARK: begin
          if (value == 0) begin
            mark_cycle   = core_cycle;
            mark_reports = reports_done;
            mark_beats   = chest_taken;
          end else begin
            $display("FIGURE cycles %0d", core_cycle - mark_cycle);
            $display("FIGURE reports %0d", reports_done - mark_reports);
            $display("FIGURE input_beats %0d", chest_taken - mark_beats);
            $display("FIGURE cycles_per_report %0d", (core_cycle - mark_cycle) / (reports_done - mark_reports));
          end
        end
        default: begin
          fail($sformatf("unknown operation %h at %0d", code, index));
        end
      endcase
    end

    wait_csi(csi_total);
    repeat (200) tick_east();
    if (csi_got != csi_total) begin
      fail($sformatf("%0d report beats, expected %0d", csi_got, csi_total));
    end
    if (samples_checked == 0) begin
      fail("no sample reached the east edge");
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d mismatches", mismatches));
    end
    $display("[%0d] %0d input beats, %0d report beats, %0d reports, %0d samples checked",
             core_cycle, chest_next, csi_got, reports_done, samples_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
