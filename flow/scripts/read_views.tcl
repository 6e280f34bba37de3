# Read-back of the hand-off views

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { error "readback: $name is not set" }
  return $::env($name)
}

set name $::env(DESIGN_NAME)
set views [setting READBACK_DIR]
set corner [setting READBACK_CORNER]
set mode [setting READBACK_MODE]
set result [open [setting READBACK_RESULT] w]
puts $result "mode $mode"
puts $result "corner $corner"

proc record { key value } {
  puts $::result "$key $value"
  puts "readback: $key $value"
}

proc figure { value } {
  if { abs($value) > 1e20 } { return none }
  return [format %.1f $value]
}

# Link the netlist
foreach lef [setting READBACK_LEFS] { read_lef $lef }
foreach library [setting READBACK_LIBS] { read_liberty $library }
read_verilog $views/$name.v
link_design $name
set block [ord::get_db_block]
record instances [llength [$block getInsts]]

# Count cells without timing
set masters [dict create]
foreach inst [$block getInsts] { dict incr masters [[$inst getMaster] getName] }
set untimed {}
dict for {master count} $masters {
  if { ![llength [get_lib_cells -quiet */$master]] } { lappend untimed $master }
}
record untimed [llength $untimed]
if { [llength $untimed] } { puts "readback: cells without timing: [join $untimed { }]" }

# Count loaded drivers without parasitics
# A driver on a net with no load (an unused output, for example) is in no
# SPEF. A net that leaves through a port counts as loaded.
read_spef $views/${name}_$corner.spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if { ![regexp {^\s+(\S+)\s*$} $line -> driver] } { continue }
  set pin [get_pins -quiet $driver]
  if { [llength $pin] != 1 } {
    lappend unannotated $driver
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { ![llength $net] } { continue }
  if { [llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] } {
    lappend unannotated $driver
  }
}
record unannotated [llength $unannotated]
foreach driver [lrange $unannotated 0 19] { puts "readback: no parasitics on $driver" }

# Time the mode
set ::clock_tree_built 1
read_sdc $views/${name}_$mode.sdc
set_propagated_clock [all_clocks]
record clocks [llength [all_clocks]]
record setup_wns [figure [worst_slack -max]]
record setup_tns [figure [total_negative_slack -max]]
record hold_wns [figure [worst_slack -min]]
record hold_tns [figure [total_negative_slack -min]]

# Check the abstract's pins
set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
record ports [llength $ports]
read_lef $views/$name.lef
set master [[ord::get_db] findMaster $name]
if { $master eq "NULL" } { error "readback: $views/$name.lef has no macro $name" }
set pins {}
foreach term [$master getMTerms] {
  if { [$term getSigType] ni { POWER GROUND } } { lappend pins [$term getName] }
}
set missing {}
foreach port $ports { if { $port ni $pins } { lappend missing $port } }
set extra {}
foreach pin $pins { if { $pin ni $ports } { lappend extra $pin } }
record lef_pins [llength $pins]
record lef_missing [llength $missing]
record lef_extra [llength $extra]

# Check the timing model's pins
read_liberty $views/${name}_$corner.lib
set model [get_lib_cells -quiet $name/$name]
if { ![llength $model] } { error "readback: $views/${name}_$corner.lib has no cell $name" }
set missing {}
foreach port $ports {
  if { ![llength [get_lib_pins -quiet $name/$name/$port]] } { lappend missing $port }
}
record liberty_missing [llength $missing]
foreach port [lrange $missing 0 9] { puts "readback: no Liberty pin $port" }
close $result
