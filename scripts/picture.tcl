# Layout picture of a placed or routed DEF
#
# Environment: PICTURE_DEF, PICTURE_PNG, PICTURE_LEFS (technology LEF first),
# PICTURE_WIDTH in pixels.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply grid from the picture, so that cells and macros show
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
