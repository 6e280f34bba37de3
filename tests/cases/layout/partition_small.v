module csi_partition(core_clk);
  input core_clk;
  wire n_chain;
  fakeregfile_64x64 \u_file_a.u_macro  (
    .clk(core_clk)
  );
  fakeregfile_64x64 \u_file_b.u_macro  (
    .clk(core_clk)
  );
  DFFHQNx1_ASAP7_75t_R \u_flop$_DFF_P_  (
    .CLK(core_clk)
  );
  INVx1_ASAP7_75t_SL u_slvt_a (
    .A(core_clk),
    .Y(n_chain)
  );
endmodule
