# Partition abstract and timing view

# Read the committed constraints without their driving cells
# The timing model would count the clock port's driving cell into every arc, and
# set_drive does not take it off again, so the views read a copy without it.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
file mkdir $views
set corner [lindex $::env(CORNERS) 0]
set source [open $::env(SDC_FILE)]
set constraints $views/views_$corner.sdc
set copy [open $constraints w]
foreach line [split [read $source] "\n"] {
  if { ![regexp {^\s*set_driving_cell\M} $line] } { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $corner $views/$::env(DESIGN_NAME)_$corner.lib
puts "views: wrote $views/$::env(DESIGN_NAME)_$corner.lib"

# Mean clock arrival at the partition's port registers from its clock pin, which
# the top's tree matches at its link registers
source $::env(FLOW_REPO)/flow/scripts/clock_groups.tcl
index_registers
set ports [port_registers]
set latency [nominal_mean [arrivals $ports] $corner core_clk]
if { $latency eq {} } { error "views: no core_clk arrival at the port registers at $corner" }
set handle [open $views/$::env(DESIGN_NAME)_$corner.latency w]
puts $handle "# Mean core_clk arrival at the port registers from the clock pin, ps, at $corner (partition_views.tcl)"
puts $handle [format "core_clk ports %.1f %d" $latency [llength $ports]]
close $handle
puts [format "views: wrote %s, %d port registers at %.1f ps" $views/$::env(DESIGN_NAME)_$corner.latency \
  [llength $ports] $latency]
if { $::env(VIEWS_LEF) } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  puts "views: wrote $views/$::env(DESIGN_NAME).lef"
}
