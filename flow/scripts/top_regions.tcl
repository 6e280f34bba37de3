# Top regions for the sample stations and link registers

# Hooks are sourced inside a proc, so the procs below read these as globals
set ::region_block [ord::get_db_block]
set ::region_dbu [$::region_block getDbUnitsPerMicron]
set ::region_fill 0.5
set ::region_channel 2.16

proc region_members { prefixes } {
  set members {}
  foreach inst [$::region_block getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if { [string first $prefix $name] == 0 } {
        lappend members $inst
        break
      }
    }
  }
  if { ![llength $members] } { error "regions: no instance matches $prefixes" }
  return $members
}

proc region_area { members } {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $::region_dbu / $::region_dbu }]
  }
  return $area
}

proc micron_box { box } {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { double($value) / $::region_dbu } }]
}

# Snap to the 0.054 um site and the 0.27 um row, inwards
proc snap_box { x1 y1 x2 y2 } {
  set site 0.054
  set row 0.27
  return [list [expr { ceil($x1 / $site - 1e-6) * $site }] [expr { ceil($y1 / $row - 1e-6) * $row }] \
    [expr { floor($x2 / $site + 1e-6) * $site }] [expr { floor($y2 / $row + 1e-6) * $row }]]
}

proc make_region { name boxes members } {
  # Inclusive, so that hold and repair buffers for the members can stand beside them
  set region [odb::dbRegion_create $::region_block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign [snap_box {*}$box] x1 y1 x2 y2
    odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] { expr { round($value * $::region_dbu) } }]
    set area [expr { $area + ($x2 - $x1) * ($y2 - $y1) }]
    puts [format "regions: %-10s box %8.3f %8.3f %8.3f %8.3f" $name $x1 $y1 $x2 $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "regions: %-10s %d cells, %.0f um2 in %.0f um2 (%.0f%%)" $name [llength $members] \
    [region_area $members] $area [expr { 100.0 * [region_area $members] / $area }]]
}

lassign [micron_box [$::region_block getCoreArea]] core_x1 core_y1 core_x2 core_y2
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Find the partitions and the strips between them
set partitions {}
foreach inst [$::region_block getInsts] {
  if { [[$inst getMaster] getName] eq "csi_partition" } { dict set partitions [$inst getName] $inst }
}
if { [dict size $partitions] != 4 } { error "regions: expected 4 csi_partition instances" }
set strip_bottom $core_y1
set strip_top $core_y2
dict for {name inst} $partitions {
  lassign [micron_box [$inst getBBox]] x1 y1 x2 y2
  if { $y2 < ($core_y1 + $core_y2) / 2 } {
    set strip_bottom [expr { max($strip_bottom, $y2) }]
  } else {
    set strip_top [expr { min($strip_top, $y1) }]
  }
}
puts [format "regions: bus strip %.3f to %.3f" $strip_bottom $strip_top]

# Keep the memories, the PLL and its ring blockage out of the link regions, with a channel for buffers
set obstacles {}
foreach inst [$::region_block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "csi_partition" } { continue }
  lassign [micron_box [$inst getBBox]] x1 y1 x2 y2
  set keep_x [expr { $halo_x + $::region_channel }]
  set keep_y [expr { $halo_y + $::region_channel }]
  lappend obstacles [list [expr { $x1 - $keep_x }] [expr { $y1 - $keep_y }] [expr { $x2 + $keep_x }] [expr { $y2 + $keep_y }]]
}
foreach blockage [$::region_block getBlockages] {
  lappend obstacles [micron_box [$blockage getBBox]]
}

# Place each station across the bus strip, clear of the partitions' halos
set station_y1 [expr { $strip_bottom + $halo_y + $::region_channel }]
set station_y2 [expr { $strip_top - $halo_y - $::region_channel }]
set centre_x [expr { ($core_x1 + $core_x2) / 2 }]

# Keep 8.64 um free at the die edges for the port buffers of the bus, csi_ and sample_out_ ports
set edge_channel [expr { 4 * $::region_channel }]
foreach {station place} { u_station1 west u_station2 centre u_station3 east } {
  set members [region_members [list $station.]]
  set width [expr { [region_area $members] / $::region_fill / ($station_y2 - $station_y1) }]
  switch $place {
    west { set x1 [expr { $core_x1 + $edge_channel }] }
    centre { set x1 [expr { $centre_x - $width / 2 }] }
    east { set x1 [expr { $core_x2 - $edge_channel - $width }] }
  }
  make_region $station [list [list $x1 $station_y1 [expr { $x1 + $width }] $station_y2]] $members
}

