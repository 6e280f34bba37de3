// Covariance bank bench

`timescale 1ns / 1ps

module covariance_store_tb;

  parameter int LANES = 8;

  localparam string CASES = "tests/cases/unit_partition/";
  localparam int WORDS = 512;
  localparam int ROUNDS = (WORDS + LANES - 1) / LANES;
  localparam int MAX_RBS = 8;
  localparam int LINES = 1 + MAX_RBS * (WORDS + 1) + 2048;
  // Cycles between the last round of one RB and the first of the next: a round and 32 beats
  localparam int RB_GAP = 40;

  logic clk;
  logic rst_n = 1'b0;

  logic                 clear_start = 1'b0;
  logic                 clear_busy;
  logic [LANES-1:0]     update_valid = '0;
  logic [LANES*11-1:0]  update_tag = '0;
  logic [LANES*108-1:0] update_data = '0;
  logic                 read_valid = 1'b0;
  logic [2:0]           read_bank = '0;
  logic [7:0]           read_address = '0;
  logic [127:0]         word;

  covariance_store #(.LANES(LANES)) dut (.*);

  // Clock at 1 ns
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10) begin
        $display("covariance_store_tb: FAIL %s", what);
      end
    end
  endtask

  logic [127:0] case_mem [LINES];
  int           rb_count;
  int           image_line;

  // Clear every bank and time it
  task automatic clear_banks();
    int cycles = 0;
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    while (clear_busy) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles == 256, $sformatf("clear took %0d cycles", cycles));
  endtask

  // Replay the lanes' updates of one RB with the schedule's timing: lane n runs n cycles
  // behind lane 0, and it holds an update's data and tag for three cycles after update_valid.
  // Garble them after that, so that a late read of them fails.
  localparam int HOLD = 4;

  task automatic send_rb(input int first_line, input logic [1:0] subband);
    int last_cycle = 8 * (ROUNDS - 1) + LANES - 1 + HOLD;
    int age [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      age[lane] = HOLD;
    end
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      @(negedge clk);
      update_valid = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        int start = cycle - lane;
        int round = start / 8;
        int word_index = round * LANES + lane;
        age[lane]++;
        if (start >= 0 && start % 8 == 0 && word_index < WORDS) begin
          update_valid[lane] = 1'b1;
          update_tag[11 * lane +: 11] = {subband, 9'(word_index)};
          update_data[108 * lane +: 108] = case_mem[first_line + word_index][107:0];
          age[lane] = 0;
        end else if (age[lane] == HOLD) begin
          update_tag[11 * lane +: 11] = 11'($urandom);
          update_data[108 * lane +: 108] = {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
    @(negedge clk);
    update_valid = '0;
    repeat (RB_GAP) @(negedge clk);
  endtask

  task automatic send_all(input int limit);
    int line = 1;
    for (int rb = 0; rb < rb_count && rb < limit; rb++) begin
      int repeats = int'(case_mem[line][31:8]);
      logic [1:0] subband = case_mem[line][1:0];
      for (int copy = 0; copy < repeats; copy++) begin
        send_rb(line + 1, subband);
      end
      line += WORDS + 1;
    end
  endtask

  // Read back every word, one read a cycle
  task automatic check_banks();
    fork
      begin
        for (int index = 0; index < 2048; index++) begin
          @(negedge clk);
          read_valid = 1'b1;
          read_bank = 3'(index / 256);
          read_address = 8'(index % 256);
        end
        @(negedge clk);
        read_valid = 1'b0;
      end
      begin
        repeat (3) @(negedge clk);
        for (int index = 0; index < 2048; index++) begin
          check(word == case_mem[image_line + index],
                $sformatf("bank %0d address %0d: %h, expected %h", index / 256, index % 256, word, case_mem[image_line + index]));
          @(negedge clk);
        end
      end
    join
  endtask

  initial begin
    $display("covariance_store_tb: start, LANES=%0d", LANES);
    $readmemh({CASES, $sformatf("store_%0d.hex", LANES)}, case_mem);
    rb_count = int'(case_mem[0]);
    image_line = 1 + rb_count * (WORDS + 1);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Dirty the banks, clear them, then accumulate the whole case
    send_all(2);
    clear_banks();
    $display("covariance_store_tb: cleared");
    send_all(rb_count);
    $display("covariance_store_tb: %0d RBs accumulated", rb_count);
    check_banks();
    $display("covariance_store_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "covariance_store_tb: FAILED");
    end
    $finish;
  end

endmodule
