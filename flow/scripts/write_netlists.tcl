# Hand-off netlists and abstract

source $::env(SCRIPTS_DIR)/load.tcl
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
file mkdir $out

# Load Liberty and the database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Write the logical netlist
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $out/$name.v
puts "views: wrote $out/$name.v without [llength $physical] physical-only masters"

# Write the physical netlist with supplies
write_verilog -include_pwr_gnd $out/${name}_physical.v
puts "views: wrote $out/${name}_physical.v"

# Write the abstract
if { $::env(HANDOFF_LEF) } {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  puts "views: wrote $out/$name.lef"
}