# Place each partition's link registers and beam station against its link pins
# The band starts a halo and a channel off the partition's edge. Where a memory stands in it, that
# part of the band moves past the memory, so partition 3's registers sit west of the report buffer.
set link_height 43.2
dict for {name inst} $partitions {
  set index [string index $name end]
  set members [region_members [list u_link$index. u_beam_broadcast.u_beam_station$index.]]
  lassign [micron_box [$inst getBBox]] part_x1 part_y1 part_x2 part_y2
  set pin_y1 $core_y2
  set pin_y2 $core_y1
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { ![regexp {^(chan|ctrl|power|coef|beam)_} [[$iterm getMTerm] getName]] } { continue }
    lassign [micron_box [$iterm getBBox]] x1 y1 x2 y2
    set pin_y1 [expr { min($pin_y1, $y1) }]
    set pin_y2 [expr { max($pin_y2, $y2) }]
    set pin_x [expr { $pin_x + ($x1 + $x2) / 2 }]
    incr pins
  }
  set pin_x [expr { $pin_x / $pins }]
  set toward [expr { abs($pin_x - $part_x2) < abs($pin_x - $part_x1) ? 1 : -1 }]
  set edge [expr { $toward > 0 ? $part_x2 : $part_x1 }]

  # Keep the band within 43.2 um of the bus strip, where the plan draws the pin registers
  if { $part_y1 >= $strip_top } {
    set pin_y2 [expr { min($pin_y2, $strip_top + $link_height) }]
  } else {
    set pin_y1 [expr { max($pin_y1, $strip_bottom - $link_height) }]
  }
  set width [expr { [region_area $members] / $::region_fill / ($pin_y2 - $pin_y1) }]

  # Cut the band at the obstacles' edges and push each piece past the obstacles in it
  set cuts [list $pin_y1 $pin_y2]
  foreach obstacle $obstacles {
    foreach y [list [lindex $obstacle 1] [lindex $obstacle 3]] {
      if { $y > $pin_y1 && $y < $pin_y2 } { lappend cuts $y }
    }
  }
  set cuts [lsort -real -unique $cuts]
  set boxes {}
  foreach y1 [lrange $cuts 0 end-1] y2 [lrange $cuts 1 end] {
    set near [expr { $edge + $toward * ($halo_x + $::region_channel) }]
    set moved 1
    while { $moved } {
      set moved 0
      set far [expr { $near + $toward * $width }]
      set box_x1 [expr { min($near, $far) }]
      set box_x2 [expr { max($near, $far) }]
      foreach obstacle $obstacles {
        lassign $obstacle x1 oy1 x2 oy2
        if { $x1 < $box_x2 && $x2 > $box_x1 && $oy1 < $y2 && $oy2 > $y1 } {
          set near [expr { $toward > 0 ? $x2 : $x1 }]
          set moved 1
        }
      }
    }
    set last [lindex $boxes end]
    if { [llength $last] && abs([lindex $last 0] - $box_x1) < 1e-6 && abs([lindex $last 3] - $y1) < 1e-6 } {
      lset boxes end 3 $y2
    } else {
      lappend boxes [list $box_x1 $y1 $box_x2 $y2]
    }
  }
  make_region link$index $boxes $members
}

# Hold the report buffer's read register at its memory's pins, and its output
# registers at the east edge beside station 3, so that the long wire between
# them is a register-to-register hop
set memory [$::region_block findInst u_report_buffer.u_sram.u_macro]
if { $memory eq "NULL" } {
  foreach inst [$::region_block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeram_256x64" } { set memory $inst }
  }
}
lassign [micron_box [$memory getBBox]] mem_x1 mem_y1 mem_x2 mem_y2
set pin_x 0.0
set pins 0
foreach iterm [$memory getITerms] {
  if { [[$iterm getMTerm] getName] ni {VDD VSS} && [$iterm getBBox] ne "NULL" } {
    lassign [micron_box [$iterm getBBox]] x1 y1 x2 y2
    set pin_x [expr { $pin_x + ($x1 + $x2) / 2 }]
    incr pins
  }
}
set pin_x [expr { $pin_x / $pins }]
set members [region_members [list u_report_buffer.beat_data]]
set height [expr { $mem_y2 - $mem_y1 }]
set width [expr { [region_area $members] / $::region_fill / $height }]
set toward [expr { abs($pin_x - $mem_x1) < abs($pin_x - $mem_x2) ? -1 : 1 }]
set near [expr { $toward < 0 ? $mem_x1 - $halo_x - $::region_channel : $mem_x2 + $halo_x + $::region_channel }]

# Step past any region already made beside the memory, such as partition 3's links
set moved 1
while { $moved } {
  set moved 0
  set x1 [expr { min($near, $near + $toward * $width) }]
  set x2 [expr { max($near, $near + $toward * $width) }]
  foreach region [$::region_block getRegions] {
    foreach box [$region getBoundaries] {
      lassign [micron_box $box] bx1 by1 bx2 by2
      if { $bx1 < $x2 && $bx2 > $x1 && $by1 < $mem_y2 && $by2 > $mem_y1 } {
        set near [expr { $toward < 0 ? $bx1 - $::region_channel : $bx2 + $::region_channel }]
        set moved 1
      }
    }
  }
}
make_region report_read [list [list $x1 $mem_y1 $x2 $mem_y2]] $members

set members [region_members [list u_report_buffer.u_csi_out.]]
set width [expr { [region_area $members] / $::region_fill / ($station_y2 - $station_y1) }]
set station3 [$::region_block findRegion u_station3]
set station3_x1 $core_x2
foreach box [$station3 getBoundaries] {
  set station3_x1 [expr { min($station3_x1, double([$box xMin]) / $::region_dbu) }]
}
set x2 [expr { $station3_x1 - $::region_channel }]
make_region report_out [list [list [expr { $x2 - $width }] $station_y1 $x2 $station_y2]] $members
