# Read-back of the physical netlist

set name $::env(DESIGN_NAME)
set netlist $::env(READBACK_NETLIST)
set result [open $::env(READBACK_RESULT) w]

proc record { key value } {
  puts $::result "$key $value"
  puts "readback: $key $value"
}

# Link the physical netlist
foreach lef $::env(READBACK_LEFS) { read_lef $lef }
foreach library $::env(READBACK_LIBS) { read_liberty $library }
read_verilog $netlist
link_design $name
set block [ord::get_db_block]

# Count physical cells and open supplies
set physical 0
set supplies 0
set open_supplies 0
foreach inst [$block getInsts] {
  if { ![llength [get_lib_cells -quiet */[[$inst getMaster] getName]]] } { incr physical }
  foreach pin [$inst getITerms] {
    if { [[$pin getMTerm] getSigType] ni { POWER GROUND } } { continue }
    incr supplies
    if { [$pin getNet] eq "NULL" } { incr open_supplies }
  }
}
record instances [llength [$block getInsts]]
record physical $physical
record supply_pins $supplies
record open_supply_pins $open_supplies
close $result
