# Partition constraints

# Core clock
create_clock -name core_clk -period 813.8 [get_ports core_clk]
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

# Link budgets
# The top's register stations reach the partition pins through its forcing
# gates, port buffers and up to 300 um of wire: the routed top (run R29, at SS)
# takes up to 417 ps after the mean clock arrival at the partition's port
# registers on the inputs and 251 ps before it on the outputs. Inputs are
# therefore closed at 450 ps and outputs at 300 ps, which leaves the partition
# the rest of the cycle for its own port paths, and makes the budget table of
# the integration guide hold with some tens of picoseconds to spare. The seven
# handshake outputs pass the gate that holds them low in reset, so rst_n
# (350 ps) reaches them within the cycle: they are closed at 250 ps, which
# the routed top meets with 28 ps to spare (power_valid, 221.7 ps).

# Channel link
set chan_in [get_ports {chan_valid chan_last chan_error chan_data[*] chan_subband[*]}]
set_input_delay {*}$core -max 450 $chan_in
set_input_delay {*}$core -min 10 $chan_in
set_output_delay {*}$core -max 250 [get_ports chan_ready]
set_output_delay {*}$core -min -30 [get_ports chan_ready]

# Beam link
set beam_in [get_ports {beam_valid beam_selected beam_index[*] beam_data[*]}]
set_input_delay {*}$core -max 450 $beam_in
set_input_delay {*}$core -min 10 $beam_in
set_output_delay {*}$core -max 250 [get_ports beam_ready]
set_output_delay {*}$core -min -30 [get_ports beam_ready]

# Power results
set power_out [get_ports {power_index[*] power_pol0[*] power_pol1[*]}]
set_output_delay {*}$core -max 300 $power_out
set_output_delay {*}$core -min -30 $power_out
set_output_delay {*}$core -max 250 [get_ports power_valid]
set_output_delay {*}$core -min -30 [get_ports power_valid]

# Coefficient link
set coef_out [get_ports {coef_layer coef_last coef_zero coef_data[*] coef_exponent[*] coef_subband[*]}]
set_output_delay {*}$core -max 300 $coef_out
set_output_delay {*}$core -min -30 $coef_out
set_output_delay {*}$core -max 250 [get_ports coef_valid]
set_output_delay {*}$core -min -30 [get_ports coef_valid]
set_input_delay {*}$core -max 450 [get_ports coef_ready]
set_input_delay {*}$core -min 10 [get_ports coef_ready]

# Control and status
set ctrl_in [get_ports {ctrl_valid ctrl_rank ctrl_command[*] ctrl_groups[*]}]
set_input_delay {*}$core -max 450 $ctrl_in
set_input_delay {*}$core -min 10 $ctrl_in
set status_out [get_ports {ctrl_ready status_busy status_done}]
set_output_delay {*}$core -max 250 $status_out
set_output_delay {*}$core -min -30 $status_out

# Core reset
set_input_delay {*}$core -max 350 [get_ports rst_n]
set_input_delay {*}$core -min 10 [get_ports rst_n]

# Scan chains
# The top carries each chain between the partition's pins at the die centre
# and its south edge, about 190 um, so it takes 500 ps of the cycle on either
# side and the partition keeps its chain ends near its pins.
set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Test controls
# The layout flow reads this file with scan_en and test_mode free, so that
# shift paths get repaired too. The top drives both from its south pins,
# which it times from the clock edge, and its tree reaches the partition
# pins at the centre within 250 ps; the partition's own tree to some 30,000
# scan enables gets the rest of the cycle.
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 250 $test_in
set_input_delay {*}$core -min 0 $test_in
