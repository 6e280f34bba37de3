// Top-side registers of one partition link

module partition_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_mode,

  // RB beats from the ingress
  input  logic         rb_load,
  input  logic [127:0] rb_data,
  input  logic [1:0]   rb_subband,
  input  logic         rb_last,
  input  logic         rb_error,
  output logic         rb_free,

  // Commands from the engine
  input  logic         command_load,
  input  logic [1:0]   command,
  input  logic [4:0]   command_groups,
  input  logic         command_rank,
  output logic         command_free,

  // Power results to beam selection
  output logic         result_valid,
  output logic [7:0]   result_index,
  output logic [47:0]  result_pol0,
  output logic [47:0]  result_pol1,

  // Coefficient beats to the quantizer
  output logic         layer_valid,
  output logic [127:0] layer_data,
  output logic [1:0]   layer_subband,
  output logic         layer_number,
  output logic         layer_last,
  output logic         layer_zero,
  input  logic         layer_take,

  // Partition pins
  output logic         chan_valid,
  output logic [127:0] chan_data,
  output logic [1:0]   chan_subband,
  output logic         chan_last,
  output logic         chan_error,
  input  logic         chan_ready,
  output logic         ctrl_valid,
  output logic [1:0]   ctrl_command,
  output logic [4:0]   ctrl_groups,
  output logic         ctrl_rank,
  input  logic         ctrl_ready,
  input  logic         power_valid,
  input  logic [7:0]   power_index,
  input  logic [47:0]  power_pol0,
  input  logic [47:0]  power_pol1,
  input  logic         coef_valid,
  input  logic [127:0] coef_data,
  input  logic [1:0]   coef_subband,
  input  logic         coef_layer,
  input  logic         coef_last,
  input  logic         coef_zero,
  output logic         coef_ready
);

  logic chan_valid_q;
  logic ctrl_valid_q;
  logic coef_ready_q;
  logic coef_take;
  logic result_clk;

  // Hold the RB beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_valid_q <= 1'b0;
    end else if (rb_load) begin
      chan_valid_q <= 1'b1;
    end else if (chan_ready) begin
      chan_valid_q <= 1'b0;
    end
  end

  // Capture the ingress beat in every cycle that the register is empty
  // The data registers stand at the partition's pins, far from the ingress, so
  // their enable is the local valid bit rather than rb_load. rb_load is only
  // given while the register is empty, which holds the loaded beat.
  always_ff @(posedge clk) begin
    if (!chan_valid_q) begin
      chan_data    <= rb_data;
      chan_subband <= rb_subband;
      chan_last    <= rb_last;
      chan_error   <= rb_error;
    end
  end

  assign chan_valid = chan_valid_q && port_rst_n;
  assign rb_free    = !chan_valid_q;

  // Hold the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_valid_q <= 1'b0;
    end else if (command_load) begin
      ctrl_valid_q <= 1'b1;
    end else if (ctrl_ready) begin
      ctrl_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      ctrl_command <= command;
      ctrl_groups  <= command_groups;
      ctrl_rank    <= command_rank;
    end
  end

  assign ctrl_valid   = ctrl_valid_q && port_rst_n;
  assign command_free = !ctrl_valid_q;

  // Register the power result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= power_valid;
    end
  end

  // Gate the power result registers
  // The registers keep power_valid as their own enable too, because test_mode
  // holds the gate open.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (power_valid) begin
      result_index <= power_index;
      result_pol0  <= power_pol0;
      result_pol1  <= power_pol1;
    end
  end

  // Hold the coefficient beat
  // Ready is a register, so a beat is taken at most every second cycle.
  assign coef_take = coef_valid && coef_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_valid <= 1'b0;
    end else if (coef_take) begin
      layer_valid <= 1'b1;
    end else if (layer_take) begin
      layer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_ready_q <= 1'b0;
    end else begin
      coef_ready_q <= !coef_take && (!layer_valid || layer_take);
    end
  end

  // Capture coef_data whenever ready is high
  // coef_valid arrives late from the partition, so it stays off the enable of
  // the 134 data registers. Ready is only high while layer_valid is low.
  always_ff @(posedge clk) begin
    if (coef_ready_q) begin
      layer_data    <= coef_data;
      layer_subband <= coef_subband;
      layer_number  <= coef_layer;
      layer_last    <= coef_last;
      layer_zero    <= coef_zero;
    end
  end

  assign coef_ready = coef_ready_q && port_rst_n;

  // Check that a station is loaded only while empty
  always @(posedge clk) begin
    if (rst_n && rb_load) begin
      assert (!chan_valid_q);
    end
    if (rst_n && coef_ready_q) begin
      assert (!layer_valid);
    end
    if (rst_n && command_load) begin
      assert (!ctrl_valid_q);
    end
  end

endmodule
