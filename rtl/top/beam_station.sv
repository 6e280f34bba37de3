// Beam register at one partition's pins

module beam_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         fire,
  input  logic [7:0]   fire_index,
  input  logic [383:0] fire_data,
  input  logic         fire_selected,
  output logic         open,
  output logic         busy,
  output logic         beam_valid,
  output logic [7:0]   beam_index,
  output logic [383:0] beam_data,
  output logic         beam_selected,
  input  logic         beam_ready
);

  logic valid_q;

  // Offer the beam until the partition takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (fire) begin
      valid_q <= 1'b1;
    end else if (beam_ready) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      beam_index    <= fire_index;
      beam_data     <= fire_data;
      beam_selected <= fire_selected;
    end
  end

  // Note that the partition was ready with nothing offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      open <= beam_ready && !valid_q;
    end
  end

  assign busy       = valid_q;
  assign beam_valid = valid_q && port_rst_n;

endmodule
