// Beam grid in three banks

module beam_grid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [383:0] write_data,
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [383:0] read_data
);

  logic [7:0] address;

  assign address = write ? write_address : read_address;

  // Bank n holds bits 128n+127:128n of every beam
  sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (address),
    .wdata (write_data[127:0]),
    .rdata (read_data[127:0])
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (address),
    .wdata (write_data[255:128]),
    .rdata (read_data[255:128])
  );

  sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (write || read),
    .we    (write),
    .addr  (address),
    .wdata (write_data[383:256]),
    .rdata (read_data[383:256])
  );

  // Check that loads and broadcast reads never meet
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && read));
    end
  end

endmodule
