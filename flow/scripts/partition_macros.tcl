# Partition macro placement

proc snap_down { value step } { return [expr { floor($value / $step + 1e-6) * $step }] }
proc snap_up { value step } { return [expr { ceil($value / $step - 1e-6) * $step }] }

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } { dict set found [$inst getName] $inst }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

proc place_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-5s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [snap_up [expr { double([$core xMin]) / $dbu }] 0.432]
set core_top [expr { double([$core yMax]) / $dbu }]

# Find the covariance banks and the basis memory
set banks [macros_of fakeram_256x128]
set basis [macros_of fakeregfile_64x64]
if { [llength $banks] != 8 || [llength $basis] != 1 } {
  error "macros: expected 8 fakeram_256x128 and 1 fakeregfile_64x64, found [llength $banks] and [llength $basis]"
}

# Bank pairs face each other across a shared pin channel, pair 0 nearest the lanes
set bank_width 16.72
set bank_height 84.0
set pin_channel 10.8
set pair_gap 2.16
set pair_width [expr { 2 * $bank_width + $pin_channel }]
set bank_y [snap_down [expr { $core_top - $bank_height }] 0.048]
set row_end 0
for { set pair 0 } { $pair < 4 } { incr pair } {
  set x [snap_up [expr { $core_left + (3 - $pair) * ($pair_width + $pair_gap) }] 0.432]
  place_at [lindex $banks [expr { 2 * $pair }]] $x $bank_y MY
  set x [snap_up [expr { $x + $bank_width + $pin_channel }] 0.432]
  place_at [lindex $banks [expr { 2 * $pair + 1 }]] $x $bank_y R0
  set row_end [expr { max($row_end, $x + $bank_width) }]
}

# Basis memory in the lane cluster, pins toward the lanes
set basis_x [snap_up [expr { $row_end + $pin_channel }] 0.432]
set basis_y [snap_down [expr { $core_top - 28.0 }] 0.048]
place_at [lindex $basis 0] $basis_x $basis_y MY
