// Ingress bench against the reference model

`timescale 1ns / 1ps

module chest_ingress_tb;

  localparam int MAX_BEATS = 8192;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         port_rst_n = 1'b0;
  logic         chest_valid;
  logic         chest_ready;
  logic [511:0] chest_data;
  logic         chest_first;
  logic         chest_last;
  logic [3:0]   rb_free;
  logic [3:0]   rb_load;
  logic [127:0] rb_data;
  logic [1:0]   rb_subband;
  logic         rb_last;
  logic         rb_error;
  logic         grid_write;
  logic [7:0]   grid_address;
  logic [383:0] grid_data;
  logic         end_valid;
  logic         end_ready;
  logic         end_rank;
  logic [4:0]   end_groups;
  logic [7:0]   end_errors;
  logic         rb_hold;
  logic         grid_hold;

  logic [513:0] beats [MAX_BEATS];
  logic [143:0] chan [MAX_BEATS];
  logic [391:0] grid [MAX_BEATS];
  logic [19:0]  ends [MAX_BEATS];
  int           beat_count;
  int           chan_count;
  int           grid_count;
  int           end_count;
  int           chan_seen;
  int           grid_seen;
  int           end_seen;
  int           busy [4];
  int           failures;
  bit           sending;

  always #5 clk = ~clk;

  chest_ingress dut (.*);

  function automatic int read_file(input string path, input int width);
    int    file;
    int    count;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "ingress: cannot open %s", path);
    end
    count = 0;
    while (!$feof(file) && count < MAX_BEATS) begin
      logic [15:0]  head;
      logic [511:0] body;
      if ($fscanf(file, "%h %h", head, body) != 2) begin
        break;
      end
      case (width)
        0: beats[count] = {head[4], head[0], body};
        1: chan[count]  = {head, body[127:0]};
        2: grid[count]  = {head[7:0], body[383:0]};
        default: ends[count] = {head[3:0], body[15:0]};
      endcase
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  // Stand in for the links and the engine
  // At each falling edge the stand-ins first settle their outputs, then look
  // at what the ingress does at the next rising edge.
  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (busy[p] > 0) begin
        busy[p]--;
      end
      rb_free[p] = busy[p] == 0;
    end
    end_ready = $urandom_range(0, 3) == 0;
    rb_hold   = $urandom_range(0, 7) == 0;
    grid_hold = $urandom_range(0, 7) == 0;
    #1;
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (rb_load[p]) begin
          check_chan(p);
          busy[p] = $urandom_range(2, 5);
        end
      end
      if (grid_write) begin
        if (grid_seen >= grid_count || {grid_address, grid_data} !== grid[grid_seen]) begin
          $display("ingress: grid write %0d got %02x expected %02x", grid_seen, grid_address,
                   grid[grid_seen][391:384]);
          failures++;
        end
        grid_seen++;
      end
      if (end_valid && end_ready) begin
        if (end_seen >= end_count
            || {3'd0, end_rank, 3'd0, end_groups, end_errors} !== ends[end_seen]) begin
          $display("ingress: end %0d got rank %0d groups %0d errors %0d, expected %05x",
                   end_seen, end_rank, end_groups, end_errors, ends[end_seen]);
          failures++;
        end
        end_seen++;
      end
    end
  end

  task automatic check_chan(input int p);
    logic [143:0] want;
    want = chan[chan_seen];
    if (chan_seen >= chan_count || want[143:140] != 4'(p) || want[139:136] != {2'd0, rb_subband}
        || want[135:132] != {3'd0, rb_last} || want[131:128] != {3'd0, rb_error}
        || (!rb_error && want[127:0] !== rb_data)) begin
      $display("ingress: chan beat %0d to partition %0d subband %0d last %0d error %0d, expected %09x",
               chan_seen, p, rb_subband, rb_last, rb_error, want[143:108]);
      failures++;
    end
    chan_seen++;
  endtask

  // Feed the beats with random gaps
  initial begin
    string folder;
    bit    took;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    beat_count = read_file({folder, "/ingress_beats.hex"}, 0);
    chan_count = read_file({folder, "/ingress_chan.hex"}, 1);
    grid_count = read_file({folder, "/ingress_grid.hex"}, 2);
    end_count  = read_file({folder, "/ingress_end.hex"}, 3);
    $display("ingress: %0d beats, expecting %0d chan beats, %0d grid writes, %0d ends",
             beat_count, chan_count, grid_count, end_count);

    chest_valid = 1'b0;
    foreach (busy[p]) begin
      busy[p] = 0;
    end
    repeat (3) @(negedge clk);
    port_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < beat_count; n++) begin
      repeat ($urandom_range(0, 1)) @(negedge clk);
      chest_valid = 1'b1;
      {chest_first, chest_last, chest_data} = beats[n];
      do begin
        #2;
        took = chest_ready;
        @(negedge clk);
      end while (!took);
      chest_valid = 1'b0;
      if (n % 500 == 499) begin
        $display("ingress: %0d beats sent, %0d failures so far", n + 1, failures);
      end
    end
    repeat (200) @(negedge clk);

    if (chan_seen != chan_count || grid_seen != grid_count || end_seen != end_count) begin
      $display("ingress: saw %0d chan beats, %0d grid writes, %0d ends", chan_seen, grid_seen,
               end_seen);
      failures++;
    end
    $display("ingress: %0d failures", failures);
    if (failures != 0) begin
      $fatal(1, "ingress: FAIL");
    end
    $display("ingress: PASS");
    $finish;
  end

endmodule
