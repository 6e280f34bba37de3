// Fils-CSI top level

module fils_csi (
  // Channel estimates
  input  logic         chest_valid,
  output logic         chest_ready,
  input  logic [511:0] chest_data,
  input  logic         chest_first,
  input  logic         chest_last,
  output logic         clk_out_north,

  // CSI reports
  output logic         csi_valid,
  input  logic         csi_ready,
  output logic [127:0] csi_data,
  output logic         csi_last,
  output logic         clk_out_east,

  // Sample bus
  input  logic         sample_in_valid,
  input  logic [447:0] sample_in_data,
  input  logic         fe_clk,
  input  logic         fe_rst_n,
  output logic         sample_out_valid,
  output logic [447:0] sample_out_data,

  // Reference clock, resets and PLL settings
  input  logic         ref_clk,
  input  logic         ref_rst_n,
  input  logic         core_rst_n,
  input  logic         pll_cfg_data,
  input  logic         pll_cfg_shift,
  input  logic         pll_cfg_load,
  output logic         pll_lock,

  // Test
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic              core_clk;
  logic              core_rst_n_sync;
  logic              core_rst_n_logic;
  logic              ref_rst_n_sync;
  logic              pll_clk;
  logic              pll_lock_async;
  logic              pll_enable;
  logic              pll_reset;
  logic              pll_bypass;
  logic [6:0]        pll_divider;
  logic              lock_stable;

  logic              fe_clear_n;
  logic              sample_valid_1;
  logic              sample_valid_2;
  logic [447:0]      sample_data_1;
  logic [447:0]      sample_data_2;

  logic [3:0]        rb_free;
  logic [3:0]        rb_load;
  logic [127:0]      rb_data;
  logic [1:0]        rb_subband;
  logic              rb_last;
  logic              rb_error;
  logic              grid_write;
  logic [7:0]        grid_write_address;
  logic [383:0]      grid_write_data;
  logic              grid_read;
  logic [7:0]        grid_read_address;
  logic [383:0]      grid_read_data;
  logic              end_valid;
  logic              end_ready;
  logic              end_rank;
  logic [4:0]        end_groups;
  logic [7:0]        end_errors;
  logic              rb_hold;
  logic              grid_hold;

  logic [3:0]        command_free;
  logic              command_load;
  logic [1:0]        command;
  logic [4:0]        command_groups;
  logic              command_rank;
  logic              start_project;
  logic              start_select;
  logic              broadcast_idle;
  logic [4:0]        groups;
  logic [3:0][7:0]   selection;
  logic              select_done;
  logic [3:0]        select_group;
  logic [3:0][7:0]   select_beams;

  logic              slot_free;
  logic              open;
  logic [7:0]        header_errors;
  logic [3:0]        header_group;
  logic              header_rank;
  logic [15:0]       header_occasion;
  logic              report_done;
  logic              field_valid;
  logic [3:0]        field_subband;
  logic              field_layer;
  logic [63:0]       field_data;

  logic [3:0]        result_valid;
  logic [3:0][7:0]   result_index;
  logic [3:0][47:0]  result_pol0;
  logic [3:0][47:0]  result_pol1;
  logic [3:0]        layer_valid;
  logic [3:0][127:0] layer_data;
  logic [3:0][1:0]   layer_subband;
  logic [3:0]        layer_number;
  logic [3:0]        layer_last;
  logic [3:0]        layer_zero;
  logic [3:0]        layer_take;

  logic [3:0]        chan_valid;
  logic [3:0][127:0] chan_data;
  logic [3:0][1:0]   chan_subband;
  logic [3:0]        chan_last;
  logic [3:0]        chan_error;
  logic [3:0]        chan_ready;
  logic [3:0]        beam_valid;
  logic [3:0][7:0]   beam_index;
  logic [3:0][383:0] beam_data;
  logic [3:0]        beam_selected;
  logic [3:0]        beam_ready;
  logic [3:0]        ctrl_valid;
  logic [3:0][1:0]   ctrl_command;
  logic [3:0][4:0]   ctrl_groups;
  logic [3:0]        ctrl_rank;
  logic [3:0]        ctrl_ready;
  logic [3:0]        power_valid;
  logic [3:0][7:0]   power_index;
  logic [3:0][47:0]  power_pol0;
  logic [3:0][47:0]  power_pol1;
  logic [3:0]        coef_valid;
  logic [3:0][127:0] coef_data;
  logic [3:0][1:0]   coef_subband;
  logic [3:0]        coef_layer;
  logic [3:0]        coef_last;
  logic [3:0]        coef_zero;
  logic [3:0]        coef_ready;

  // Outputs that the top has no use for
  // The exponent is not reported, the engine follows the partitions through
  // the ctrl_ handshake alone, and only the first station's bus reset is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0]   coef_exponent;
  logic [3:0]        status_busy;
  logic [3:0]        status_done;
  logic              fe_clear_n_2;
  logic              fe_clear_n_3;
  /* verilator lint_on UNUSEDSIGNAL */

  // Make the clocks and resets
  core_pll u_pll (
    .ref_clk (ref_clk),
    .enable  (pll_enable),
    .reset   (pll_reset),
    .bypass  (pll_bypass),
    .divider (pll_divider),
    .lock    (pll_lock_async),
    .clk_out (pll_clk)
  );

  pll_control u_pll_control (
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_rst_n_sync),
    .test_mode     (test_mode),
    .pll_cfg_data  (pll_cfg_data),
    .pll_cfg_shift (pll_cfg_shift),
    .pll_cfg_load  (pll_cfg_load),
    .lock_async    (pll_lock_async),
    .pll_lock      (pll_lock),
    .pll_enable    (pll_enable),
    .pll_reset     (pll_reset),
    .pll_bypass    (pll_bypass),
    .pll_divider   (pll_divider),
    .lock_stable   (lock_stable)
  );

  clock_reset u_clock_reset (
    .pll_clk          (pll_clk),
    .test_clk         (test_clk),
    .test_mode        (test_mode),
    .ref_clk          (ref_clk),
    .ref_rst_n        (ref_rst_n),
    .core_rst_n       (core_rst_n),
    .lock_stable      (lock_stable),
    .core_clk         (core_clk),
    .core_rst_n_sync  (core_rst_n_sync),
    .core_rst_n_logic (core_rst_n_logic),
    .ref_rst_n_sync   (ref_rst_n_sync),
    .clk_out_north    (clk_out_north),
    .clk_out_east     (clk_out_east)
  );

  // Carry the sample bus west to east
  // The first station's registered bus reset clears all three stations.
  sample_station u_station1 (
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_rst_n),
    .fe_rst_n_q (fe_clear_n),
    .clear_n    (fe_clear_n),
    .in_valid   (sample_in_valid),
    .in_data    (sample_in_data),
    .out_valid  (sample_valid_1),
    .out_data   (sample_data_1)
  );

  sample_station u_station2 (
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_clear_n),
    .fe_rst_n_q (fe_clear_n_2),
    .clear_n    (fe_clear_n),
    .in_valid   (sample_valid_1),
    .in_data    (sample_data_1),
    .out_valid  (sample_valid_2),
    .out_data   (sample_data_2)
  );

  sample_station u_station3 (
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_clear_n),
    .fe_rst_n_q (fe_clear_n_3),
    .clear_n    (fe_clear_n),
    .in_valid   (sample_valid_2),
    .in_data    (sample_data_2),
    .out_valid  (sample_out_valid),
    .out_data   (sample_out_data)
  );

  // Take packets and keep the grid
  chest_ingress u_chest_ingress (
    .clk          (core_clk),
    .rst_n        (core_rst_n_logic),
    .port_rst_n   (core_rst_n_sync),
    .chest_valid  (chest_valid),
    .chest_ready  (chest_ready),
    .chest_data   (chest_data),
    .chest_first  (chest_first),
    .chest_last   (chest_last),
    .rb_free      (rb_free),
    .rb_load      (rb_load),
    .rb_data      (rb_data),
    .rb_subband   (rb_subband),
    .rb_last      (rb_last),
    .rb_error     (rb_error),
    .grid_write   (grid_write),
    .grid_address (grid_write_address),
    .grid_data    (grid_write_data),
    .end_valid    (end_valid),
    .end_ready    (end_ready),
    .end_rank     (end_rank),
    .end_groups   (end_groups),
    .end_errors   (end_errors),
    .rb_hold      (rb_hold),
    .grid_hold    (grid_hold)
  );

  beam_grid u_beam_grid (
    .clk           (core_clk),
    .rst_n         (core_rst_n_logic),
    .write         (grid_write),
    .write_address (grid_write_address),
    .write_data    (grid_write_data),
    .read          (grid_read),
    .read_address  (grid_read_address),
    .read_data     (grid_read_data)
  );

  // Run the occasion, broadcast and select
  engine_control u_engine_control (
    .clk             (core_clk),
    .rst_n           (core_rst_n_logic),
    .end_valid       (end_valid),
    .end_ready       (end_ready),
    .end_rank        (end_rank),
    .end_groups      (end_groups),
    .end_errors      (end_errors),
    .rb_hold         (rb_hold),
    .grid_hold       (grid_hold),
    .command_free    (command_free),
    .command_load    (command_load),
    .command         (command),
    .command_groups  (command_groups),
    .command_rank    (command_rank),
    .start_project   (start_project),
    .start_select    (start_select),
    .broadcast_idle  (broadcast_idle),
    .select_done     (select_done),
    .select_group    (select_group),
    .select_beams    (select_beams),
    .groups          (groups),
    .selection       (selection),
    .slot_free       (slot_free),
    .open            (open),
    .header_errors   (header_errors),
    .header_group    (header_group),
    .header_rank     (header_rank),
    .header_occasion (header_occasion),
    .report_done     (report_done)
  );

  beam_broadcast u_beam_broadcast (
    .clk           (core_clk),
    .rst_n         (core_rst_n_logic),
    .port_rst_n    (core_rst_n_sync),
    .start_project (start_project),
    .groups        (groups),
    .start_select  (start_select),
    .selection     (selection),
    .idle          (broadcast_idle),
    .grid_read     (grid_read),
    .grid_address  (grid_read_address),
    .grid_data     (grid_read_data),
    .beam_valid    (beam_valid),
    .beam_index    (beam_index),
    .beam_data     (beam_data),
    .beam_selected (beam_selected),
    .beam_ready    (beam_ready)
  );

  beam_select u_beam_select (
    .clk          (core_clk),
    .rst_n        (core_rst_n_logic),
    .test_mode    (test_mode),
    .groups       (groups),
    .result_valid (result_valid),
    .result_index (result_index),
    .result_pol0  (result_pol0),
    .result_pol1  (result_pol1),
    .done         (select_done),
    .group        (select_group),
    .beams        (select_beams)
  );

  // Quantize and send the reports
  report_quantize u_report_quantize (
    .clk           (core_clk),
    .rst_n         (core_rst_n_logic),
    .layer_valid   (layer_valid),
    .layer_data    (layer_data),
    .layer_subband (layer_subband),
    .layer_number  (layer_number),
    .layer_last    (layer_last),
    .layer_zero    (layer_zero),
    .layer_take    (layer_take),
    .field_valid   (field_valid),
    .field_subband (field_subband),
    .field_layer   (field_layer),
    .field_data    (field_data)
  );

  report_buffer u_report_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_n_logic),
    .port_rst_n      (core_rst_n_sync),
    .slot_free       (slot_free),
    .open            (open),
    .header_errors   (header_errors),
    .header_group    (header_group),
    .header_rank     (header_rank),
    .header_beams    (selection),
    .header_occasion (header_occasion),
    .done            (report_done),
    .field_valid     (field_valid),
    .field_subband   (field_subband),
    .field_layer     (field_layer),
    .field_data      (field_data),
    .csi_valid       (csi_valid),
    .csi_data        (csi_data),
    .csi_last        (csi_last),
    .csi_ready       (csi_ready)
  );

  // Register the partition links

  partition_link u_link0 (
    .clk            (core_clk),
    .rst_n          (core_rst_n_logic),
    .port_rst_n     (core_rst_n_sync),
    .test_mode      (test_mode),
    .rb_load        (rb_load[0]),
    .rb_data        (rb_data),
    .rb_subband     (rb_subband),
    .rb_last        (rb_last),
    .rb_error       (rb_error),
    .rb_free        (rb_free[0]),
    .command_load   (command_load),
    .command        (command),
    .command_groups (command_groups),
    .command_rank   (command_rank),
    .command_free   (command_free[0]),
    .result_valid   (result_valid[0]),
    .result_index   (result_index[0]),
    .result_pol0    (result_pol0[0]),
    .result_pol1    (result_pol1[0]),
    .layer_valid    (layer_valid[0]),
    .layer_data     (layer_data[0]),
    .layer_subband  (layer_subband[0]),
    .layer_number   (layer_number[0]),
    .layer_last     (layer_last[0]),
    .layer_zero     (layer_zero[0]),
    .layer_take     (layer_take[0]),
    .chan_valid     (chan_valid[0]),
    .chan_data      (chan_data[0]),
    .chan_subband   (chan_subband[0]),
    .chan_last      (chan_last[0]),
    .chan_error     (chan_error[0]),
    .chan_ready     (chan_ready[0]),
    .ctrl_valid     (ctrl_valid[0]),
    .ctrl_command   (ctrl_command[0]),
    .ctrl_groups    (ctrl_groups[0]),
    .ctrl_rank      (ctrl_rank[0]),
    .ctrl_ready     (ctrl_ready[0]),
    .power_valid    (power_valid[0]),
    .power_index    (power_index[0]),
    .power_pol0     (power_pol0[0]),
    .power_pol1     (power_pol1[0]),
    .coef_valid     (coef_valid[0]),
    .coef_data      (coef_data[0]),
    .coef_subband   (coef_subband[0]),
    .coef_layer     (coef_layer[0]),
    .coef_last      (coef_last[0]),
    .coef_zero      (coef_zero[0]),
    .coef_ready     (coef_ready[0])
  );

  partition_link u_link1 (
    .clk            (core_clk),
    .rst_n          (core_rst_n_logic),
    .port_rst_n     (core_rst_n_sync),
    .test_mode      (test_mode),
    .rb_load        (rb_load[1]),
    .rb_data        (rb_data),
    .rb_subband     (rb_subband),
    .rb_last        (rb_last),
    .rb_error       (rb_error),
    .rb_free        (rb_free[1]),
    .command_load   (command_load),
    .command        (command),
    .command_groups (command_groups),
    .command_rank   (command_rank),
    .command_free   (command_free[1]),
    .result_valid   (result_valid[1]),
    .result_index   (result_index[1]),
    .result_pol0    (result_pol0[1]),
    .result_pol1    (result_pol1[1]),
    .layer_valid    (layer_valid[1]),
    .layer_data     (layer_data[1]),
    .layer_subband  (layer_subband[1]),
    .layer_number   (layer_number[1]),
    .layer_last     (layer_last[1]),
    .layer_zero     (layer_zero[1]),
    .layer_take     (layer_take[1]),
    .chan_valid     (chan_valid[1]),
    .chan_data      (chan_data[1]),
    .chan_subband   (chan_subband[1]),
    .chan_last      (chan_last[1]),
    .chan_error     (chan_error[1]),
    .chan_ready     (chan_ready[1]),
    .ctrl_valid     (ctrl_valid[1]),
    .ctrl_command   (ctrl_command[1]),
    .ctrl_groups    (ctrl_groups[1]),
    .ctrl_rank      (ctrl_rank[1]),
    .ctrl_ready     (ctrl_ready[1]),
    .power_valid    (power_valid[1]),
    .power_index    (power_index[1]),
    .power_pol0     (power_pol0[1]),
    .power_pol1     (power_pol1[1]),
    .coef_valid     (coef_valid[1]),
    .coef_data      (coef_data[1]),
    .coef_subband   (coef_subband[1]),
    .coef_layer     (coef_layer[1]),
    .coef_last      (coef_last[1]),
    .coef_zero      (coef_zero[1]),
    .coef_ready     (coef_ready[1])
  );

  partition_link u_link2 (
    .clk            (core_clk),
    .rst_n          (core_rst_n_logic),
    .port_rst_n     (core_rst_n_sync),
    .test_mode      (test_mode),
    .rb_load        (rb_load[2]),
    .rb_data        (rb_data),
    .rb_subband     (rb_subband),
    .rb_last        (rb_last),
    .rb_error       (rb_error),
    .rb_free        (rb_free[2]),
    .command_load   (command_load),
    .command        (command),
    .command_groups (command_groups),
    .command_rank   (command_rank),
    .command_free   (command_free[2]),
    .result_valid   (result_valid[2]),
    .result_index   (result_index[2]),
    .result_pol0    (result_pol0[2]),
    .result_pol1    (result_pol1[2]),
    .layer_valid    (layer_valid[2]),
    .layer_data     (layer_data[2]),
    .layer_subband  (layer_subband[2]),
    .layer_number   (layer_number[2]),
    .layer_last     (layer_last[2]),
    .layer_zero     (layer_zero[2]),
    .layer_take     (layer_take[2]),
    .chan_valid     (chan_valid[2]),
    .chan_data      (chan_data[2]),
    .chan_subband   (chan_subband[2]),
    .chan_last      (chan_last[2]),
    .chan_error     (chan_error[2]),
    .chan_ready     (chan_ready[2]),
    .ctrl_valid     (ctrl_valid[2]),
    .ctrl_command   (ctrl_command[2]),
    .ctrl_groups    (ctrl_groups[2]),
    .ctrl_rank      (ctrl_rank[2]),
    .ctrl_ready     (ctrl_ready[2]),
    .power_valid    (power_valid[2]),
    .power_index    (power_index[2]),
    .power_pol0     (power_pol0[2]),
    .power_pol1     (power_pol1[2]),
    .coef_valid     (coef_valid[2]),
    .coef_data      (coef_data[2]),
    .coef_subband   (coef_subband[2]),
    .coef_layer     (coef_layer[2]),
    .coef_last      (coef_last[2]),
    .coef_zero      (coef_zero[2]),
    .coef_ready     (coef_ready[2])
  );

  partition_link u_link3 (
    .clk            (core_clk),
    .rst_n          (core_rst_n_logic),
    .port_rst_n     (core_rst_n_sync),
    .test_mode      (test_mode),
    .rb_load        (rb_load[3]),
    .rb_data        (rb_data),
    .rb_subband     (rb_subband),
    .rb_last        (rb_last),
    .rb_error       (rb_error),
    .rb_free        (rb_free[3]),
    .command_load   (command_load),
    .command        (command),
    .command_groups (command_groups),
    .command_rank   (command_rank),
    .command_free   (command_free[3]),
    .result_valid   (result_valid[3]),
    .result_index   (result_index[3]),
    .result_pol0    (result_pol0[3]),
    .result_pol1    (result_pol1[3]),
    .layer_valid    (layer_valid[3]),
    .layer_data     (layer_data[3]),
    .layer_subband  (layer_subband[3]),
    .layer_number   (layer_number[3]),
    .layer_last     (layer_last[3]),
    .layer_zero     (layer_zero[3]),
    .layer_take     (layer_take[3]),
    .chan_valid     (chan_valid[3]),
    .chan_data      (chan_data[3]),
    .chan_subband   (chan_subband[3]),
    .chan_last      (chan_last[3]),
    .chan_error     (chan_error[3]),
    .chan_ready     (chan_ready[3]),
    .ctrl_valid     (ctrl_valid[3]),
    .ctrl_command   (ctrl_command[3]),
    .ctrl_groups    (ctrl_groups[3]),
    .ctrl_rank      (ctrl_rank[3]),
    .ctrl_ready     (ctrl_ready[3]),
    .power_valid    (power_valid[3]),
    .power_index    (power_index[3]),
    .power_pol0     (power_pol0[3]),
    .power_pol1     (power_pol1[3]),
    .coef_valid     (coef_valid[3]),
    .coef_data      (coef_data[3]),
    .coef_subband   (coef_subband[3]),
    .coef_layer     (coef_layer[3]),
    .coef_last      (coef_last[3]),
    .coef_zero      (coef_zero[3]),
    .coef_ready     (coef_ready[3])
  );

  // Partitions

  csi_partition u_partition0 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .chan_valid    (chan_valid[0]),
    .chan_last     (chan_last[0]),
    .chan_error    (chan_error[0]),
    .chan_data     (chan_data[0]),
    .chan_subband  (chan_subband[0]),
    .chan_ready    (chan_ready[0]),
    .beam_valid    (beam_valid[0]),
    .beam_selected (beam_selected[0]),
    .beam_index    (beam_index[0]),
    .beam_data     (beam_data[0]),
    .beam_ready    (beam_ready[0]),
    .power_valid   (power_valid[0]),
    .power_index   (power_index[0]),
    .power_pol0    (power_pol0[0]),
    .power_pol1    (power_pol1[0]),
    .coef_valid    (coef_valid[0]),
    .coef_layer    (coef_layer[0]),
    .coef_last     (coef_last[0]),
    .coef_zero     (coef_zero[0]),
    .coef_data     (coef_data[0]),
    .coef_exponent (coef_exponent[0]),
    .coef_subband  (coef_subband[0]),
    .coef_ready    (coef_ready[0]),
    .ctrl_valid    (ctrl_valid[0]),
    .ctrl_rank     (ctrl_rank[0]),
    .ctrl_command  (ctrl_command[0]),
    .ctrl_groups   (ctrl_groups[0]),
    .ctrl_ready    (ctrl_ready[0]),
    .status_busy   (status_busy[0]),
    .status_done   (status_done[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0+:8]),
    .scan_out      (scan_out[0+:8])
  );

  csi_partition u_partition1 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .chan_valid    (chan_valid[1]),
    .chan_last     (chan_last[1]),
    .chan_error    (chan_error[1]),
    .chan_data     (chan_data[1]),
    .chan_subband  (chan_subband[1]),
    .chan_ready    (chan_ready[1]),
    .beam_valid    (beam_valid[1]),
    .beam_selected (beam_selected[1]),
    .beam_index    (beam_index[1]),
    .beam_data     (beam_data[1]),
    .beam_ready    (beam_ready[1]),
    .power_valid   (power_valid[1]),
    .power_index   (power_index[1]),
    .power_pol0    (power_pol0[1]),
    .power_pol1    (power_pol1[1]),
    .coef_valid    (coef_valid[1]),
    .coef_layer    (coef_layer[1]),
    .coef_last     (coef_last[1]),
    .coef_zero     (coef_zero[1]),
    .coef_data     (coef_data[1]),
    .coef_exponent (coef_exponent[1]),
    .coef_subband  (coef_subband[1]),
    .coef_ready    (coef_ready[1]),
    .ctrl_valid    (ctrl_valid[1]),
    .ctrl_rank     (ctrl_rank[1]),
    .ctrl_command  (ctrl_command[1]),
    .ctrl_groups   (ctrl_groups[1]),
    .ctrl_ready    (ctrl_ready[1]),
    .status_busy   (status_busy[1]),
    .status_done   (status_done[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8+:8]),
    .scan_out      (scan_out[8+:8])
  );

  csi_partition u_partition2 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .chan_valid    (chan_valid[2]),
    .chan_last     (chan_last[2]),
    .chan_error    (chan_error[2]),
    .chan_data     (chan_data[2]),
    .chan_subband  (chan_subband[2]),
    .chan_ready    (chan_ready[2]),
    .beam_valid    (beam_valid[2]),
    .beam_selected (beam_selected[2]),
    .beam_index    (beam_index[2]),
    .beam_data     (beam_data[2]),
    .beam_ready    (beam_ready[2]),
    .power_valid   (power_valid[2]),
    .power_index   (power_index[2]),
    .power_pol0    (power_pol0[2]),
    .power_pol1    (power_pol1[2]),
    .coef_valid    (coef_valid[2]),
    .coef_layer    (coef_layer[2]),
    .coef_last     (coef_last[2]),
    .coef_zero     (coef_zero[2]),
    .coef_data     (coef_data[2]),
    .coef_exponent (coef_exponent[2]),
    .coef_subband  (coef_subband[2]),
    .coef_ready    (coef_ready[2]),
    .ctrl_valid    (ctrl_valid[2]),
    .ctrl_rank     (ctrl_rank[2]),
    .ctrl_command  (ctrl_command[2]),
    .ctrl_groups   (ctrl_groups[2]),
    .ctrl_ready    (ctrl_ready[2]),
    .status_busy   (status_busy[2]),
    .status_done   (status_done[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[16+:8]),
    .scan_out      (scan_out[16+:8])
  );

  csi_partition u_partition3 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .chan_valid    (chan_valid[3]),
    .chan_last     (chan_last[3]),
    .chan_error    (chan_error[3]),
    .chan_data     (chan_data[3]),
    .chan_subband  (chan_subband[3]),
    .chan_ready    (chan_ready[3]),
    .beam_valid    (beam_valid[3]),
    .beam_selected (beam_selected[3]),
    .beam_index    (beam_index[3]),
    .beam_data     (beam_data[3]),
    .beam_ready    (beam_ready[3]),
    .power_valid   (power_valid[3]),
    .power_index   (power_index[3]),
    .power_pol0    (power_pol0[3]),
    .power_pol1    (power_pol1[3]),
    .coef_valid    (coef_valid[3]),
    .coef_layer    (coef_layer[3]),
    .coef_last     (coef_last[3]),
    .coef_zero     (coef_zero[3]),
    .coef_data     (coef_data[3]),
    .coef_exponent (coef_exponent[3]),
    .coef_subband  (coef_subband[3]),
    .coef_ready    (coef_ready[3]),
    .ctrl_valid    (ctrl_valid[3]),
    .ctrl_rank     (ctrl_rank[3]),
    .ctrl_command  (ctrl_command[3]),
    .ctrl_groups   (ctrl_groups[3]),
    .ctrl_ready    (ctrl_ready[3]),
    .status_busy   (status_busy[3]),
    .status_done   (status_done[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[24+:8]),
    .scan_out      (scan_out[24+:8])
  );

  // Pass the top's chains through until they are stitched in the layout
  assign scan_out[39:32] = scan_in[39:32];

endmodule
