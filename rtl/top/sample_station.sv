// Sample bus pipeline station

module sample_station (
  input  logic         fe_clk,
  input  logic         fe_rst_n,
  output logic         fe_rst_n_q,
  input  logic         clear_n,
  input  logic         in_valid,
  input  logic [447:0] in_data,
  output logic         out_valid,
  output logic [447:0] out_data
);

  // Register the bus reset for all stations
  always_ff @(posedge fe_clk) begin
    fe_rst_n_q <= fe_rst_n;
  end

  // Data, no reset
  always_ff @(posedge fe_clk) begin
    out_data <= in_data;
  end

  // Valid, synchronous clear
  always_ff @(posedge fe_clk) begin
    if (!clear_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
