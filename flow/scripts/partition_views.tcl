# Partition abstract and timing view

# Read the committed constraints, since the stage's own copy names the slow library's cells
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb 1_2_yosys.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The driving cell of the clock port would count into every arc
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set views $::env(VIEWS_DIR)
file mkdir $views
set corner [lindex $::env(CORNERS) 0]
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
