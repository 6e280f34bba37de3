# Top pins on their planned edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set partition [[ord::get_db] findMaster csi_partition]
set partition_width [expr { double([$partition getWidth]) / $dbu }]
set partition_height [expr { double([$partition getHeight]) / $dbu }]
set margin $::env(CORE_MARGIN)

# Pins go only where no partition lies under the edge
set strip_left [expr { $margin + $partition_width }]
set strip_right [expr { $die_width - $margin - $partition_width }]
set strip_bottom [expr { $margin + $partition_height }]
set strip_top [expr { $die_height - $margin - $partition_height }]

proc ports_matching { block patterns } {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in { POWER GROUND } } { continue }
    foreach pattern $patterns {
      if { [string match $pattern $name] } { lappend found $name; break }
    }
  }
  return $found
}

set north [ports_matching $block { chest_* clk_out_north }]
set east [ports_matching $block { csi_* sample_out_* clk_out_east }]
set west [ports_matching $block { sample_in_* fe_clk fe_rst_n }]
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] ni { POWER GROUND } && $name ni [concat $north $east $west] } {
    lappend south $name
  }
}
puts "pins: [llength $north] north, [llength $east] east, [llength $west] west, [llength $south] south"

# Keep the buses together, in bit order
foreach bus { chest_data csi_data sample_in_data sample_out_data scan_in scan_out } {
  set bits [lsort -dictionary [ports_matching $block [list "${bus}\\\[*"]]]
  if { [llength $bits] } { set_io_pin_constraint -group -order -pin_names $bits }
}

set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $strip_left $strip_right]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $strip_left $strip_right]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $strip_bottom $strip_top]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $strip_bottom $strip_top]

# Keep the south pins off the PLL and its ring, which sit centred in the strip
set pll_ring_left [expr { ($strip_left + $strip_right) / 2 - 20.0 - 8.0 }]
set pll_ring_right [expr { ($strip_left + $strip_right) / 2 + 20.0 + 8.0 }]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
  -exclude [format "bottom:%.3f-%.3f" $pll_ring_left $pll_ring_right]
