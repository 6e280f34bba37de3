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
  // Lanes 0 to 7 hand over their updates in different cycles and share path 0; a ninth
  // lane meets lane 0 of the next round and has path 1
  localparam int PATHS = (LANES + BANKS - 1) / BANKS;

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

  // Saturating add of one 27-bit update to a 32-bit entry. Above bit 26 the sum can only
  // differ from the entry by one step, so both limits are found from the carry out of bit 26
  // and a zero test of the low bits that needs no carries. A Sklansky prefix tree gives that
  // carry; in each of its levels the last position of every lower half block feeds the whole
  // upper half.
  // Masks are flat vectors, because the second RTL reader of sign-off crashes on a packed
  // array of arrays in a constant function and can't parse one as a parameter's type
  function automatic logic [5*28-1:0] prefix_masks(input logic upper);
    logic [5*28-1:0] masks;
    masks = '0;
    for (int level = 0; level < 5; level++) begin
      for (int position = 0; position < 28; position++) begin
        if (upper) begin
          masks[28 * level + position] = position[level];
        end else begin
          masks[28 * level + position] = position % (2 << level) == (1 << level) - 1;
        end
      end
    end
    prefix_masks = masks;
  endfunction

  localparam logic [5*28-1:0] UPPER_HALVES = prefix_masks(1'b1);
  localparam logic [5*28-1:0] SOURCES = prefix_masks(1'b0);

  function automatic logic [31:0] add_saturate(input logic signed [31:0] entry, input logic signed [26:0] update);
    logic [27:0]        half;
    logic [27:0]        carry;
    logic [27:0]        propagate;
    logic [27:0]        carry_spread;
    logic [27:0]        propagate_spread;
    logic [26:0]        low;
    logic               low_zero;
    logic               carry_out;
    logic               negative;
    logic signed [4:0]  high;
    logic signed [4:0]  high_up;
    logic signed [4:0]  high_down;
    logic signed [4:0]  high_sum;
    logic               above;
    logic               below;

    // Add the low 27 bits
    half = {1'b0, entry[26:0] ^ update[26:0]};
    carry = {1'b0, entry[26:0] & update[26:0]};
    propagate = half;
    for (int level = 0; level < 5; level++) begin
      carry_spread = (carry & SOURCES[28 * level +: 28]) << 1;
      propagate_spread = (propagate & SOURCES[28 * level +: 28]) << 1;
      for (int step = 0; step < level; step++) begin
        carry_spread |= carry_spread << (1 << step);
        propagate_spread |= propagate_spread << (1 << step);
      end
      carry |= propagate & carry_spread;
      propagate &= propagate_spread | ~UPPER_HALVES[28 * level +: 28];
    end
    low = half[26:0] ^ {carry[25:0], 1'b0};
    carry_out = carry[26];

    // Test the low sum for zero bit by bit: each bit's half sum must equal the carry that
    // a zero sum would need from the bit below
    low_zero = (entry[26:0] ^ update[26:0]) == {entry[25:0] | update[25:0], 1'b0};

    // Step the high bits, both ways ahead of the carry, and find the limits
    negative = update[26];
    high = entry[31:27];
    high_up = high + 5'sd1;
    high_down = high - 5'sd1;
    if (carry_out == negative) begin
      high_sum = high;
    end else if (carry_out) begin
      high_sum = high_up;
    end else begin
      high_sum = high_down;
    end
    above = high == 5'sd15 && carry_out && !negative;
    below = (high == -5'sd16 && !carry_out && negative)
            || (low_zero && ((high == -5'sd16 && carry_out == negative) || (high == -5'sd15 && !carry_out && negative)));
    if (above) begin
      add_saturate = 32'sd2147483647;
    end else if (below) begin
      add_saturate = -32'sd2147483647;
    end else begin
      add_saturate = {high_sum, low};
    end
  endfunction

  logic [127:0] bank_rdata [BANKS];

  // Read-modify-write paths: request, read, fetch, add, write, one stage a cycle
  logic         read_hit [PATHS];
  logic [2:0]   read_target [PATHS];
  logic [7:0]   read_at [PATHS];
  logic         write_hit [PATHS];
  logic [2:0]   write_target [PATHS];
  logic [7:0]   write_at [PATHS];
  logic [127:0] write_word [PATHS];
  logic [127:0] fetched [PATHS];

  for (genvar path = 0; path < PATHS; path++) begin : gen_path
    localparam int FIRST = BANKS * path;
    localparam int COUNT = LANES - FIRST < BANKS ? LANES - FIRST : BANKS;

    // Take the one lane of the path that hands over its update in this cycle
    logic             request_valid;
    logic [10:0]      request_tag;
    logic [COUNT-1:0] request_lane;
    logic [10:0]      tag;

    always_comb begin
      tag = '0;
      for (int lane = 0; lane < COUNT; lane++) begin
        tag |= update_valid[FIRST + lane] ? update_tag[11 * (FIRST + lane) +: 11] : 11'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_valid <= 1'b0;
      end else begin
        request_valid <= |update_valid[FIRST +: COUNT];
      end
    end

    always_ff @(posedge clk) begin
      request_tag <= tag;
      request_lane <= update_valid[FIRST +: COUNT];
    end

    assign read_hit[path] = request_valid;
    assign read_target[path] = request_tag[2:0];
    assign read_at[path] = {request_tag[10:9], request_tag[8:3]};

    // Follow the read until its word is fetched
    logic             fetch_valid;
    logic [2:0]       fetch_bank;
    logic [7:0]       fetch_address;
    logic [COUNT-1:0] fetch_lane;
    logic             sum_valid;
    logic [2:0]       sum_bank;
    logic [7:0]       sum_address;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_valid <= 1'b0;
        sum_valid <= 1'b0;
        write_hit[path] <= 1'b0;
      end else begin
        fetch_valid <= request_valid;
        sum_valid <= fetch_valid;
        write_hit[path] <= sum_valid;
      end
    end

    always_ff @(posedge clk) begin
      fetch_bank <= request_tag[2:0];
      fetch_address <= read_at[path];
      fetch_lane <= request_lane;
      sum_bank <= fetch_bank;
      sum_address <= fetch_address;
      write_target[path] <= sum_bank;
      write_at[path] <= sum_address;
    end

    // Take the lane's update while the word is fetched, two cycles after the lane handed it
    // over, so that the add starts from registers
    logic [107:0] picked;
    logic [107:0] update;

    always_comb begin
      picked = '0;
      for (int lane = 0; lane < COUNT; lane++) begin
        picked |= fetch_lane[lane] ? update_data[108 * (FIRST + lane) +: 108] : 108'd0;
      end
    end

    always_ff @(posedge clk) begin
      update <= picked;
    end

    // Add the update. Zero the write data in every other cycle, so that a clear needs no data
    // multiplexer at the bank ports.
    always_ff @(posedge clk) begin
      if (!sum_valid) begin
        write_word[path] <= '0;
      end else begin
        write_word[path] <= {add_saturate(fetched[path][127:96], update[107:81]),
                             add_saturate(fetched[path][95:64], update[80:54]),
                             add_saturate(fetched[path][63:32], update[53:27]),
                             add_saturate(fetched[path][31:0], update[26:0])};
      end
    end

    // Fetch into a register of the path's own, also on path 0 beside the word register of
    // the streamed reads. That word also feeds the projection's stream, which pulls it away
    // from the add and the bank ports.
    always_ff @(posedge clk) begin
      fetched[path] <= bank_rdata[fetch_bank];
    end
  end

  // Drive the ports: clear, then write-back, then read-modify-write read, then streamed read
  logic             bank_ce [BANKS];
  logic             bank_we [BANKS];
  logic [7:0]       bank_address [BANKS];
  logic [127:0]     bank_wdata [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic writing;
      logic reading;
      writing = 1'b0;
      reading = 1'b0;
      bank_address[bank] = read_address;
      bank_wdata[bank] = write_word[0];
      for (int path = PATHS - 1; path >= 0; path--) begin
        if (read_hit[path] && read_target[path] == 3'(bank)) begin
          reading = 1'b1;
          bank_address[bank] = read_at[path];
        end
      end
      for (int path = PATHS - 1; path >= 0; path--) begin
        if (write_hit[path] && write_target[path] == 3'(bank)) begin
          writing = 1'b1;
          bank_address[bank] = write_at[path];
          bank_wdata[bank] = write_word[path];
        end
      end
      if (clear_busy) begin
        bank_address[bank] = clear_address;
        bank_wdata[bank] = write_word[0];
      end
      bank_ce[bank] = clear_busy || writing || reading || (read_valid && read_bank == 3'(bank));
      bank_we[bank] = clear_busy || writing;
    end
  end

  // Check that the schedule gives every bank one access a cycle
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_check
    logic [3:0] users;

    always_comb begin
      users = 4'(clear_busy) + 4'(read_valid && read_bank == 3'(bank));
      for (int path = 0; path < PATHS; path++) begin
        users += 4'(read_hit[path] && read_target[path] == 3'(bank));
        users += 4'(write_hit[path] && write_target[path] == 3'(bank));
      end
    end

    always @(posedge clk) begin
      if (rst_n) begin
        assert (users <= 4'd1);
      end
    end
  end

  sram_256x128 u_bank0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_address[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0]));
  sram_256x128 u_bank1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_address[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1]));
  sram_256x128 u_bank2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_address[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2]));
  sram_256x128 u_bank3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_address[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3]));
  sram_256x128 u_bank4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_address[4]), .wdata(bank_wdata[4]), .rdata(bank_rdata[4]));
  sram_256x128 u_bank5 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_address[5]), .wdata(bank_wdata[5]), .rdata(bank_rdata[5]));
  sram_256x128 u_bank6 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_address[6]), .wdata(bank_wdata[6]), .rdata(bank_rdata[6]));
  sram_256x128 u_bank7 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_address[7]), .wdata(bank_wdata[7]), .rdata(bank_rdata[7]));

  // Load the word register from the bank that path 0 or the stream read in the last cycle
  logic [2:0] word_bank;
  logic       word_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pending <= 1'b0;
    end else begin
      word_pending <= read_valid || read_hit[0];
    end
  end

  always_ff @(posedge clk) begin
    word_bank <= read_hit[0] ? read_target[0] : read_bank;
  end

  always_ff @(posedge clk) begin
    if (word_pending) begin
      word <= bank_rdata[word_bank];
    end
  end

endmodule
