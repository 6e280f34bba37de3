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
if { $::env(VIEWS_LEF) } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  puts "views: wrote $views/$::env(DESIGN_NAME).lef"
}
