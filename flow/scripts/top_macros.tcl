# Top macro placement

proc snap_down { value step } { return [expr { floor($value / $step + 1e-6) * $step }] }
proc snap_up { value step } { return [expr { ceil($value / $step - 1e-6) * $step }] }

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } { dict set found [$inst getName] $inst }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

proc place_at { inst x y orientation { exact 1 } } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation {*}[expr { $exact ? "-exact" : "" }]
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] placed_x placed_y
  puts [format "macros: %-40s %-5s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr { double($placed_x) / $dbu }] [expr { double($placed_y) / $dbu }]]
}

proc size_of { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# Split the rows that cross a box into the pieces left and right of it
proc cut_rows_under { block x1 y1 x2 y2 } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2 } { continue }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set name [$row getName]
    set right_end [expr { $row_x + [$row getSiteCount] * $site_width }]
    odb::dbRow_destroy $row
    set left_sites [expr { ($x1 - $row_x) / $site_width }]
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_left $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr { $row_x + (($x2 - $row_x + $site_width - 1) / $site_width) * $site_width }]
    set right_sites [expr { ($right_end - $right_x) / $site_width }]
    if { $right_sites > 0 } {
      odb::dbRow_create $block ${name}_right $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set margin $::env(CORE_MARGIN)

# Find the macros
set partitions [macros_of csi_partition]
set grid_banks [macros_of fakeram_256x128]
set report_buffers [macros_of fakeram_256x64]
set plls [macros_of core_pll]
if { [llength $partitions] != 4 || [llength $grid_banks] != 3 || [llength $report_buffers] != 1 || [llength $plls] != 1 } {
  error "macros: expected 4 csi_partition, 3 fakeram_256x128, 1 fakeram_256x64 and 1 core_pll"
}
lassign [size_of [lindex $partitions 0]] partition_width partition_height
set strip_left [expr { $margin + $partition_width }]
set strip_right [expr { $die_width - $margin - $partition_width }]
set strip_bottom [expr { $margin + $partition_height }]
set strip_top [expr { $die_height - $margin - $partition_height }]

# Partitions in the quadrants, pins toward the centre strip. The mirrored
# copies are left to snap their pins onto the routing tracks.
foreach inst $partitions {
  switch -glob -- [$inst getName] {
    *partition0* { place_at $inst $margin $strip_top R0 0 }
    *partition1* { place_at $inst $strip_right $strip_top MY 0 }
    *partition2* { place_at $inst $margin $margin MX 0 }
    *partition3* { place_at $inst $strip_right $margin R180 0 }
    default { error "macros: unexpected partition [$inst getName]" }
  }
}

# Grid banks against the north edge, the first two facing across a pin channel
set bank_width 16.72
set bank_height 84.0
set pin_channel 10.8
set gap 2.16
set bank_y [snap_down [expr { $die_height - $margin - $bank_height }] 0.048]
set x [snap_up [expr { $strip_left + $gap }] 0.432]
place_at [lindex $grid_banks 0] $x $bank_y MY
set x [snap_up [expr { $x + $bank_width + $pin_channel }] 0.432]
place_at [lindex $grid_banks 1] $x $bank_y R0
set x [snap_up [expr { $x + $bank_width + $gap }] 0.432]
place_at [lindex $grid_banks 2] $x $bank_y MY

# PLL on the south edge, pins north, its ring inside the die
set pll [lindex $plls 0]
lassign [size_of $pll] pll_width pll_height
set ring 8.0
# The PLL's M5 pins stand 0.012 um off the 0.048 um grid of its origin, so the origin
# takes that offset to put them on the M5 tracks
set pll_x [expr { [snap_down [expr { ($strip_left + $strip_right - $pll_width) / 2 }] 0.432] + 0.012 }]
set pll_y [snap_up [expr { $margin + $ring }] 0.048]
place_at $pll $pll_x $pll_y R0

# Report buffer below the bus strip on the east side, pins toward the centre
set report [lindex $report_buffers 0]
lassign [size_of $report] report_width report_height
set report_x [snap_down [expr { $strip_right - $gap - $report_width }] 0.432]
set report_y [snap_down [expr { $strip_bottom - $gap - $report_height }] 0.048]
place_at $report $report_x $report_y R0

# Keep the PLL ring free of cells and of signal wires on M1 to M7. Its north edge
# goes up to the middle between two M4 tracks, since a via on the track that the
# edge would otherwise touch reaches into the blockage.
set ring_top [expr { ceil(($pll_y + $pll_height + $ring - 0.036) / 0.048) * 0.048 + 0.036 }]
set ring_box [list [expr { $pll_x - $ring }] [expr { $pll_y - $ring }] \
  [expr { $pll_x + $pll_width + $ring }] $ring_top]
lassign [lmap value $ring_box { expr { round($value * $dbu) } }] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
cut_rows_under $block $x1 $y1 $x2 $y2
set tech [[ord::get_db] getTech]

# Leave M5 open over the PLL pins and above them, so that their wires can come down from the north
set pin_left $x2
set pin_right $x1
set pll_top $y2
foreach mterm [[$pll getMaster] getMTerms] {
  if { [$mterm getSigType] in { POWER GROUND } } { continue }
  set box [$mterm getBBox]
  set pin_left [expr { min($pin_left, round($pll_x * $dbu) + [$box xMin] - $dbu) }]
  set pin_right [expr { max($pin_right, round($pll_x * $dbu) + [$box xMax] + $dbu) }]
  set pll_top [expr { min($pll_top, round($pll_y * $dbu) + [$box yMin]) }]
}
foreach layer { M1 M2 M3 M4 M5 M6 M7 } {
  set routing_layer [$tech findLayer $layer]
  if { $layer eq "M5" } {
    odb::dbObstruction_create $block $routing_layer $x1 $y1 $x2 $pll_top
    odb::dbObstruction_create $block $routing_layer $x1 $pll_top $pin_left $y2
    odb::dbObstruction_create $block $routing_layer $pin_right $pll_top $x2 $y2
  } else {
    odb::dbObstruction_create $block $routing_layer $x1 $y1 $x2 $y2
  }
}
puts [format "macros: PLL ring %.3f %.3f %.3f %.3f blocked for cells and for routing on M1 to M7" {*}$ring_box]
