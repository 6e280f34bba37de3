// Covariance banks

module covariance_store #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               clear_start,
  output logic               clear_busy,

  input  logic [LANES-1:0]   update_valid,
  input  logic [LANES*11-1:0]  update_tag,
  input  logic [LANES*108-1:0] update_data,

  input  logic               read_valid,
  input  logic [2:0]         read_bank,
  input  logic [7:0]         read_address,
  output logic [127:0]       word
);

  localparam int BANKS = 8;

  // Fold lanes 8 and up onto the positions of lanes 0 and up; they run a cycle later
  logic         position_valid [BANKS];
  logic [10:0]  position_tag [BANKS];

  always_comb begin
    for (int position = 0; position < BANKS; position++) begin
      position_valid[position] = 1'b0;
      position_tag[position] = '0;
      for (int lane = position; lane < LANES; lane += BANKS) begin
        if (update_valid[lane]) begin
          position_valid[position] = 1'b1;
          position_tag[position] = update_tag[11 * lane +: 11];
        end
      end
    end
  end

  // Rotate positions onto banks; position 0 always holds the lowest word.
  // The lowest word of a round is a multiple of LANES, so its bank can only be a multiple of
  // gcd(LANES, 8), and the rotation keeps just the bits that can vary (none at 8 lanes).
  function automatic int gcd(input int first, input int second);
    int left = first;
    int right = second;
    int rest;
    for (int step = 0; step < 32 && right != 0; step++) begin
      rest = left % right;
      left = right;
      right = rest;
    end
    return left;
  endfunction

  localparam logic [2:0] ROTATION_MASK = 3'(~(gcd(LANES, BANKS) - 1));

  logic [2:0]   rotation;
  logic [2:0]   source [BANKS];
  logic         request_valid [BANKS];
  logic [7:0]   request_address [BANKS];

  assign rotation = position_tag[0][2:0] & ROTATION_MASK;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      source[bank] = 3'(unsigned'(bank)) - rotation;
      request_valid[bank] = position_valid[source[bank]];
      request_address[bank] = {position_tag[source[bank]][10:9], position_tag[source[bank]][8:3]};
    end
  end

  // Register the read requests. The lanes hold their tags and data for several cycles after
  // update_valid, so the data is rotated a cycle later with the registered rotation.
  logic             held_valid [BANKS];
  logic [7:0]       held_address [BANKS];
  logic [2:0]       held_rotation;
  logic [BANKS-1:0] held_late;
  logic [107:0]     held_data [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        held_valid[bank] <= 1'b0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        held_valid[bank] <= request_valid[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      held_address[bank] <= request_address[bank];
    end
    held_rotation <= rotation;
  end

  // Note which positions were taken by a lane from 8 on
  for (genvar position = 0; position < BANKS; position++) begin : gen_late
    if (position + BANKS < LANES) begin : gen_held
      always_ff @(posedge clk) begin
        held_late[position] <= update_valid[position + BANKS];
      end
    end else begin : gen_none
      assign held_late[position] = 1'b0;
    end
  end

  always_comb begin
    logic [107:0] data [BANKS];
    for (int position = 0; position < BANKS; position++) begin
      data[position] = '0;
      for (int lane = position; lane < LANES; lane += BANKS) begin
        if (lane < BANKS || held_late[position]) begin
          data[position] = update_data[108 * lane +: 108];
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      held_data[bank] = data[3'(unsigned'(bank)) - held_rotation];
    end
  end

  // Clear every address of every bank
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_address <= 8'd0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 8'd1;
      clear_busy <= clear_address != 8'd255;
    end
  end

  // Saturating add of one 27-bit update to a 32-bit entry
  function automatic logic [31:0] add_saturate(input logic signed [31:0] entry, input logic signed [26:0] update);
    logic signed [32:0] sum;
    sum = 33'(entry) + 33'(update);
    if (sum > 33'sd2147483647) begin
      return 32'sd2147483647;
    end else if (sum < -33'sd2147483647) begin
      return -32'sd2147483647;
    end
    return sum[31:0];
  endfunction

  logic [BANKS-1:0] stream_hit;
  logic             bank_ce [BANKS];
  logic             bank_we [BANKS];
  logic [7:0]       bank_address [BANKS];
  logic [127:0]     bank_wdata [BANKS];
  logic [127:0]     bank_rdata [BANKS];

  assign stream_hit = read_valid ? 8'(1) << read_bank : 8'd0;

  // Read-modify-write pipeline of each bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic         fetch_valid;
    logic [7:0]   fetch_address;
    logic [107:0] fetch_data;
    logic         store_valid;
    logic [7:0]   store_address;
    logic [127:0] store_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_valid <= 1'b0;
        store_valid <= 1'b0;
      end else begin
        fetch_valid <= held_valid[bank];
        store_valid <= fetch_valid;
      end
    end

    always_ff @(posedge clk) begin
      fetch_address <= held_address[bank];
      fetch_data <= held_data[bank];
    end

    // Zero the write data for a clear, so that the bank port needs no data multiplexer
    always_ff @(posedge clk) begin
      store_address <= fetch_address;
      if (clear_start || clear_busy) begin
        store_data <= '0;
      end else begin
        store_data <= {add_saturate(bank_rdata[bank][127:96], fetch_data[107:81]),
                       add_saturate(bank_rdata[bank][95:64], fetch_data[80:54]),
                       add_saturate(bank_rdata[bank][63:32], fetch_data[53:27]),
                       add_saturate(bank_rdata[bank][31:0], fetch_data[26:0])};
      end
    end

    // Drive the port: clear, then write-back, then read
    always_comb begin
      bank_ce[bank] = clear_busy || store_valid || held_valid[bank] || stream_hit[bank];
      bank_we[bank] = clear_busy || store_valid;
      bank_wdata[bank] = store_data;
      if (clear_busy) begin
        bank_address[bank] = clear_address;
      end else if (store_valid) begin
        bank_address[bank] = store_address;
      end else if (held_valid[bank]) begin
        bank_address[bank] = held_address[bank];
      end else begin
        bank_address[bank] = read_address;
      end
    end

    // Check that the schedule gives the bank one access a cycle
    single_access: assert property (@(posedge clk) disable iff (!rst_n)
      int'(clear_busy) + int'(store_valid) + int'(held_valid[bank]) + int'(stream_hit[bank]) <= 1);
  end

  sram_256x128 u_bank0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_address[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0]));
  sram_256x128 u_bank1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_address[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1]));
  sram_256x128 u_bank2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_address[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2]));
  sram_256x128 u_bank3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_address[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3]));
  sram_256x128 u_bank4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_address[4]), .wdata(bank_wdata[4]), .rdata(bank_rdata[4]));
  sram_256x128 u_bank5 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_address[5]), .wdata(bank_wdata[5]), .rdata(bank_rdata[5]));
  sram_256x128 u_bank6 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_address[6]), .wdata(bank_wdata[6]), .rdata(bank_rdata[6]));
  sram_256x128 u_bank7 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_address[7]), .wdata(bank_wdata[7]), .rdata(bank_rdata[7]));

  // Hand the streamed word on, from the bank that was read
  logic [2:0] stream_bank;
  logic       stream_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_pending <= 1'b0;
    end else begin
      stream_pending <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      stream_bank <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_pending) begin
      word <= bank_rdata[stream_bank];
    end
  end

endmodule
