// Behavioural model of the core PLL

`timescale 1ns / 1ps

module core_pll #(
  parameter int LOCK_CYCLES = 16
) (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic       reset,
  input  logic       bypass,
  input  logic [6:0] divider,
  output logic       lock,
  output logic       clk_out
);

  realtime    ref_period = 0.0;
  realtime    last_rise  = 0.0;
  realtime    half_period;
  logic       running;
  logic [6:0] divider_seen = 7'd0;
  int         lock_count   = 0;
  logic       vco_clk      = 1'b0;

  assign running = (enable === 1'b1) && (reset === 1'b0) && (divider !== 7'd0) && (divider === divider_seen);

  // Measure the reference period
  always @(posedge ref_clk) begin
    if (last_rise > 0.0) begin
      ref_period = $realtime - last_rise;
    end
    last_rise = $realtime;
  end

  // Count towards lock
  // Lock falls at once through running, and the count restarts from zero.
  always @(posedge ref_clk or negedge running) begin
    if (!running) begin
      lock_count <= 0;
    end else if (lock_count < LOCK_CYCLES) begin
      lock_count <= lock_count + 1;
    end
  end

  always @(posedge ref_clk) begin
    divider_seen <= divider;
  end

  assign lock = running && (lock_count == LOCK_CYCLES);

  // Generate divider periods from each reference edge
  // The last low phase is left open, so the loop always ends before the next
  // reference edge and rounding of half_period never accumulates.
  always @(posedge ref_clk) begin
    if (running && ref_period > 0.0) begin
      half_period = ref_period / (2.0 * divider);
      for (int i = 0; i < divider; i++) begin
        if (running) begin
          vco_clk = 1'b1;
          #(half_period);
          vco_clk = 1'b0;
          if (i < int'(divider) - 1) begin
            #(half_period);
          end
        end
      end
    end
  end

  assign clk_out = (bypass === 1'b1) ? ref_clk : vco_clk;

endmodule
