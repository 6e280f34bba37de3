// Lane bench

`timescale 1ns / 1ps

module mac_lane_tb;

  localparam string CASES = "tests/cases/unit_partition/";
  localparam int COV_CASES = 24;
  localparam int PROJECTION_CASES = 3;
  localparam int REDUCTION_PASSES = 8;
  localparam int SOLVER_CASES = 64;

  // Cycles from an operand at the lane inputs to its result
  localparam int UPDATE_DELAY = 12;
  localparam int POWER_DELAY = 8;
  localparam int REDUCE_DELAY = 15;
  localparam int PRODUCT_DELAY = 4;

  logic clk;
  logic rst_n = 1'b0;

  logic         cov_valid = 1'b0;
  logic [31:0]  cov_a = '0;
  logic [31:0]  cov_b = '0;
  logic         cov_first = 1'b0;
  logic         cov_last = 1'b0;
  logic         cov_entry = 1'b0;
  logic [10:0]  cov_tag = '0;
  logic         stream_valid = 1'b0;
  logic [63:0]  stream_entry = '0;
  logic         stream_first = 1'b0;
  logic         stream_last = 1'b0;
  logic         stream_pick = 1'b0;
  logic         stream_reduce = 1'b0;
  logic         stream_polarization = 1'b0;
  logic         stream_close_first = 1'b0;
  logic [95:0]  close_weights = '0;
  logic         beam_load = 1'b0;
  logic [383:0] beam_data = '0;
  logic         mul_valid = 1'b0;
  logic [63:0]  mul_a = '0;
  logic [31:0]  mul_b = '0;
  logic         mul_conj = 1'b0;
  logic [95:0]  mul_product;
  logic         update_valid;
  logic [10:0]  update_tag;
  logic [107:0] update_data;
  logic [1:0]   unload_select = '0;
  logic [101:0] unload_pair;

  mac_lane dut (.*);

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
      $display("mac_lane_tb: FAIL %s", what);
    end
  endtask

  task automatic idle_inputs();
    cov_valid = 1'b0;
    stream_valid = 1'b0;
    beam_load = 1'b0;
    mul_valid = 1'b0;
  endtask

  // Covariance words
  logic [619:0] cov_mem [COV_CASES];

  task automatic run_cov();
    int waited;
    $readmemh({CASES, "lane_cov.hex"}, cov_mem);
    for (int index = 0; index < COV_CASES; index++) begin
      for (int step = 0; step < 8; step++) begin
        @(negedge clk);
        cov_valid = 1'b1;
        cov_a = cov_mem[index][64 * step +: 32];
        cov_b = cov_mem[index][64 * step + 32 +: 32];
        cov_first = step % 4 == 0;
        cov_last = step % 4 == 3;
        cov_entry = step >= 4;
        cov_tag = 11'(index);
      end
      @(negedge clk);
      idle_inputs();
      waited = 8;
      while (!update_valid && waited < 40) begin
        @(negedge clk);
        waited++;
      end
      check(waited == UPDATE_DELAY, $sformatf("covariance word %0d: update after %0d cycles, expected %0d", index, waited, UPDATE_DELAY));
      check(update_data == cov_mem[index][619:512] && update_tag == 11'(index),
            $sformatf("covariance word %0d: update %h tag %0d, expected %h", index, update_data, update_tag, cov_mem[index][619:512]));
    end
    $display("mac_lane_tb: %0d covariance words done", COV_CASES);
  endtask

  // Projection of one beam over 2,048 entries
  logic [383:0] projection_mem [PROJECTION_CASES * 2050];

  task automatic run_projection();
    int line;
    $readmemh({CASES, "lane_projection.hex"}, projection_mem);
    for (int index = 0; index < PROJECTION_CASES; index++) begin
      line = index * 2050;
      @(negedge clk);
      beam_load = 1'b1;
      beam_data = projection_mem[line];
      for (int position = 0; position < 2048; position++) begin
        @(negedge clk);
        beam_load = 1'b0;
        stream_valid = 1'b1;
        stream_entry = projection_mem[line + 1 + position][63:0];
        stream_first = position % 16 == 0;
        stream_last = position % 16 == 15;
        stream_pick = position % 16 == (position / 16) % 16;
        stream_reduce = 1'b0;
        stream_polarization = position[8];
        stream_close_first = position < 512 && position % 256 < 16;
      end
      @(negedge clk);
      idle_inputs();
      repeat (POWER_DELAY - 1) @(negedge clk);
      unload_select = 2'd0;
      #0.1;
      check(unload_pair == projection_mem[line + 2049][101:0],
            $sformatf("projection %0d: P0 %0d P1 %0d, expected %0d %0d", index,
                      $signed(unload_pair[50:0]), $signed(unload_pair[101:51]),
                      $signed(projection_mem[line + 2049][50:0]), $signed(projection_mem[line + 2049][101:51])));
    end
    $display("mac_lane_tb: %0d projections done", PROJECTION_CASES);
  endtask

  // Reduction passes of one column
  logic [1919:0] reduction_mem [REDUCTION_PASSES * 258];

  function automatic logic [95:0] row_weights(input logic [1535:0] selected, input int row);
    for (int beam = 0; beam < 4; beam++) begin
      row_weights[24 * beam +: 24] = selected[384 * beam + 24 * row +: 24];
    end
  endfunction

  task automatic run_reduction();
    int line;
    logic [1535:0] selected;
    $readmemh({CASES, "lane_reduction.hex"}, reduction_mem);
    for (int index = 0; index < REDUCTION_PASSES; index++) begin
      line = index * 258;
      selected = reduction_mem[line][1919:384];
      @(negedge clk);
      beam_load = 1'b1;
      beam_data = reduction_mem[line][383:0];
      for (int position = 0; position < 256; position++) begin
        @(negedge clk);
        beam_load = 1'b0;
        stream_valid = 1'b1;
        stream_entry = reduction_mem[line + 1 + position][63:0];
        stream_first = position % 16 == 0;
        stream_last = position % 16 == 15;
        stream_pick = 1'b0;
        stream_reduce = 1'b1;
        stream_close_first = position < 16;
        // Hold the weights of the row being closed, from the cycle after its last entry
        if (position % 16 == 0 && position > 0) begin
          close_weights = row_weights(selected, position / 16 - 1);
        end
      end
      @(negedge clk);
      idle_inputs();
      close_weights = row_weights(selected, 15);
      repeat (REDUCE_DELAY - 1) @(negedge clk);
      for (int entry = 0; entry < 4; entry++) begin
        unload_select = 2'(entry);
        #0.1;
        check(unload_pair == reduction_mem[line + 257][102 * entry +: 102],
              $sformatf("reduction pass %0d entry %0d: %0d %0d, expected %0d %0d", index, entry,
                        $signed(unload_pair[50:0]), $signed(unload_pair[101:51]),
                        $signed(reduction_mem[line + 257][102 * entry +: 51]),
                        $signed(reduction_mem[line + 257][102 * entry + 51 +: 51])));
      end
    end
    $display("mac_lane_tb: %0d reduction passes done", REDUCTION_PASSES);
  endtask

  // Solver products, one every cycle
  logic [192:0] solver_mem [SOLVER_CASES];

  task automatic run_solver();
    $readmemh({CASES, "lane_solver.hex"}, solver_mem);
    fork
      begin
        for (int index = 0; index < SOLVER_CASES; index++) begin
          @(negedge clk);
          mul_valid = 1'b1;
          mul_a = solver_mem[index][63:0];
          mul_b = solver_mem[index][95:64];
          mul_conj = solver_mem[index][96];
          stream_valid = index % 3 == 0;
          cov_valid = index % 5 == 0;
        end
        @(negedge clk);
        idle_inputs();
      end
      begin
        @(negedge clk);
        repeat (PRODUCT_DELAY) @(negedge clk);
        for (int index = 0; index < SOLVER_CASES; index++) begin
          check(mul_product == solver_mem[index][192:97],
                $sformatf("product %0d: %h, expected %h", index, mul_product, solver_mem[index][192:97]));
          @(negedge clk);
        end
      end
    join
    $display("mac_lane_tb: %0d solver products done", SOLVER_CASES);
  endtask

  initial begin
    $display("mac_lane_tb: start");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run_cov();
    run_projection();
    run_reduction();
    run_solver();
    $display("mac_lane_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "mac_lane_tb: FAILED");
    end
    $finish;
  end

endmodule
