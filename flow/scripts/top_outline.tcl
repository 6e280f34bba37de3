# Top die from the partitions and the strips

set db [ord::get_db]
set partition [$db findMaster csi_partition]
if { $partition eq "NULL" } { error "outline: no csi_partition abstract was read" }
set dbu [[$db getTech] getDbUnitsPerMicron]
set partition_width [expr { double([$partition getWidth]) / $dbu }]
set partition_height [expr { double([$partition getHeight]) / $dbu }]

# Bus strip from the east edge's pin count, snapped to the 2.16 um row grid
set bus_strip [expr { ceil(44.0 / 2.16) * 2.16 }]
set margin $::env(CORE_MARGIN)
set die_height [expr { 2 * ($partition_height + $margin) + $bus_strip }]

# Centre strip from the 2:1 outline, snapped up to the 1.728 um column grid
set centre_strip [expr { 2 * $die_height - 2 * ($partition_width + $margin) }]
set centre_strip [expr { ceil($centre_strip / 1.728 - 1e-6) * 1.728 }]
if { $centre_strip < 88.0 } {
  error "outline: a 2:1 die leaves a centre strip of $centre_strip um, under the planned 88 um"
}
set die_width [expr { 2 * ($partition_width + $margin) + $centre_strip }]

# Give any rounding of the centre strip to the bus strip, so the die stays 2:1
set die_height [expr { $die_width / 2.0 }]
set bus_strip [expr { $die_height - 2 * ($partition_height + $margin) }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

puts [format "outline: partition %.3f x %.3f, centre strip %.3f, bus strip %.3f" \
  $partition_width $partition_height $centre_strip $bus_strip]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
