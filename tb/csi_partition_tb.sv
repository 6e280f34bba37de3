// Partition bench

`timescale 1ns / 1ps

module csi_partition_tb;

  // Operations of tests/cases/csi_partition/*/ops.hex
  localparam logic [7:0] OP_END       = 8'h00;
  localparam logic [7:0] OP_INFO      = 8'h01;
  localparam logic [7:0] OP_CHAN      = 8'h02;
  localparam logic [7:0] OP_CTRL      = 8'h03;
  localparam logic [7:0] OP_BEAMS     = 8'h04;
  localparam logic [7:0] OP_WAIT_DONE = 8'h05;
  localparam logic [7:0] OP_RESET     = 8'h07;
  localparam logic [7:0] OP_WAIT_COEF = 8'h08;
  localparam logic [7:0] OP_ORTHO     = 8'h09;
  localparam logic [7:0] OP_LAYER     = 8'h0A;
  localparam logic [7:0] OP_PHASE     = 8'h0B;
  localparam logic [7:0] OP_REFERENCE = 8'h0C;
  localparam logic [7:0] OP_DIRECTION = 8'h0D;

  localparam int FLAG_STALL      = 0;
  localparam int FLAG_PARTIAL    = 1;
  localparam int FLAG_MEASURE    = 2;
  localparam int FLAG_BACKGROUND = 3;

  localparam int INFO_LANES = 1;
  localparam int INFO_BOUND = 2;

  localparam int OPS_DEPTH   = 1024;
  localparam int CHAN_DEPTH  = 4096;
  localparam int BEAM_DEPTH  = 1024;
  localparam int POWER_DEPTH = 1024;
  localparam int COEF_DEPTH  = 512;

  // Longest wait for one operation, in cycles
  localparam int WAIT_LIMIT  = 400000;
  localparam int RUN_LIMIT   = 600000;

  localparam int PROGRESS_CYCLES = 25000;

  // Command 3 and a project of no group end within this many cycles of their handshake
  localparam int QUICK_LIMIT = 8;

  // Cosine between the two layers of a subband
  localparam real ORTHO_TOLERANCE = 0.0039;

  // Norm of a usable layer after its exponent is applied
  localparam real NORM_TOLERANCE = 0.01;

  // Sine of the angle between a layer and its reference eigenvector
  localparam real SINE_LIMIT = 1.0e-3;

  localparam int MISMATCH_LIMIT = 8;

  real   period_ns = 0.8138;
  string test_name;
  string folder;
  int    seed = 1;

  logic core_clk = 1'b0;
  logic rst_n    = 1'b0;

  logic         chan_valid = 1'b0;
  logic         chan_last  = 1'b0;
  logic         chan_error = 1'b0;
  logic [127:0] chan_data  = '0;
  logic [1:0]   chan_subband = '0;
  logic         chan_ready;
  logic         beam_valid = 1'b0;
  logic         beam_selected = 1'b0;
  logic [7:0]   beam_index = '0;
  logic [383:0] beam_data  = '0;
  logic         beam_ready;
  logic         power_valid;
  logic [7:0]   power_index;
  logic [47:0]  power_pol0;
  logic [47:0]  power_pol1;
  logic         coef_valid;
  logic         coef_layer;
  logic         coef_last;
  logic         coef_zero;
  logic [127:0] coef_data;
  logic [7:0]   coef_exponent;
  logic [1:0]   coef_subband;
  logic         coef_ready = 1'b0;
  logic         ctrl_valid = 1'b0;
  logic         ctrl_rank  = 1'b0;
  logic [1:0]   ctrl_command = '0;
  logic [4:0]   ctrl_groups  = '0;
  logic         ctrl_ready;
  logic         status_busy;
  logic         status_done;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  csi_partition dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .chan_valid    (chan_valid),
    .chan_last     (chan_last),
    .chan_error    (chan_error),
    .chan_data     (chan_data),
    .chan_subband  (chan_subband),
    .chan_ready    (chan_ready),
    .beam_valid    (beam_valid),
    .beam_selected (beam_selected),
    .beam_index    (beam_index),
    .beam_data     (beam_data),
    .beam_ready    (beam_ready),
    .power_valid   (power_valid),
    .power_index   (power_index),
    .power_pol0    (power_pol0),
    .power_pol1    (power_pol1),
    .coef_valid    (coef_valid),
    .coef_layer    (coef_layer),
    .coef_last     (coef_last),
    .coef_zero     (coef_zero),
    .coef_data     (coef_data),
    .coef_exponent (coef_exponent),
    .coef_subband  (coef_subband),
    .coef_ready    (coef_ready),
    .ctrl_valid    (ctrl_valid),
    .ctrl_rank     (ctrl_rank),
    .ctrl_command  (ctrl_command),
    .ctrl_groups   (ctrl_groups),
    .ctrl_ready    (ctrl_ready),
    .status_busy   (status_busy),
    .status_done   (status_done),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case files
  logic [63:0]  ops       [0:OPS_DEPTH-1];
  logic [131:0] chan_mem  [0:CHAN_DEPTH-1];
  logic [392:0] beam_mem  [0:BEAM_DEPTH-1];
  logic [103:0] power_mem [0:POWER_DEPTH-1];
  logic [140:0] coef_mem  [0:COEF_DEPTH-1];

  // Bench state
  longint cycle = 0;
  bit     started = 1'b0;
  bit     in_reset = 1'b1;
  int     mismatches = 0;
  int     lanes = 0;
  int     projection_bound = 0;

  int     chan_next = 0;
  int     beam_next = 0;
  bit     chan_busy = 1'b0;
  bit     coef_stall = 1'b0;

  int     commands_open = 0;
  longint accept_cycle = 0;
  longint done_cycle = 0;
  int     current_command = 0;
  bit     quick_open = 1'b0;

  bit     power_open = 1'b0;
  bit     power_partial = 1'b0;
  bit     power_measure = 1'b0;
  int     power_base = 0;
  int     power_count = 0;
  int     power_got = 0;
  int     power_next = 0;
  bit     power_seen [0:255];
  longint measure_start = 0;
  longint measure_end = 0;

  bit     coef_open = 1'b0;
  int     coef_next = 0;
  int     coef_limit = 0;
  int     coef_got = 0;
  logic [140:0] coef_store [0:3][0:1][0:1];
  logic [31:0]  reference_store [0:3][0:1][0:7];
  bit     coef_held = 1'b0;
  logic [140:0] coef_held_word;

  // Handshakes seen at the last edge
  bit chan_xfer = 1'b0;
  bit beam_xfer = 1'b0;
  bit ctrl_xfer = 1'b0;

  always @(posedge core_clk) begin
    chan_xfer = !in_reset && chan_valid && chan_ready === 1'b1;
    beam_xfer = !in_reset && beam_valid && beam_ready === 1'b1;
    ctrl_xfer = !in_reset && ctrl_valid && ctrl_ready === 1'b1;
  end

  // Inputs change a quarter cycle after the edge, away from every sampling point
  task automatic tick();
    @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  // Report a failure and stop
  task automatic fail(input string message);
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    $fatal(1, "BENCH FAIL %s: %s", test_name, message);
  endtask

  // Count a data mismatch, stop after a few
  task automatic mismatch(input string message);
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    mismatches++;
    if (mismatches >= MISMATCH_LIMIT) begin
      $fatal(1, "BENCH FAIL %s: %0d mismatches", test_name, mismatches);
    end
  endtask

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8138;
    end
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  initial begin
    #1;
    #(period_ns * RUN_LIMIT);
    fail("watchdog: the run did not end");
  end

  // Progress
  int    phase = 0;
  int    step = 0;
  string step_name = "power-up";

  always @(posedge core_clk) begin
    if (cycle > 0 && cycle % PROGRESS_CYCLES == 0) begin
      $display("[%0d] phase %0d, step %0d (%s): %0d RB beats, %0d beams, %0d of %0d power results, %0d coef beats",
               cycle, phase, step, step_name, chan_next, beam_next, power_got, power_count, coef_next);
    end
  end

  // Outputs during reset
  // Handshake outputs must fall with rst_n itself, so this checks from the first edge after it.
  always @(posedge core_clk) begin
    if (started && rst_n === 1'b0) begin
      if (chan_ready !== 1'b0 || beam_ready !== 1'b0 || ctrl_ready !== 1'b0
          || coef_valid !== 1'b0 || power_valid !== 1'b0) begin
        fail($sformatf("handshake output high in reset: chan_ready %b beam_ready %b ctrl_ready %b coef_valid %b power_valid %b",
                       chan_ready, beam_ready, ctrl_ready, coef_valid, power_valid));
      end
    end
    if (!in_reset && $isunknown({chan_ready, beam_ready, ctrl_ready, coef_valid, power_valid, status_busy, status_done})) begin
      fail($sformatf("unknown handshake or status output: chan_ready %b beam_ready %b ctrl_ready %b coef_valid %b power_valid %b busy %b done %b",
                     chan_ready, beam_ready, ctrl_ready, coef_valid, power_valid, status_busy, status_done));
    end
  end

  // Once up, beam_ready must stay up until a beam is taken
  bit beam_open = 1'b0;

  always @(posedge core_clk) begin
    if (in_reset) begin
      beam_open = 1'b0;
    end else begin
      if (beam_open && beam_ready !== 1'b1) begin
        fail($sformatf("beam_ready fell before a beam was taken (next beam %0d of the case, %0d power results so far)", beam_next, power_got));
      end
      beam_open = (beam_ready === 1'b1) && !beam_valid;
    end
  end

  // Commands and status
  logic done_before = 1'b0;

  always @(posedge core_clk) begin
    if (!in_reset) begin
      if (chan_valid && chan_ready && (commands_open > 0 || (ctrl_valid && ctrl_ready)) && !status_done) begin
        fail("an RB beat was taken while a command runs");
      end
      if (status_done) begin
        if (done_before) begin
          fail("status_done is high for more than one cycle");
        end
        if (commands_open == 0) begin
          fail("status_done with no command running");
        end
        commands_open = commands_open - 1;
        done_cycle = cycle;
        quick_open = 1'b0;
        $display("[%0d] command %0d done after %0d cycles", cycle, current_command, cycle - accept_cycle);
      end
      if (commands_open > 0 && cycle >= accept_cycle + 4 && !status_done && status_busy !== 1'b1) begin
        fail("status_busy is low while a command runs");
      end
      if (commands_open == 0 && cycle >= accept_cycle + 4 && cycle >= done_cycle + 4 && status_busy !== 1'b0) begin
        fail("status_busy is high with no command running");
      end
      if (quick_open && !status_done && cycle > accept_cycle + QUICK_LIMIT) begin
        fail($sformatf("command %0d did not end at once", current_command));
      end
      if (quick_open && current_command == 3 && status_busy !== 1'b0) begin
        fail("status_busy rose for command 3");
      end
      done_before = status_done;
    end else begin
      done_before = 1'b0;
    end
  end

  // Power results
  always @(posedge core_clk) begin
    logic [103:0] expected;
    int index;
    if (!in_reset && power_valid) begin
      index = power_index;
      if (!power_open) begin
        fail($sformatf("power result for beam %0d with no project command", index));
      end else if (index >= power_count) begin
        fail($sformatf("power result for beam %0d of a %0d-beam grid", index, power_count));
      end else if (power_seen[index]) begin
        fail($sformatf("second power result for beam %0d", index));
      end else begin
        expected = power_mem[power_base + index];
        if (power_pol0 !== expected[47:0] || power_pol1 !== expected[95:48]) begin
          mismatch($sformatf("power of beam %0d: expected pol0 %0d pol1 %0d, got pol0 %0d pol1 %0d",
                             index, expected[47:0], expected[95:48], power_pol0, power_pol1));
        end
        power_seen[index] = 1'b1;
        power_got++;
        // Count to the cycle in which the last result is on the port, one before the edge that samples it
        if (power_got == power_count) begin
          measure_end = cycle - 1;
          $display("[%0d] all %0d power results", cycle, power_count);
        end
      end
    end
  end

  // Coefficient beats
  always @(posedge core_clk) begin
    logic [140:0] got;
    logic [140:0] expected;
    got = {coef_zero, coef_last, coef_layer, coef_subband, coef_exponent, coef_data};
    if (!in_reset) begin
      if (coef_held && (coef_valid !== 1'b1 || got !== coef_held_word)) begin
        fail("coef_ beat changed or dropped before it was taken");
      end
      coef_held = coef_valid && !coef_ready;
      coef_held_word = got;
      if (coef_valid && coef_ready) begin
        if (!coef_open || coef_next >= coef_limit) begin
          fail($sformatf("unexpected coef_ beat: subband %0d layer %0d last %b", coef_subband, coef_layer, coef_last));
        end
        expected = coef_mem[coef_next];
        if (got !== expected) begin
          mismatch($sformatf("coef beat %0d of the solve (subband %0d layer %0d last %b): expected data %h exponent %0d zero %b, got subband %0d layer %0d last %b data %h exponent %0d zero %b",
                             coef_got, expected[137:136], expected[138], expected[139], expected[127:0],
                             $signed(expected[135:128]), expected[140], coef_subband, coef_layer, coef_last,
                             coef_data, $signed(coef_exponent), coef_zero));
        end
        coef_store[coef_subband][coef_layer][coef_last] = got;
        if (coef_last) begin
          check_layer_format(coef_subband, coef_layer);
        end
        coef_next++;
        coef_got++;
      end
    end else begin
      coef_held = 1'b0;
    end
  end

  // Layer format of Number formats and arithmetic, independent of the model
  task automatic check_layer_format(input int subband, input int layer);
    logic [140:0] first;
    logic [140:0] second;
    int largest;
    int component;
    real value_i;
    real value_q;
    real norm;
    int exponent;
    first  = coef_store[subband][layer][0];
    second = coef_store[subband][layer][1];
    largest = 0;
    for (int k = 0; k < 8; k++) begin
      component = $signed(k < 4 ? first[32 * k +: 16] : second[32 * (k - 4) +: 16]);
      largest = (component < 0 ? -component : component) > largest ? (component < 0 ? -component : component) : largest;
      component = $signed(k < 4 ? first[32 * k + 16 +: 16] : second[32 * (k - 4) + 16 +: 16]);
      largest = (component < 0 ? -component : component) > largest ? (component < 0 ? -component : component) : largest;
    end
    if (first[140] != second[140] || first[135:128] != second[135:128]) begin
      mismatch($sformatf("subband %0d layer %0d: the two beats differ in zero flag or exponent", subband, layer));
    end else if (second[140]) begin
      if (largest != 0 || second[135:128] != 0) begin
        mismatch($sformatf("subband %0d layer %0d: zero layer with coefficients or exponent", subband, layer));
      end
    end else if (largest < (1 << 13) || largest > (1 << 15) - 1) begin
      mismatch($sformatf("subband %0d layer %0d: largest coefficient component %0d outside 2^13 to 2^15-1 (exponent %0d)",
                         subband, layer, largest, $signed(second[135:128])));
    end else if ($signed(second[135:128]) < -1 || $signed(second[135:128]) > 1) begin
      mismatch($sformatf("subband %0d layer %0d: exponent %0d outside -1 to 1", subband, layer, $signed(second[135:128])));
    end else begin
      norm = 0.0;
      for (int k = 0; k < 8; k++) begin
        value_i = $itor($signed(k < 4 ? first[32 * k +: 16] : second[32 * (k - 4) +: 16]));
        value_q = $itor($signed(k < 4 ? first[32 * k + 16 +: 16] : second[32 * (k - 4) + 16 +: 16]));
        norm += value_i * value_i + value_q * value_q;
      end
      exponent = $signed(second[135:128]);
      norm = $sqrt(norm) * $pow(2.0, exponent - 15);
      if (norm < 1.0 - NORM_TOLERANCE || norm > 1.0 + NORM_TOLERANCE) begin
        mismatch($sformatf("subband %0d layer %0d: norm %f with exponent %0d, a unit vector is expected",
                           subband, layer, norm, $signed(second[135:128])));
      end
    end
  endtask

  // A layer of the last solve is usable or zero, as the channel makes it
  task automatic check_layer_kind(input int subband, input int layer, input bit zero);
    logic [140:0] word;
    word = coef_store[subband][layer][1];
    $display("[%0d] subband %0d layer %0d: %s layer, %s expected", cycle, subband, layer,
             word[140] ? "zero" : "usable", zero ? "zero" : "usable");
    if (word[140] != zero) begin
      mismatch($sformatf("subband %0d layer %0d: zero flag %b, expected %b", subband, layer, word[140], zero));
    end
  endtask

  // Coefficient backpressure

  initial begin
    #0.01;
    void'($urandom(seed + 1));
    forever begin
      tick();
      coef_ready = coef_stall ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
  end

  // Send RB beats from the case
  task automatic send_chan(input int count, input bit stall);
    logic [131:0] word;
    int waited;
    for (int beat = 0; beat < count; beat++) begin
      if (stall) begin
        while ($urandom_range(0, 3) == 0) begin
          chan_valid = 1'b0;
          tick();
        end
      end
      word = chan_mem[chan_next];
      chan_valid   = 1'b1;
      chan_data    = word[127:0];
      chan_subband = word[129:128];
      chan_last    = word[130];
      chan_error   = word[131];
      chan_next++;
      waited = 0;
      do begin
        tick();
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("chan_ready stayed low (beat %0d of %0d)", beat, count));
        end
      end while (!chan_xfer);
    end
    chan_valid = 1'b0;
    chan_last  = 1'b0;
    chan_error = 1'b0;
  endtask

  task automatic send_chan_background(input int count, input bit stall);
    chan_busy = 1'b1;
    send_chan(count, stall);
    chan_busy = 1'b0;
  endtask

  // Send beams from the case
  task automatic send_beams(input int count, input bit stall);
    logic [392:0] word;
    int waited;
    for (int beam = 0; beam < count; beam++) begin
      if (stall) begin
        while ($urandom_range(0, 3) == 0) begin
          beam_valid = 1'b0;
          tick();
        end
      end
      word = beam_mem[beam_next];
      beam_valid    = 1'b1;
      beam_data     = word[383:0];
      beam_index    = word[391:384];
      beam_selected = word[392];
      beam_next++;
      waited = 0;
      do begin
        tick();
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("beam_ready stayed low (beam %0d of %0d)", beam, count));
        end
      end while (!beam_xfer);
    end
    beam_valid    = 1'b0;
    beam_selected = 1'b0;
  endtask

  // Present one command until it is taken
  task automatic send_command(input logic [63:0] op);
    int waited = 0;
    logic [1:0] command;
    command = op[33:32];
    ctrl_valid   = 1'b1;
    ctrl_command = command;
    ctrl_groups  = op[44:40];
    ctrl_rank    = op[48];
    do begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("ctrl_ready stayed low for command %0d", command));
      end
    end while (!ctrl_xfer);
    ctrl_valid = 1'b0;
    commands_open   = commands_open + 1;
    accept_cycle    = cycle - 1;
    current_command = command;

    // Open the expected results of this command
    quick_open = command == 2'd3 || (command == 2'd1 && op[44:40] == 5'd0);
    if (command == 2'd1) begin
      power_open    = 1'b1;
      power_partial = op[8 + FLAG_PARTIAL];
      power_measure = op[8 + FLAG_MEASURE];
      power_base    = power_next;
      power_count   = op[31:16];
      power_got     = 0;
      power_next    = power_next + power_count;
      for (int index = 0; index < 256; index++) begin
        power_seen[index] = 1'b0;
      end
      if (power_measure) begin
        measure_start = cycle - 1;
      end
      $display("[%0d] project %0d groups taken", cycle, op[44:40]);
    end else if (command == 2'd2) begin
      coef_open  = 1'b1;
      coef_limit = coef_next + op[31:16];
      coef_got   = 0;
      $display("[%0d] solve rank %0d taken", cycle, op[48]);
    end else if (command == 2'd3) begin
      $display("[%0d] command 3 taken", cycle);
    end else begin
      $display("[%0d] clear taken", cycle);
    end
  endtask

  // Wait until every command has ended and all its results have arrived
  task automatic wait_done();
    int waited = 0;
    while (chan_busy || commands_open > 0) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("command %0d did not end (%0d power results, %0d coef beats so far)",
                       current_command, power_got, coef_got));
      end
    end
    repeat (2) tick();
    if (power_open && !power_partial && power_got != power_count) begin
      fail($sformatf("project ended with %0d of %0d power results", power_got, power_count));
    end
    if (coef_open && coef_next != coef_limit) begin
      fail($sformatf("solve ended with %0d coef beats, expected %0d", coef_got, coef_got + coef_limit - coef_next));
    end
    if (power_open && power_measure && power_got == power_count) begin
      $display("FIGURE projection_cycles %0d", measure_end - measure_start);
      $display("FIGURE lanes %0d", lanes);
      if (projection_bound > 0 && measure_end - measure_start > projection_bound) begin
        fail($sformatf("projection took %0d cycles, the bound at %0d lanes is %0d",
                       measure_end - measure_start, lanes, projection_bound));
      end
    end
    power_open = 1'b0;
    coef_open  = 1'b0;
    coef_stall = 1'b0;
  endtask

  task automatic wait_coef(input int count);
    int waited = 0;
    while (coef_got < count) begin
      tick();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("only %0d of %0d coef beats arrived", coef_got, count));
      end
    end
  endtask

  // Assert rst_n between two edges and release it a quarter cycle after one
  // The next operation starts at once, so its first access is offered during the reset.
  task automatic apply_reset(input int cycles);
    string phase;
    phase = "RB traffic";
    if (power_open) begin
      phase = "a project";
    end else if (coef_open) begin
      phase = "a solve";
    end
    rst_n = 1'b0;
    in_reset = 1'b1;
    chan_valid = 1'b0;
    beam_valid = 1'b0;
    ctrl_valid = 1'b0;
    $display("[%0d] reset in %s (%0d power results, %0d coef beats so far)", cycle, phase, power_got, coef_got);
    if (coef_open) begin
      coef_next = coef_limit;
    end
    power_open = 1'b0;
    coef_open  = 1'b0;
    commands_open = 0;
    quick_open = 1'b0;
    fork
      begin
        repeat (cycles) tick();
        rst_n = 1'b1;
        in_reset = 1'b0;
      end
    join_none
  endtask

  // Two layers of one subband are orthogonal and both usable
  task automatic check_ortho(input int subband);
    real layer_i [0:1][0:7];
    real layer_q [0:1][0:7];
    real dot_i, dot_q, norm0, norm1, cosine;
    logic [140:0] word;
    for (int layer = 0; layer < 2; layer++) begin
      for (int half = 0; half < 2; half++) begin
        word = coef_store[subband][layer][half];
        if (word[140]) begin
          mismatch($sformatf("subband %0d layer %0d is a zero layer, a usable one is expected", subband, layer));
        end
        for (int j = 0; j < 4; j++) begin
          layer_i[layer][4 * half + j] = $itor($signed(word[32 * j +: 16]));
          layer_q[layer][4 * half + j] = $itor($signed(word[32 * j + 16 +: 16]));
        end
      end
    end
    dot_i = 0.0;
    dot_q = 0.0;
    norm0 = 0.0;
    norm1 = 0.0;
    for (int k = 0; k < 8; k++) begin
      dot_i += layer_i[0][k] * layer_i[1][k] + layer_q[0][k] * layer_q[1][k];
      dot_q += layer_i[0][k] * layer_q[1][k] - layer_q[0][k] * layer_i[1][k];
      norm0 += layer_i[0][k] * layer_i[0][k] + layer_q[0][k] * layer_q[0][k];
      norm1 += layer_i[1][k] * layer_i[1][k] + layer_q[1][k] * layer_q[1][k];
    end
    if (norm0 == 0.0 || norm1 == 0.0) begin
      mismatch($sformatf("subband %0d has an all-zero layer", subband));
      return;
    end
    cosine = $sqrt((dot_i * dot_i + dot_q * dot_q) / (norm0 * norm1));
    $display("[%0d] subband %0d layers: |cosine| = %f", cycle, subband, cosine);
    if (cosine > ORTHO_TOLERANCE) begin
      mismatch($sformatf("subband %0d: layers are not orthogonal, |cosine| %f above %f", subband, cosine, ORTHO_TOLERANCE));
    end
  endtask

  // A layer of the last solve lies along its reference eigenvector
  task automatic check_direction(input int subband, input int layer);
    real dot_i, dot_q, norm_u, norm_v, u_i, u_q, v_i, v_q, sine;
    logic [140:0] word;
    dot_i = 0.0;
    dot_q = 0.0;
    norm_u = 0.0;
    norm_v = 0.0;
    for (int k = 0; k < 8; k++) begin
      word = coef_store[subband][layer][k / 4];
      u_i = $itor($signed(word[32 * (k % 4) +: 16]));
      u_q = $itor($signed(word[32 * (k % 4) + 16 +: 16]));
      v_i = $itor($signed(reference_store[subband][layer][k][15:0]));
      v_q = $itor($signed(reference_store[subband][layer][k][31:16]));
      dot_i += v_i * u_i + v_q * u_q;
      dot_q += v_i * u_q - v_q * u_i;
      norm_u += u_i * u_i + u_q * u_q;
      norm_v += v_i * v_i + v_q * v_q;
    end
    if (norm_u == 0.0 || norm_v == 0.0) begin
      mismatch($sformatf("subband %0d layer %0d: no direction to compare", subband, layer));
      return;
    end
    sine = (dot_i * dot_i + dot_q * dot_q) / (norm_u * norm_v);
    sine = $sqrt(sine < 1.0 ? 1.0 - sine : 0.0);
    $display("[%0d] subband %0d layer %0d: sine %e to its eigenvector", cycle, subband, layer, sine);
    if (sine > SINE_LIMIT) begin
      mismatch($sformatf("subband %0d layer %0d: sine %e to its eigenvector, above %e", subband, layer, sine, SINE_LIMIT));
    end
  endtask

  // Run the case
  initial begin
    logic [63:0] op;
    logic [7:0]  code;
    logic [7:0]  flags;
    int          count;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "accumulate";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    folder = {"tests/cases/csi_partition/", test_name, "/"};
    for (int index = 0; index < OPS_DEPTH; index++) begin
      ops[index] = '0;
    end
    $readmemh({folder, "ops.hex"}, ops);
    $readmemh({folder, "chan.hex"}, chan_mem);
    $readmemh({folder, "beam.hex"}, beam_mem);
    $readmemh({folder, "power.hex"}, power_mem);
    $readmemh({folder, "coef.hex"}, coef_mem);
    if (ops[0][7:0] != OP_INFO) begin
      fail($sformatf("no case in %s", folder));
    end
    $display("csi_partition_tb: run %s, seed %0d, core_clk %f ns", test_name, seed, period_ns);

    // Power-up reset
    repeat (2) tick();
    started = 1'b1;
    repeat (6) tick();
    rst_n = 1'b1;
    in_reset = 1'b0;

    for (int index = 0; index < OPS_DEPTH; index++) begin
      op    = ops[index];
      code  = op[7:0];
      flags = op[15:8];
      count = op[31:16];
      step  = index;
      case (code)
        OP_END: begin
          break;
        end
        OP_PHASE: begin
          phase = op[63:32];
          $display("[%0d] phase %0d", cycle, phase);
        end
        OP_INFO: begin
          if (count == INFO_LANES) begin
            lanes = op[63:32];
          end else if (count == INFO_BOUND) begin
            projection_bound = op[63:32];
          end
        end
        OP_CHAN: begin
          step_name = "RB";
          while (chan_busy) begin
            tick();
          end
          if (flags[FLAG_BACKGROUND]) begin
            chan_busy = 1'b1;
            fork
              send_chan_background(count, flags[FLAG_STALL]);
            join_none
            tick();
          end else begin
            send_chan(count, flags[FLAG_STALL]);
          end
        end
        OP_CTRL: begin
          step_name = "command";
          send_command(op);
        end
        OP_BEAMS: begin
          step_name = "beams";
          coef_stall = flags[FLAG_STALL];
          send_beams(count, flags[FLAG_STALL]);
        end
        OP_WAIT_DONE: begin
          step_name = "wait for the command";
          wait_done();
        end
        OP_RESET: begin
          step_name = "reset";
          while (chan_busy) begin
            tick();
          end
          apply_reset(count);
        end
        OP_WAIT_COEF: begin
          step_name = "wait for coef beats";
          wait_coef(op[63:32]);
        end
        OP_ORTHO: begin
          check_ortho(op[33:32]);
        end
        OP_LAYER: begin
          check_layer_kind(op[33:32], op[34], op[35]);
        end
        OP_REFERENCE: begin
          reference_store[count[1:0]][count[2]][count[5:3]] = op[63:32];
        end
        OP_DIRECTION: begin
          check_direction(op[33:32], op[34]);
        end
        default: begin
          fail($sformatf("unknown operation %h at %0d", code, index));
        end
      endcase
    end

    wait_done();
    if (chan_next == 0 || power_next + coef_next == 0) begin
      fail("the case sent no RB or expected no result");
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d mismatches", mismatches));
    end
    $display("[%0d] %0d RB beats, %0d beams, %0d power results, %0d coef beats checked",
             cycle, chan_next, beam_next, power_next, coef_next);
    $display("BENCH PASS");
    $finish;
  end

endmodule
