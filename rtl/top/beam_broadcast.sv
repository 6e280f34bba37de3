// Beam broadcast to the four partitions

module beam_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  // Engine
  input  logic             start_project,
  input  logic [4:0]       groups,
  input  logic             start_select,
  input  logic [3:0][7:0]  selection,
  output logic             idle,

  // Grid read port
  output logic             grid_read,
  output logic [7:0]       grid_address,
  input  logic [383:0]     grid_data,

  // Partition pins
  output logic [3:0]       beam_valid,
  output logic [3:0][7:0]  beam_index,
  output logic [3:0][383:0] beam_data,
  output logic [3:0]       beam_selected,
  input  logic [3:0]       beam_ready
);

  logic [8:0]       remaining;
  logic [7:0]       next_index;
  logic             selecting;
  logic [1:0]       position;
  logic [3:0][7:0]  selection_q;
  logic             read_pending;
  logic [7:0]       read_index;
  logic             buffer_full;
  logic [383:0]     buffer_data;
  logic [7:0]       buffer_index;
  logic             buffer_selected;
  logic             fire;
  logic [3:0]       open;
  logic [3:0]       busy;

  // Read the next beam while the buffer is free or firing
  assign grid_read    = (remaining != 9'd0) && !read_pending && (!buffer_full || fire);
  assign grid_address = selecting ? selection_q[position] : next_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 9'd0;
    end else if (start_project) begin
      remaining <= {groups, 4'd0};
    end else if (start_select) begin
      remaining <= 9'd4;
    end else if (grid_read) begin
      remaining <= remaining - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_project || start_select) begin
      next_index <= 8'd0;
      position   <= 2'd0;
      selecting  <= start_select;
    end else if (grid_read) begin
      next_index <= next_index + 8'd1;
      position   <= position + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_select) begin
      selection_q <= selection;
    end
  end

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= grid_read;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_read) begin
      read_index <= grid_address;
    end
  end

  // Hold the beam for the stations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
    end else if (read_pending) begin
      buffer_full <= 1'b1;
    end else if (fire) begin
      buffer_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      buffer_data     <= grid_data;
      buffer_index    <= read_index;
      buffer_selected <= selecting;
    end
  end

  // Fire in all four stations at once
  // Fire only when every partition was seen ready with nothing offered. The
  // partitions then take the first beam of a command together, and from then
  // on they are in the same state and take every beam in the same cycle.
  assign fire = buffer_full && (&open) && !(|busy);

  assign idle = (remaining == 9'd0) && !read_pending && !buffer_full && !(|busy);

  beam_station u_beam_station0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .fire          (fire),
    .fire_index    (buffer_index),
    .fire_data     (buffer_data),
    .fire_selected (buffer_selected),
    .open          (open[0]),
    .busy          (busy[0]),
    .beam_valid    (beam_valid[0]),
    .beam_index    (beam_index[0]),
    .beam_data     (beam_data[0]),
    .beam_selected (beam_selected[0]),
    .beam_ready    (beam_ready[0])
  );

  beam_station u_beam_station1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .fire          (fire),
    .fire_index    (buffer_index),
    .fire_data     (buffer_data),
    .fire_selected (buffer_selected),
    .open          (open[1]),
    .busy          (busy[1]),
    .beam_valid    (beam_valid[1]),
    .beam_index    (beam_index[1]),
    .beam_data     (beam_data[1]),
    .beam_selected (beam_selected[1]),
    .beam_ready    (beam_ready[1])
  );

  beam_station u_beam_station2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .fire          (fire),
    .fire_index    (buffer_index),
    .fire_data     (buffer_data),
    .fire_selected (buffer_selected),
    .open          (open[2]),
    .busy          (busy[2]),
    .beam_valid    (beam_valid[2]),
    .beam_index    (beam_index[2]),
    .beam_data     (beam_data[2]),
    .beam_selected (beam_selected[2]),
    .beam_ready    (beam_ready[2])
  );

  beam_station u_beam_station3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .fire          (fire),
    .fire_index    (buffer_index),
    .fire_data     (buffer_data),
    .fire_selected (buffer_selected),
    .open          (open[3]),
    .busy          (busy[3]),
    .beam_valid    (beam_valid[3]),
    .beam_index    (beam_index[3]),
    .beam_data     (beam_data[3]),
    .beam_selected (beam_selected[3]),
    .beam_ready    (beam_ready[3])
  );

  // Check that the four partitions take each beam in the same cycle
  always @(posedge clk) begin
    if (rst_n) begin
      assert (busy == 4'b0000 || busy == 4'b1111);
    end
  end

endmodule
