# Partition outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Count flops at the size of their scan twin, since every one is swapped after the floorplan
proc scan_twin_area { master } {
  set name [$master getName]
  if { [regsub {^DFF([HL])QNx([0-9])_} $name {SDF\1x\2_} twin] } {
    set scan [[ord::get_db] findMaster $twin]
    if { $scan ne "NULL" } { set master $scan }
  }
  return [expr { [$master getWidth] * [$master getHeight] }]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [$master getWidth] * [$master getHeight] }]
  } else {
    set cell_area [expr { $cell_area + [scan_twin_area $master] }]
  }
}
set cell_area [expr { $cell_area / $dbu / $dbu }]
set macro_area [expr { $macro_area / $dbu / $dbu }]
set core_area [expr { ($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) }]

# Snap the height to the row and M4 grid and the width to the site and M5/M7 grid
set margin $::env(CORE_MARGIN)
set height_step 2.16
set width_step 1.728
set core_height [expr { sqrt($core_area * $::env(CORE_ASPECT_RATIO)) }]
set die_height [expr { ceil(($core_height + 2 * $margin) / $height_step) * $height_step }]
set core_height [expr { $die_height - 2 * $margin }]
set core_width [expr { $core_area / $core_height }]
set die_width [expr { ceil(($core_width + 2 * $margin) / $width_step) * $width_step }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
unset ::env(CORE_UTILIZATION)

set core_area [expr { ($die_width - 2 * $margin) * $core_height }]
puts [format "outline: cells %.1f um2 at scan size, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
