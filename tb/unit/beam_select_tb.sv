// Beam selection bench against the reference model

`timescale 1ns / 1ps

module beam_select_tb;

  localparam int MAX_BEAMS = 256;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic [4:0]       groups;
  logic [3:0]       result_valid;
  logic [3:0][7:0]  result_index;
  logic [3:0][47:0] result_pol0;
  logic [3:0][47:0] result_pol1;
  logic             done;
  logic [3:0]       group;
  logic [3:0][7:0]  beams;

  logic [383:0]     powers [MAX_BEAMS];
  logic [3:0]       expected_group;
  logic [31:0]      expected_beams;
  int               checks;
  int               failures;
  int               occasion;
  int               done_count;

  always #5 clk = ~clk;

  beam_select dut (.*);

  // Count selections and compare them
  always @(negedge clk) begin
    if (rst_n && done) begin
      done_count++;
      checks++;
      if (group !== expected_group || beams !== expected_beams) begin
        $display("select: occasion %0d got group %0d beams %08x expected group %0d beams %08x",
                 occasion, group, beams, expected_group, expected_beams);
        failures++;
      end
    end
  end

  initial begin
    string path;
    int    file;
    int    count;
    int    beam_count;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "select.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "select: cannot open %s", path);
    end

    result_valid = 4'd0;
    groups       = 5'd16;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    occasion = 0;
    while ($fscanf(file, "%h", groups) == 1) begin
      beam_count = 16 * int'(groups);
      for (int k = 0; k < beam_count; k++) begin
        count = $fscanf(file, "%h", powers[k]);
      end
      count = $fscanf(file, "%h %h", expected_group, expected_beams);
      done_count = 0;

      // Send one beam a cycle, with gaps in every other occasion
      for (int k = 0; k < beam_count; k++) begin
        if (occasion % 2 == 1) begin
          repeat ($urandom_range(0, 2)) @(negedge clk);
        end
        result_valid = 4'hf;
        for (int p = 0; p < 4; p++) begin
          result_index[p] = 8'(k);
          result_pol0[p]  = powers[k][96 * p + 48 +: 48];
          result_pol1[p]  = powers[k][96 * p +: 48];
        end
        @(negedge clk);
        result_valid = 4'd0;
      end
      repeat (12) @(negedge clk);
      if (done_count != 1) begin
        $display("select: occasion %0d ended with %0d selections", occasion, done_count);
        failures++;
      end
      $display("select: occasion %0d, %0d groups, group %0d", occasion, groups, group);
      occasion++;
    end
    $fclose(file);

    $display("select: %0d checks, %0d failures", checks, failures);
    if (failures != 0 || checks == 0) begin
      $fatal(1, "select: FAIL");
    end
    $display("select: PASS");
    $finish;
  end

endmodule
