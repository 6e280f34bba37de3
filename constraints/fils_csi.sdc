# Top constraints

# Core clock
# Create core_clk on the PLL output pin. The PLL view has no arc from ref_clk
# to clk_out, so the core clock stays asynchronous to its reference.
create_clock -name core_clk -period 813.8 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Forwarded clocks
create_generated_clock -name clk_out_north -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports clk_out_north]
create_generated_clock -name clk_out_east -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports clk_out_east]

# Sample bus clock
create_clock -name fe_clk -period 1017.2 [get_ports fe_clk]
set_clock_uncertainty -setup 30 [get_clocks fe_clk]
set_clock_uncertainty -hold 8 [get_clocks fe_clk]

# Reference clock
create_clock -name ref_clk -period 26041 [get_ports ref_clk]
set_clock_uncertainty -setup 25 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Memory derates
# The SRAM and register-file views are typical only, so their arcs take 10%
# each way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Count budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set front [at_mean_arrival fe_clk]
set reference [at_mean_arrival ref_clk]

# Channel estimator, north
set chest_in [get_ports {chest_valid chest_first chest_last chest_data[*]}]
set_input_delay {*}$core -max 370 $chest_in
set_input_delay {*}$core -min 0 $chest_in
set_output_delay {*}$core -max 330 [get_ports chest_ready]
set_output_delay {*}$core -min 0 [get_ports chest_ready]

# CSI report, east
set csi_out [get_ports {csi_valid csi_last csi_data[*]}]
set_output_delay {*}$core -max 330 $csi_out
set_output_delay {*}$core -min 0 $csi_out
set_input_delay {*}$core -max 300 [get_ports csi_ready]
set_input_delay {*}$core -min 0 [get_ports csi_ready]

# Sample bus, west to east
set sample_in [get_ports {sample_in_valid sample_in_data[*] fe_rst_n}]
set_input_delay {*}$front -max 460 $sample_in
set_input_delay {*}$front -min 0 $sample_in
set sample_out [get_ports {sample_out_valid sample_out_data[*]}]
set_output_delay {*}$front -max 510 $sample_out
set_output_delay {*}$front -min 0 $sample_out

# PLL settings port, south
set pll_in [get_ports {pll_cfg_data pll_cfg_shift pll_cfg_load}]
set_input_delay {*}$reference -max 5208.2 $pll_in
set_input_delay {*}$reference -min 0 $pll_in
set_output_delay {*}$reference -max 5208.2 [get_ports pll_lock]
set_output_delay {*}$reference -min 0 [get_ports pll_lock]

# Scan chains
# Chains 0 to 37 shift on core_clk, 38 on fe_clk and 39 on ref_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 162.8 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
# The tester reads scan_out only while shifting, at 5 ns. In the functional
# mode the pins carry no data and are timed from the last register of each
# chain to the pin within the cycle less 10 ps, which is most of what a
# partition's chain end at the die centre needs to reach the south edge.
set_output_delay {*}$core -max 10 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$front -max 203.5 [get_ports {scan_in[38]}]
set_input_delay {*}$front -min 0 [get_ports {scan_in[38]}]
set_output_delay {*}$front -max 203.5 [get_ports {scan_out[38]}]
set_output_delay {*}$front -min 0 [get_ports {scan_out[38]}]
set_input_delay {*}$reference -max 5208.2 [get_ports {scan_in[39]}]
set_input_delay {*}$reference -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$reference -max 5208.2 [get_ports {scan_out[39]}]
set_output_delay {*}$reference -min 0 [get_ports {scan_out[39]}]

# Forwarded clocks
# Each forwarded clock must leave its port within 30 ps of the mean clock
# arrival at its interface's port registers (Fils-CSI interface, Forwarded
# clocks), which the layout's own clock check measures without derate. Here the
# pin is timed as a core_clk output against the register of its interface that
# lies nearest that mean: no earlier than 30 ps before it, and within the period.
source [file join [file dirname [info script]] clock_reference.tcl]
set north_clock [interface_reference core_clk {chest_*}]
set_output_delay {*}$north_clock -max 30 [get_ports clk_out_north]
set_output_delay {*}$north_clock -min 30 [get_ports clk_out_north]
set east_clock [interface_reference core_clk {csi_*}]
set_output_delay {*}$east_clock -max 30 [get_ports clk_out_east]
set_output_delay {*}$east_clock -min 30 [get_ports clk_out_east]

# Asynchronous resets
# Both pins clear their synchronizers in clock_reset without a clock, and the
# cleared synchronizer forces the handshake outputs and the partition links low
# through their gates. Nothing samples the assertion against a clock: every
# register behind those gates is in reset as well. Bound the path to two
# core_clk periods, and drop the removal check, because the synchronizers
# retime the release.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ref_rst_n}] 1627.6
set_false_path -hold -from [get_ports {core_rst_n ref_rst_n}]

# Reference to core crossings
# lock_stable, the synchronized reference reset and its delay stages enter the
# clock gate synchronizer, the last delay stage clears it, and lock_stable and
# the synchronized reference reset clear the core reset synchronizer. Bound
# them to one core_clk period and drop the hold check, as for any synchronizer
# input.
set_max_delay -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk] 813.8
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
