# Partition scan shift mode

# Hold the test pins high
# Shift is timed with the chains selected and every clock gate open through
# its test pin, as the tester drives them.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Shift clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Memory derates
# The SRAM and register-file views are typical only, so their arcs take 10%
# each way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Count budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Links to the top's register stations
set link_in [get_ports {chan_valid chan_last chan_error chan_data[*] chan_subband[*] beam_valid beam_selected beam_index[*] beam_data[*] coef_ready ctrl_valid ctrl_rank ctrl_command[*] ctrl_groups[*]}]
set link_out [get_ports {chan_ready beam_ready power_valid power_index[*] power_pol0[*] power_pol1[*] coef_valid coef_layer coef_last coef_zero coef_data[*] coef_exponent[*] coef_subband[*] ctrl_ready status_busy status_done}]
set_input_delay {*}$core -max 450 $link_in
set_input_delay {*}$core -min 10 $link_in
set_output_delay {*}$core -max 300 $link_out
set_output_delay {*}$core -min -30 $link_out

# Core reset
set_input_delay {*}$core -max 350 [get_ports rst_n]
set_input_delay {*}$core -min 10 [get_ports rst_n]

# Scan chains
set_input_delay {*}$core -max 1600 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 1600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
