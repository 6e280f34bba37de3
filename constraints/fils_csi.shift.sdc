# Top scan shift mode

# Hold the test pins high
# Shift is timed with the chains selected, core_clk taken from test_clk and
# every clock gate open through its test pin, as the tester drives them.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the asynchronous resets released
# The tester keeps both reset pins high while it shifts. Their paths are timed
# in the functional mode.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ref_rst_n]

# Shift clocks
create_clock -name core_clk -period 5000 [get_ports test_clk]
create_clock -name fe_clk -period 5000 [get_ports fe_clk]
create_clock -name ref_clk -period 5000 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fe_clk ref_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fe_clk ref_clk}]

# Forwarded clocks
create_generated_clock -name clk_out_north -source [get_ports test_clk] -divide_by 1 [get_ports clk_out_north]
create_generated_clock -name clk_out_east -source [get_ports test_clk] -divide_by 1 [get_ports clk_out_east]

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

# Tester timing
# Every port is driven and sampled by the tester, with 1 ns on its side of the cycle.
set core_in [get_ports {chest_valid chest_first chest_last chest_data[*] csi_ready}]
set core_out [get_ports {chest_ready csi_valid csi_last csi_data[*]}]
set front_in [get_ports {sample_in_valid sample_in_data[*] fe_rst_n scan_in[38]}]
set front_out [get_ports {sample_out_valid sample_out_data[*] scan_out[38]}]
set reference_in [get_ports {pll_cfg_data pll_cfg_shift pll_cfg_load scan_in[39]}]
set reference_out [get_ports {pll_lock scan_out[39]}]
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_out {*}[get_ports "scan_out\[$chain\]"]
}
foreach {clock inputs outputs} [list $core $core_in $core_out $front $front_in $front_out $reference $reference_in $reference_out] {
  set_input_delay {*}$clock -max 1000 $inputs
  set_input_delay {*}$clock -min 0 $inputs
  set_output_delay {*}$clock -max 1000 $outputs
  set_output_delay {*}$clock -min 0 $outputs
}

# Reference to core crossings
# lock_stable still enters the clock gate synchronizer while shifting, and it
# and the synchronized reference reset still clear the core reset synchronizer.
# Bound them to one shift period and drop the hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks core_clk] 5000
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]
