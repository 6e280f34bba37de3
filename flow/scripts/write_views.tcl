# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/load.tcl
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Load the corner and the database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set corner [lindex $::env(CORNERS) 0]
puts "views: $name $corner, [llength [[ord::get_db_block] getInsts]] instances"

# Extract the routed wires
# The platform's rules hold a single model, so every corner gets the same
# extraction and the corner's files differ only by run-to-run rounding.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out/${name}_$corner.spef
write_spef $spef
puts "views: wrote $spef"

# Write the timing model
if { $::env(HANDOFF_TIMING_MODEL) } {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  # Leave source latency to the level above
  set_clock_latency -source 0 [all_clocks]

  set model $out/${name}_$corner.lib
  write_timing_model -corner $corner $model
  puts "views: wrote $model"
}
