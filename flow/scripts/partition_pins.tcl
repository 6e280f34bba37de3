# Partition pins on the inner edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr { double([$die yMax]) / $dbu }]

# Collect the signal ports
set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni { POWER GROUND } } { lappend ports [$bterm getName] }
}

# Size the cluster for M4 at two tracks, 85% full. M6 takes no pins because the
# top flips two copies about x, and no flip keeps both M4 and M6 pins on the
# top's tracks.
set pins_per_um [expr { 1 / (2 * 0.048) }]
set span [expr { [llength $ports] / $pins_per_um / 0.85 }]
set start $::env(CORE_MARGIN)
set end [expr { min($die_height - $::env(CORE_MARGIN), $start + $span) }]
puts [format "pins: %d ports on the east edge from %.2f to %.2f um" [llength $ports] $start $end]

# Keep each interface together, the die centre lies below the partition's south-east corner
foreach prefix { chan_ beam_ power_ coef_ ctrl_ status_ scan_ } {
  set group [lsearch -all -inline -glob $ports "${prefix}*"]
  if { [llength $group] } { set_io_pin_constraint -group -pin_names $group }
}
set_io_pin_constraint -pin_names $ports -region [format "right:%.3f-%.3f" $start $end]
place_pins -hor_layers {M4} -ver_layers {M5} -corner_avoidance $::env(CORE_MARGIN) \
  -min_distance 2 -min_distance_in_tracks
