// Partition stand-in for the top bench
// It follows the partition's port protocol and does the arithmetic of
// StandInPartition in gen_top_vectors.py, in place of the real partition.

`timescale 1ns / 1ps

module csi_partition #(
  parameter int LANES = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         chan_valid,
  input  logic         chan_last,
  input  logic         chan_error,
  input  logic [127:0] chan_data,
  input  logic [1:0]   chan_subband,
  output logic         chan_ready,
  input  logic         beam_valid,
  input  logic         beam_selected,
  input  logic [7:0]   beam_index,
  input  logic [383:0] beam_data,
  output logic         beam_ready,
  output logic         power_valid,
  output logic [7:0]   power_index,
  output logic [47:0]  power_pol0,
  output logic [47:0]  power_pol1,
  output logic         coef_valid,
  output logic         coef_layer,
  output logic         coef_last,
  output logic         coef_zero,
  output logic [127:0] coef_data,
  output logic [7:0]   coef_exponent,
  output logic [1:0]   coef_subband,
  input  logic         coef_ready,
  input  logic         ctrl_valid,
  input  logic         ctrl_rank,
  input  logic [1:0]   ctrl_command,
  input  logic [4:0]   ctrl_groups,
  output logic         ctrl_ready,
  output logic         status_busy,
  output logic         status_done,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [47:0]  total;
  logic [47:0]  rb_sum;
  int           rb_beats;
  int           rb_wait;
  logic         running;
  logic [383:0] kept [LANES];
  logic [7:0]   kept_index [LANES];
  logic [383:0] selected [4];
  logic         ctrl_take;
  logic         clear_request;

  assign scan_out      = 8'd0;
  assign coef_exponent = 8'd0;
  assign status_busy   = running;
  assign status_done   = 1'b0;

  function automatic logic [15:0] pick(input logic [383:0] beam, input int shift);
    return 16'(beam >> shift);
  endfunction

  // Wait a number of cycles
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Take RBs between commands
  always @(posedge core_clk) begin
    if (!rst_n) begin
      chan_ready <= 1'b0;
      total      <= 48'd0;
      rb_sum     <= 48'd0;
      rb_beats   = 0;
      rb_wait    = 0;
    end else begin
      if (chan_valid && chan_ready) begin
        rb_sum <= rb_sum + (chan_data[63:0] ^ chan_data[127:64]);
        rb_beats++;
        if (chan_last) begin
          if (rb_beats == 32 && !chan_error) begin
            total <= total + 48'(rb_sum + (chan_data[63:0] ^ chan_data[127:64]))
                             * 48'(chan_subband + 3'd1);
          end
          rb_sum   <= 48'd0;
          rb_beats = 0;
          rb_wait  = 20;
        end
      end
      if (clear_request) begin
        total <= 48'd0;
      end
      if (rb_wait > 0) begin
        rb_wait--;
      end
      chan_ready <= !running && !ctrl_take && rb_wait == 0
                    && !(chan_valid && chan_ready && chan_last);
    end
  end

  // Run the commands
  assign ctrl_take = ctrl_valid && ctrl_ready;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      ctrl_ready <= 1'b0;
    end else begin
      ctrl_ready <= !running && !ctrl_take && rb_beats == 0 && rb_wait == 0;
    end
  end

  initial begin
    running       = 1'b0;
    clear_request = 1'b0;
    beam_ready    = 1'b0;
    power_valid   = 1'b0;
    coef_valid    = 1'b0;
    forever begin
      @(posedge core_clk);
      if (!rst_n) begin
        running     = 1'b0;
        beam_ready  = 1'b0;
        power_valid = 1'b0;
        coef_valid  = 1'b0;
      end else if (ctrl_take) begin
        running = 1'b1;
        case (ctrl_command)
          2'd0: begin
            #1 clear_request = 1'b1;
            @(posedge core_clk);
            #1 clear_request = 1'b0;
            cycles(8);
          end
          2'd1: run_project(int'(ctrl_groups) * 16);
          default: run_solve(ctrl_rank);
        endcase
        #1 running = 1'b0;
      end
    end
  end

  // Take one beam
  // Like the partition's registered ready, ready stays up for one cycle after
  // a beam is taken and then drops for a cycle, without a transfer.
  task automatic take_beam(output logic [383:0] data, output logic [7:0] index);
    #1 beam_ready = 1'b1;
    do begin
      @(posedge core_clk);
    end while (!(beam_valid && beam_ready));
    data  = beam_data;
    index = beam_index;
    @(posedge core_clk);
    if (beam_valid) begin
      $display("standin: a beam came in the cycle after a transfer");
      $fatal(1, "standin: FAIL");
    end
    #1 beam_ready = 1'b0;
    @(posedge core_clk);
  endtask

  task automatic run_project(input int beams);
    int taken;
    taken = 0;
    while (taken < beams) begin
      int count;
      count = (beams - taken < LANES) ? beams - taken : LANES;
      for (int lane = 0; lane < count; lane++) begin
        take_beam(kept[lane], kept_index[lane]);
      end
      cycles(30);
      for (int lane = 0; lane < count; lane++) begin
        #1;
        power_valid = 1'b1;
        power_index = kept_index[lane];
        power_pol0  = {2'd0, 46'(total ^ kept[lane][47:0])};
        power_pol1  = {2'd0, 46'(total + kept[lane][95:48])};
        @(posedge core_clk);
      end
      #1 power_valid = 1'b0;
      taken += count;
    end
  endtask

  task automatic run_solve(input logic rank);
    logic [7:0] index;
    for (int n = 0; n < 4; n++) begin
      take_beam(selected[n], index);
    end
    cycles(20);
    for (int subband = 0; subband < 4; subband++) begin
      for (int layer = 0; layer <= int'(rank); layer++) begin
        for (int half = 0; half < 2; half++) begin
          #1;
          coef_valid   = 1'b1;
          coef_subband = 2'(subband);
          coef_layer   = 1'(layer);
          coef_last    = half == 1;
          coef_zero    = 3'(total >> (2 * subband + layer)) == 3'd0;
          for (int slot = 0; slot < 4; slot++) begin
            automatic int k = 4 * half + slot;
            automatic int shift = 24 * ((2 * subband + layer + k) % 16);
            coef_data[32 * slot +: 16]      = pick(selected[k % 4], shift) ^ total[15:0];
            coef_data[32 * slot + 16 +: 16] = pick(selected[k % 4], shift + 8) ^ total[31:16];
          end
          do begin
            @(posedge core_clk);
          end while (!(coef_valid && coef_ready));
          #1 coef_valid = 1'b0;
          cycles($urandom_range(0, 3));
        end
      end
    end
  endtask

endmodule
