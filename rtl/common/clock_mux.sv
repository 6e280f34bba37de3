// Two-input clock multiplexer

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no multiplexer cell, so the mux is an AND-OR cell with an
  // inverted select. Switch select only while both clocks are held or the
  // logic behind the mux is in reset, because the switch can glitch.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
