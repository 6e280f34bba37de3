// PLL settings and lock supervision

module pll_control (
  input  logic       ref_clk,
  input  logic       ref_rst_n,
  input  logic       test_mode,
  input  logic       pll_cfg_data,
  input  logic       pll_cfg_shift,
  input  logic       pll_cfg_load,
  input  logic       lock_async,
  output logic       pll_lock,
  output logic       pll_enable,
  output logic       pll_reset,
  output logic       pll_bypass,
  output logic [6:0] pll_divider,
  output logic       lock_stable
);

  localparam logic [9:0] DEFAULT_SETTINGS = {7'd32, 1'b0, 1'b0, 1'b1};
  localparam int RESTART_CYCLES = 8;
  localparam int QUIET_CYCLES   = 4;
  localparam int STABLE_CYCLES  = 16;
  localparam int RESTART_WIDTH  = 4;
  localparam int STABLE_WIDTH   = 5;

  logic [9:0]               shift_word;
  logic [9:0]               settings;
  logic                     load_taken;
  logic                     shift_enable;
  logic                     shift_clk;
  logic                     settings_enable;
  logic                     settings_clk;
  logic [RESTART_WIDTH-1:0] restart_count;
  logic                     restarting;
  logic                     pins_frozen;
  logic                     pins_enable;
  logic                     pins_clk;
  logic                     bypass_q;
  logic                     lock_sync;
  logic                     lock_ok;
  logic [STABLE_WIDTH-1:0]  stable_count;

  // Gate the shift register
  // The gate also opens in a reference reset, which loads the defaults. Both
  // banks keep their own enable, because test_mode holds the gates open.
  assign shift_enable = !ref_rst_n || pll_cfg_shift;

  clock_gate u_shift_gate (
    .clk         (ref_clk),
    .enable      (shift_enable),
    .test_enable (test_mode),
    .gated_clk   (shift_clk)
  );

  // Shift register, LSB first
  always_ff @(posedge shift_clk) begin
    if (!ref_rst_n) begin
      shift_word <= DEFAULT_SETTINGS;
    end else if (pll_cfg_shift) begin
      shift_word <= {pll_cfg_data, shift_word[9:1]};
    end
  end

  // Refuse a divider of zero or above 32
  assign load_taken = pll_cfg_load && (shift_word[9:3] != 7'd0) && (shift_word[9:3] <= 7'd32);

  // Gate the settings register
  assign settings_enable = !ref_rst_n || load_taken;

  clock_gate u_settings_gate (
    .clk         (ref_clk),
    .enable      (settings_enable),
    .test_enable (test_mode),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!ref_rst_n) begin
      settings <= DEFAULT_SETTINGS;
    end else if (load_taken) begin
      settings <= shift_word;
    end
  end

  // Restart sequence
  // A load first drops lock_stable and waits QUIET_CYCLES, so that the core
  // clock gate is closed before the PLL pins change. The PLL reset pin is then
  // high for RESTART_CYCLES. After ref_rst_n the quiet time is skipped.
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      restart_count <= RESTART_WIDTH'(RESTART_CYCLES);
    end else if (load_taken) begin
      restart_count <= RESTART_WIDTH'(QUIET_CYCLES + RESTART_CYCLES - 1);
    end else if (restart_count != '0) begin
      restart_count <= restart_count - 1'b1;
    end
  end

  assign restarting  = restart_count != '0;
  assign pins_frozen = restart_count > RESTART_WIDTH'(RESTART_CYCLES);

  // Gate the PLL pin registers
  assign pins_enable = !ref_rst_n || !pins_frozen;

  clock_gate u_pins_gate (
    .clk         (ref_clk),
    .enable      (pins_enable),
    .test_enable (test_mode),
    .gated_clk   (pins_clk)
  );

  // PLL pin registers
  always_ff @(posedge pins_clk) begin
    if (!ref_rst_n) begin
      pll_enable  <= DEFAULT_SETTINGS[0];
      pll_reset   <= 1'b1;
      bypass_q    <= DEFAULT_SETTINGS[2];
      pll_divider <= DEFAULT_SETTINGS[9:3];
    end else if (!pins_frozen) begin
      pll_enable  <= settings[0];
      pll_reset   <= settings[1] || restarting;
      bypass_q    <= settings[2];
      pll_divider <= settings[9:3];
    end
  end

  // Force bypass in test mode
  assign pll_bypass = bypass_q || test_mode;

  // Synchronize lock
  sync_cell u_lock_sync (
    .clk     (ref_clk),
    .clear_n (1'b1),
    .d       (lock_async),
    .q       (lock_sync)
  );

  assign pll_lock = lock_sync;

  // Count stable lock cycles
  // In bypass the core clock is ref_clk itself, so lock is not waited for.
  assign lock_ok = lock_sync || bypass_q;

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n || load_taken || restarting || !lock_ok) begin
      stable_count <= '0;
      lock_stable  <= 1'b0;
    end else begin
      if (stable_count != STABLE_WIDTH'(STABLE_CYCLES)) begin
        stable_count <= stable_count + 1'b1;
      end
      lock_stable <= stable_count >= STABLE_WIDTH'(STABLE_CYCLES - 1);
    end
  end

endmodule
