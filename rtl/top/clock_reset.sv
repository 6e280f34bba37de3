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

  logic source_clk;
  logic gate_enable;
  logic ref_sync_q;
  logic core_clear_n;
  logic core_sync_q;

  // Select the clock source
  clock_mux u_source_mux (
    .clk0    (pll_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (source_clk)
  );

  // Lock gate
  // The enable synchronizer is cleared by the reference reset, so that the
  // gate is shut from power-up and before the PLL pins are reset.
  sync_cell #(
    .RESET_SYNC (1'b1)
  ) u_gate_sync (
    .clk     (source_clk),
    .clear_n (ref_rst_n_sync),
    .d       (lock_stable),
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
  assign ref_rst_n_sync  = test_mode ? ref_rst_n : ref_sync_q;
  assign core_rst_n_sync = test_mode ? core_rst_n : core_sync_q;

  // Retime the logic reset
  always_ff @(posedge core_clk) begin
    core_rst_n_logic <= core_rst_n_sync;
  end

endmodule
