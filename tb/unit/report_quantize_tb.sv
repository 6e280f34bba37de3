// Quantizer bench against the reference model

`timescale 1ns / 1ps

module report_quantize_tb;

  localparam int MAX_LAYERS = 4096;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [3:0]        layer_valid;
  logic [3:0][127:0] layer_data;
  logic [3:0][1:0]   layer_subband;
  logic [3:0]        layer_number;
  logic [3:0]        layer_last;
  logic [3:0]        layer_zero;
  logic [3:0]        layer_take;
  logic              field_valid;
  logic [3:0]        field_subband;
  logic              field_layer;
  logic [63:0]       field_data;

  logic              drive_valid [4];
  logic [127:0]      drive_data [4];
  logic [1:0]        drive_subband [4];
  logic              drive_number [4];
  logic              drive_last [4];
  logic              drive_zero [4];

  logic [263:0]      stimulus [MAX_LAYERS];
  logic [63:0]       expected [MAX_LAYERS];
  int                layers;
  int                batch;
  int                checks;
  int                failures;
  bit                seen [32];

  always #5 clk = ~clk;

  for (genvar p = 0; p < 4; p++) begin : g_drive
    assign layer_valid[p]   = drive_valid[p];
    assign layer_data[p]    = drive_data[p];
    assign layer_subband[p] = drive_subband[p];
    assign layer_number[p]  = drive_number[p];
    assign layer_last[p]    = drive_last[p];
    assign layer_zero[p]    = drive_zero[p];
  end

  report_quantize dut (.*);

  // Send the eight layers of one partition, two beats each
  task automatic send(input int p);
    logic [263:0] word;
    bit           took;
    for (int n = 0; n < 8; n++) begin
      word = stimulus[batch * 32 + p * 8 + n];
      for (int b = 0; b < 2; b++) begin
        repeat ($urandom_range(0, 3)) @(negedge clk);
        @(negedge clk);
        drive_valid[p]   = 1'b1;
        drive_data[p]    = word[8 + 128 * b +: 128];
        drive_subband[p] = word[3:2];
        drive_number[p]  = word[1];
        drive_zero[p]    = word[0];
        drive_last[p]    = b == 1;
        do begin
          #1;
          took = layer_take[p];
          @(negedge clk);
        end while (!took);
        drive_valid[p] = 1'b0;
      end
    end
  endtask

  // Compare each field with the model
  always @(negedge clk) begin
    if (rst_n && field_valid) begin
      automatic int slot = int'({field_subband, field_layer});
      automatic int line = batch * 32 + slot;
      checks++;
      if (seen[slot]) begin
        $display("quantize: batch %0d subband %0d layer %0d sent twice", batch, field_subband,
                 field_layer);
        failures++;
      end
      seen[slot] = 1'b1;
      if (field_data !== expected[line]) begin
        $display("quantize: batch %0d subband %0d layer %0d got %016x expected %016x",
                 batch, field_subband, field_layer, field_data, expected[line]);
        failures++;
      end
    end
  end

  initial begin
    string path;
    int    file;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "quantize.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "quantize: cannot open %s", path);
    end
    layers = 0;
    while (layers < MAX_LAYERS && $fscanf(file, "%h %h", stimulus[layers], expected[layers]) == 2) begin
      layers++;
    end
    $fclose(file);
    $display("quantize: %0d layers from %s", layers, path);

    for (int p = 0; p < 4; p++) begin
      drive_valid[p] = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (batch = 0; batch < layers / 32; batch++) begin
      foreach (seen[n]) begin
        seen[n] = 1'b0;
      end
      fork
        send(0);
        send(1);
        send(2);
        send(3);
      join
      repeat (40) @(negedge clk);
      foreach (seen[n]) begin
        if (!seen[n]) begin
          $display("quantize: batch %0d field %0d never sent", batch, n);
          failures++;
        end
      end
      $display("quantize: batch %0d done, %0d failures so far", batch, failures);
    end

    $display("quantize: %0d checks, %0d failures", checks, failures);
    if (failures != 0) begin
      $fatal(1, "quantize: FAIL");
    end
    $display("quantize: PASS");
    $finish;
  end

endmodule
