# Static drop of the top with each partition's load spread along its supply pins
#
# The solver puts a block's whole current into one node at the middle of each of
# its supply pin shapes. The partition's shapes are full-width straps, so its
# 192 mA went into one column of the top's grid. This session reads a copy of the
# partition's abstract whose supply straps are cut into short pieces (written by
# scripts/top_drop.sh), so that the same current enters the top's grid along
# the whole strap, as the partition's cells draw it.

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } { error "drop: $name is not set" }
  return $::env($name)
}

set out [setting DROP_DIR]
foreach lef [setting DROP_LEFS] { read_lef $lef }
read_def [setting DROP_DEF]

# Sheet resistances and cut resistances of the kit
# The platform gives each routing layer's resistance per um at its minimum
# width and each cut layer's per cut, in kilo-ohms; the solver wants ohms per
# square and ohms per cut. M8 and M9 have none there and take M7's sheet value.
set tech [ord::get_db_tech]
set sheet {}
set stream [open [setting DROP_RC_FILE]]
foreach line [split [read $stream] "\n"] {
  if { [regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value] } {
    set layer [$tech findLayer $name]
    set ohms [expr { $value * 1000.0 * [$layer getWidth] / double([$tech getDbUnitsPerMicron]) }]
    $layer setResistance $ohms
    dict set sheet $name $ohms
  } elseif { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value] } {
    [$tech findLayer $name] setResistance [expr { $value * 1000.0 }]
    dict set sheet $name [expr { $value * 1000.0 }]
  }
}
close $stream
foreach name { M8 M9 } { [$tech findLayer $name] setResistance [dict get $sheet M7]; dict set sheet $name [dict get $sheet M7] }
if { ![dict exists $sheet V8] } {
  [$tech findLayer V8] setResistance [dict get $sheet V7]
  dict set sheet V8 [dict get $sheet V7]
}
puts "drop: resistances [join [lmap {name value} $sheet { format {%s %.3g} $name $value }] {, }]"

# Instance powers: the top's cells from the sign-off power run, each partition at
# its own recorded run's figure, and each memory and the PLL with the load that
# the top's limits add to it
set volts [setting DROP_VOLTS]
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set_pdnsim_net_voltage -net VDDPLL -voltage $volts
set block [ord::get_db_block]
set corner [sta::cmd_scene]
set instances {}
foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
set count 0
set total 0.0
set stream [open [setting DROP_POWER_TSV]]
gets $stream header
if { [lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w" } {
  error "drop: [setting DROP_POWER_TSV] has no instance and total_w columns"
}
set partition_watts [expr { [setting DROP_PARTITION_MW] / 1000.0 }]
set added {}
foreach entry [expr { [info exists ::env(DROP_MACRO_MW)] ? $::env(DROP_MACRO_MW) : {} }] {
  lassign [split $entry =] master milliwatts
  dict set added $master [expr { $milliwatts / 1000.0 }]
}
while { [gets $stream line] >= 0 } {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set watts [lindex $fields end]
  set master [lindex $fields 1]
  if { $master eq "csi_partition" } { set watts $partition_watts }
  if { [dict exists $added $master] } { set watts [expr { $watts + [dict get $added $master] }] }
  if { $watts <= 0 } { continue }
  if { ![dict exists $instances $name] } { error "drop: no instance $name in the layout" }
  psm::set_inst_power [dict get $instances $name] $corner $watts
  incr count
  set total [expr { $total + $watts }]
}
close $stream
puts [format "drop: %d instances draw %.1f mW" $count [expr { $total * 1000 }]]

# Solve each supply over its bumps, the pins of the net on M9
foreach net { VDD VSS } {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
}
puts "drop: done"
