// Core clock and reset generation

module clock_reset (
  input  logic pll_clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic ref_clk,
  input  logic ref_rst_n,
  input  logic core_rst_n,
  input  logic lock_stable,
  output logic core_clk,
  output logic core_rst_n_sync,
  output logic core_rst_n_logic,
  output logic ref_rst_n_sync,
  output logic clk_out_north,
  output logic clk_out_east
);

  logic       source_clk;
  logic       gate_request;
  logic       gate_enable;
  logic       ref_sync_q;
  logic [5:0] ref_delay;
  logic       core_clear_n;
  logic       core_sync_q;

  // Select the clock source
  clock_mux u_source_mux (
    .clk0    (pll_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (source_clk)
  );

  // Lock gate
  // A reference reset closes the gate through the synchronizer, as a loss of
  // lock does, so the enable changes only just after a source edge. The
  // request stays low until pll_control has dropped lock_stable. The
  // synchronizer is cleared one ref_clk cycle after the PLL pins are reset,
  // when the PLL clock has stopped, which matters at power-up alone.
  assign gate_request = lock_stable && ref_sync_q && (&ref_delay);

  sync_cell #(
    .RESET_SYNC (1'b1)
  ) u_gate_sync (
    .clk     (source_clk),
    .clear_n (ref_delay[5]),
    .d       (gate_request),
    .q       (gate_enable)
  );

  clock_gate u_lock_gate (
    .clk         (source_clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (core_clk)
  );

  // Forwarded clocks
  clock_buffer u_north_buffer (
    .clk          (core_clk),
    .buffered_clk (clk_out_north)
  );

  clock_buffer u_east_buffer (
    .clk          (core_clk),
    .buffered_clk (clk_out_east)
  );

  // Reference reset
  sync_cell #(
    .RESET_SYNC (1'b1)
  ) u_ref_reset_sync (
    .clk     (ref_clk),
    .clear_n (ref_rst_n),
    .d       (1'b1),
    .q       (ref_sync_q)
  );

  // Delay the PLL reset
  // pll_control resets the PLL pins on the ref_clk edge after its reset falls.
  // Delay that reset by four ref_clk cycles, so that the gate has closed on
  // its own clock first, even in bypass where that clock is ref_clk.
  always_ff @(posedge ref_clk) begin
    ref_delay <= {ref_delay[4:0], ref_sync_q};
  end

  // Core reset
  assign core_clear_n = core_rst_n && ref_sync_q && lock_stable;

  sync_cell #(
    .RESET_SYNC (1'b1)
  ) u_core_reset_sync (
    .clk     (core_clk),
    .clear_n (core_clear_n),
    .d       (1'b1),
    .q       (core_sync_q)
  );

  // Bypass the synchronizers in test mode
  // Scan capture then sees the reset pins alone, and a shifted lock_stable
  // can't reach the core logic.
  assign ref_rst_n_sync  = test_mode ? ref_rst_n : ref_delay[3];
  assign core_rst_n_sync = test_mode ? core_rst_n : core_sync_q;

  // Retime the logic reset
  always_ff @(posedge core_clk) begin
    core_rst_n_logic <= core_rst_n_sync;
  end

endmodule
