// CSI partition

module csi_partition #(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         chan_valid,
  input  logic         chan_last,
  input  logic         chan_error,
  input  logic [127:0] chan_data,
  input  logic [1:0]   chan_subband,
  output logic         chan_ready,

  input  logic         beam_valid,
  input  logic         beam_selected,
  input  logic [7:0]   beam_index,
  input  logic [383:0] beam_data,
  output logic         beam_ready,

  output logic         power_valid,
  output logic [7:0]   power_index,
  output logic [47:0]  power_pol0,
  output logic [47:0]  power_pol1,

  output logic         coef_valid,
  output logic         coef_layer,
  output logic         coef_last,
  output logic         coef_zero,
  output logic [127:0] coef_data,
  output logic [7:0]   coef_exponent,
  output logic [1:0]   coef_subband,
  input  logic         coef_ready,

  input  logic         ctrl_valid,
  input  logic         ctrl_rank,
  input  logic [1:0]   ctrl_command,
  input  logic [4:0]   ctrl_groups,
  output logic         ctrl_ready,

  output logic         status_busy,
  output logic         status_done,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic clk;

  assign clk = core_clk;

  // Scan is stitched by the flow, which also ties test_mode to the clock gates
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] test_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign test_inputs = {scan_en, test_mode, scan_in};
  assign scan_out = 8'd0;

  // The partition tells grid beams from selected ones by its command
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] beam_label;
  /* verilator lint_on UNUSEDSIGNAL */

  assign beam_label = {beam_selected, beam_index};

  // Register the inputs at the pins
  logic         chan_valid_q;
  logic [131:0] chan_word_q;
  logic         beam_valid_q;
  logic [383:0] beam_data_q;
  logic         ctrl_valid_q;
  logic [7:0]   ctrl_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_valid_q <= 1'b0;
      beam_valid_q <= 1'b0;
      ctrl_valid_q <= 1'b0;
    end else begin
      chan_valid_q <= chan_valid;
      beam_valid_q <= beam_valid;
      ctrl_valid_q <= ctrl_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chan_valid) begin
      chan_word_q <= {chan_error, chan_last, chan_subband, chan_data};
    end
  end

  always_ff @(posedge clk) begin
    if (beam_valid) begin
      beam_data_q <= beam_data;
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_valid) begin
      ctrl_word_q <= {ctrl_rank, ctrl_groups, ctrl_command};
    end
  end

  // Remember which ready each registered beat saw at the pins
  logic chan_ready_q;
  logic beam_ready_q;
  logic ctrl_ready_q;
  logic chan_ready_seen;
  logic beam_ready_seen;
  logic ctrl_ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_ready_seen <= 1'b0;
      beam_ready_seen <= 1'b0;
      ctrl_ready_seen <= 1'b0;
    end else begin
      chan_ready_seen <= chan_ready_q;
      beam_ready_seen <= beam_ready_q;
      ctrl_ready_seen <= ctrl_ready_q;
    end
  end

  // Skid buffer of the chan_ link: room for the two beats that a registered ready lets through
  logic         chan_arrive;
  logic [1:0]   chan_count;
  logic [131:0] chan_queue [2];
  logic         chan_out_valid;
  logic [131:0] chan_out_word;
  logic         chan_take;
  logic [1:0]   chan_count_next;

  assign chan_arrive = chan_valid_q && chan_ready_seen;
  assign chan_out_valid = chan_count != 2'd0 || chan_arrive;
  assign chan_out_word = chan_count != 2'd0 ? chan_queue[0] : chan_word_q;
  assign chan_count_next = chan_count + 2'(chan_arrive) - 2'(chan_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_count <= 2'd0;
    end else begin
      chan_count <= chan_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (chan_take && chan_count == 2'd2) begin
      chan_queue[0] <= chan_queue[1];
    end else if (chan_arrive && (chan_take ? chan_count == 2'd1 : chan_count == 2'd0)) begin
      chan_queue[0] <= chan_word_q;
    end
    if (chan_arrive && (chan_take ? chan_count == 2'd2 : chan_count == 2'd1)) begin
      chan_queue[1] <= chan_word_q;
    end
  end

  // Skid buffer of the beam_ link, asking only for beams still needed. beam_ready
  // stays up until a beam is taken, so the pin's valid decides whether one is in flight.
  logic         beam_arrive;
  logic [1:0]   beam_count;
  logic [383:0] beam_queue [2];
  logic         beam_out_valid;
  logic [383:0] beam_out_data;
  logic         beam_take;
  logic [1:0]   beam_count_next;
  logic [8:0]   beam_need;
  logic         beam_flight;

  assign beam_flight = beam_ready_q && beam_valid;
  assign beam_arrive = beam_valid_q && beam_ready_seen;
  assign beam_out_valid = beam_count != 2'd0 || beam_arrive;
  assign beam_out_data = beam_count != 2'd0 ? beam_queue[0] : beam_data_q;
  assign beam_count_next = beam_count + 2'(beam_arrive) - 2'(beam_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_count <= 2'd0;
      beam_ready_q <= 1'b0;
    end else begin
      beam_count <= beam_count_next;
      beam_ready_q <= 2'(beam_count_next) + 2'(beam_flight) <= 2'd1
                      && 10'(beam_count_next) + 10'(beam_flight) < 10'(beam_need) - 10'(beam_take);
    end
  end

  always_ff @(posedge clk) begin
    if (beam_take && beam_count == 2'd2) begin
      beam_queue[0] <= beam_queue[1];
    end else if (beam_arrive && (beam_take ? beam_count == 2'd1 : beam_count == 2'd0)) begin
      beam_queue[0] <= beam_data_q;
    end
    if (beam_arrive && (beam_take ? beam_count == 2'd2 : beam_count == 2'd1)) begin
      beam_queue[1] <= beam_data_q;
    end
  end

  // Command control
  logic       ctrl_arrive;
  logic       rb_idle;
  logic       rb_full;
  logic       accumulate_go;
  logic       clear_start;
  logic       clear_busy;
  logic       project_start;
  logic [4:0] project_groups;
  logic       solve_start;
  logic       solve_rank;
  logic       engine_done;
  logic       busy_q;
  logic       done_q;

  assign ctrl_arrive = ctrl_valid_q && ctrl_ready_seen;

  partition_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .command_valid    (ctrl_valid_q),
    .command_arrive   (ctrl_arrive),
    .command          (ctrl_word_q[1:0]),
    .command_groups   (ctrl_word_q[6:2]),
    .command_rank     (ctrl_word_q[7]),
    .ctrl_ready       (ctrl_ready_q),
    .chan_arrive      (chan_arrive),
    .chan_arrive_last (chan_word_q[130]),
    .chan_room        (2'(chan_count_next) + 2'(chan_ready_q) <= 2'd1),
    .chan_held        (chan_out_valid),
    .chan_ready       (chan_ready_q),
    .rb_idle          (rb_idle),
    .rb_full          (rb_full),
    .accumulate_go    (accumulate_go),
    .clear_start      (clear_start),
    .clear_busy       (clear_busy),
    .project_start    (project_start),
    .project_groups   (project_groups),
    .solve_start      (solve_start),
    .solve_rank       (solve_rank),
    .engine_done      (engine_done),
    .status_busy      (busy_q),
    .status_done      (done_q)
  );

  // Sample buffer
  logic [LANES-1:0]    cov_valid;
  logic [LANES*32-1:0] cov_a;
  logic [LANES*32-1:0] cov_b;
  logic [LANES-1:0]    cov_first;
  logic [LANES-1:0]    cov_last;
  logic [LANES-1:0]    cov_entry;
  logic [LANES*11-1:0] cov_tag;

  sample_buffer #(.LANES(LANES)) u_samples (
    .clk          (clk),
    .rst_n        (rst_n),
    .chan_valid   (chan_out_valid),
    .chan_data    (chan_out_word[127:0]),
    .chan_subband (chan_out_word[129:128]),
    .chan_last    (chan_out_word[130]),
    .chan_error   (chan_out_word[131]),
    .chan_take    (chan_take),
    .idle         (rb_idle),
    .full         (rb_full),
    .go           (accumulate_go),
    .cov_valid    (cov_valid),
    .cov_a        (cov_a),
    .cov_b        (cov_b),
    .cov_first    (cov_first),
    .cov_last     (cov_last),
    .cov_entry    (cov_entry),
    .cov_tag      (cov_tag)
  );

  // Projection and reduction
  logic [LANES-1:0]     lane_load;
  logic [383:0]         lane_beam;
  logic                 read_valid;
  logic [2:0]           read_bank;
  logic [7:0]           read_address;
  logic [127:0]         word;
  logic                 stream_valid;
  logic [63:0]          stream_entry;
  logic                 stream_first;
  logic                 stream_last;
  logic                 stream_pick;
  logic                 stream_reduce;
  logic                 stream_polarization;
  logic                 stream_close_first;
  logic [95:0]          close_weights;
  logic [1:0]           unload_select;
  logic [LANES*102-1:0] unload_pairs;
  logic                 power_valid_q;
  logic                 a_valid;
  logic [2:0]           a_row;
  logic [2:0]           a_col;
  logic [95:0]          a_data;
  logic                 solver_start;
  logic                 solver_rank;
  logic [1:0]           solver_subband;
  logic                 solver_busy;

  projection_control #(.LANES(LANES)) u_projection (
    .clk                 (clk),
    .rst_n               (rst_n),
    .project_start       (project_start),
    .project_groups      (project_groups),
    .solve_start         (solve_start),
    .solve_rank          (solve_rank),
    .done                (engine_done),
    .beam_valid          (beam_out_valid),
    .beam_data           (beam_out_data),
    .beam_take           (beam_take),
    .beam_need           (beam_need),
    .lane_load           (lane_load),
    .lane_beam           (lane_beam),
    .read_valid          (read_valid),
    .read_bank           (read_bank),
    .read_address        (read_address),
    .word                (word),
    .stream_valid        (stream_valid),
    .stream_entry        (stream_entry),
    .stream_first        (stream_first),
    .stream_last         (stream_last),
    .stream_pick         (stream_pick),
    .stream_reduce       (stream_reduce),
    .stream_polarization (stream_polarization),
    .stream_close_first  (stream_close_first),
    .close_weights       (close_weights),
    .unload_select       (unload_select),
    .unload_pairs        (unload_pairs),
    .power_valid         (power_valid_q),
    .power_index         (power_index),
    .power_pol0          (power_pol0),
    .power_pol1          (power_pol1),
    .a_valid             (a_valid),
    .a_row               (a_row),
    .a_col               (a_col),
    .a_data              (a_data),
    .solver_start        (solver_start),
    .solver_rank         (solver_rank),
    .solver_subband      (solver_subband),
    .solver_busy         (solver_busy)
  );

  // Covariance banks
  logic [LANES-1:0]     update_valid;
  logic [LANES*11-1:0]  update_tag;
  logic [LANES*108-1:0] update_data;

  covariance_store #(.LANES(LANES)) u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear_start  (clear_start),
    .clear_busy   (clear_busy),
    .update_valid (update_valid),
    .update_tag   (update_tag),
    .update_data  (update_data),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_address (read_address),
    .word         (word)
  );

  // Lanes
  logic                 mul_valid;
  logic [LANES*64-1:0]  mul_a;
  logic [LANES*32-1:0]  mul_b;
  logic [LANES-1:0]     mul_conj;
  logic [LANES*96-1:0]  mul_product;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    mac_lane u_mac (
      .clk                 (clk),
      .rst_n               (rst_n),
      .cov_valid           (cov_valid[lane]),
      .cov_a               (cov_a[32 * lane +: 32]),
      .cov_b               (cov_b[32 * lane +: 32]),
      .cov_first           (cov_first[lane]),
      .cov_last            (cov_last[lane]),
      .cov_entry           (cov_entry[lane]),
      .cov_tag             (cov_tag[11 * lane +: 11]),
      .stream_valid        (stream_valid),
      .stream_entry        (stream_entry),
      .stream_first        (stream_first),
      .stream_last         (stream_last),
      .stream_pick         (stream_pick),
      .stream_reduce       (stream_reduce),
      .stream_polarization (stream_polarization),
      .stream_close_first  (stream_close_first),
      .close_weights       (close_weights),
      .beam_load           (lane_load[lane]),
      .beam_data           (lane_beam),
      .mul_valid           (mul_valid),
      .mul_a               (mul_a[64 * lane +: 64]),
      .mul_b               (mul_b[32 * lane +: 32]),
      .mul_conj            (mul_conj[lane]),
      .mul_product         (mul_product[96 * lane +: 96]),
      .update_valid        (update_valid[lane]),
      .update_tag          (update_tag[11 * lane +: 11]),
      .update_data         (update_data[108 * lane +: 108]),
      .unload_select       (unload_select),
      .unload_pair         (unload_pairs[102 * lane +: 102])
    );
  end

  // Eigensolver
  logic         solver_coef_valid;
  logic [127:0] solver_coef_data;
  logic [7:0]   solver_coef_exponent;
  logic [1:0]   solver_coef_subband;
  logic         solver_coef_layer;
  logic         solver_coef_last;
  logic         solver_coef_zero;
  logic         solver_coef_ready;

  lanczos #(.LANES(LANES)) u_lanczos (
    .clk           (clk),
    .rst_n         (rst_n),
    .a_valid       (a_valid),
    .a_row         (a_row),
    .a_col         (a_col),
    .a_data        (a_data),
    .start         (solver_start),
    .rank          (solver_rank),
    .subband       (solver_subband),
    .busy          (solver_busy),
    .mul_valid     (mul_valid),
    .mul_a         (mul_a),
    .mul_b         (mul_b),
    .mul_conj      (mul_conj),
    .mul_product   (mul_product),
    .coef_valid    (solver_coef_valid),
    .coef_data     (solver_coef_data),
    .coef_exponent (solver_coef_exponent),
    .coef_subband  (solver_coef_subband),
    .coef_layer    (solver_coef_layer),
    .coef_last     (solver_coef_last),
    .coef_zero     (solver_coef_zero),
    .coef_ready    (solver_coef_ready)
  );

  // Coefficient output register with a skid stage, so that the solver sees a registered ready.
  // coef_ready from the pins selects the next output word; it is the one input that meets logic
  // before a register, because a source has to know in the same cycle whether its beat was taken.
  logic         coef_valid_q;
  logic [140:0] coef_word_q;
  logic         coef_spare_valid;
  logic [140:0] coef_spare_word;
  logic [140:0] solver_coef_word;
  logic         coef_advance;

  assign solver_coef_word = {solver_coef_zero, solver_coef_last, solver_coef_layer, solver_coef_subband,
                             solver_coef_exponent, solver_coef_data};
  assign solver_coef_ready = !coef_spare_valid;
  assign coef_advance = !coef_valid_q || coef_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid_q <= 1'b0;
      coef_spare_valid <= 1'b0;
    end else if (coef_advance) begin
      coef_valid_q <= coef_spare_valid || solver_coef_valid;
      coef_spare_valid <= 1'b0;
    end else if (solver_coef_valid && !coef_spare_valid) begin
      coef_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_advance) begin
      coef_word_q <= coef_spare_valid ? coef_spare_word : solver_coef_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!coef_advance && solver_coef_valid && !coef_spare_valid) begin
      coef_spare_word <= solver_coef_word;
    end
  end

  assign {coef_zero, coef_last, coef_layer, coef_subband, coef_exponent, coef_data} = coef_word_q;

  // Drop every handshake output as soon as the reset is asserted, without waiting for an edge
  assign chan_ready = chan_ready_q && rst_n;
  assign beam_ready = beam_ready_q && rst_n;
  assign ctrl_ready = ctrl_ready_q && rst_n;
  assign coef_valid = coef_valid_q && rst_n;
  assign power_valid = power_valid_q && rst_n;
  assign status_busy = busy_q && rst_n;
  assign status_done = done_q && rst_n;

endmodule
