# Hand-placed cells kept

# Synthesis names its own cells with a leading underscore or a dollar sign, so the rest
# are the clock, mux and synchronizer cells that the RTL places by hand. Repair and
# placement must not resize or remove them.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] isBlock] || [string match _* $name] || [string first "\$" $name] >= 0 } { continue }
  if { [regexp {^(TAP|PHY_|FILLER|input|output|place|rebuffer|split|clone|wire|hold)} $name] } { continue }
  if { [string match TIE* [[$inst getMaster] getName]] } { continue }
  $inst setDoNotTouch 1
  lappend kept $name
}
puts "keep: [llength $kept] cells of the RTL kept as placed by hand"
foreach name [lrange [lsort $kept] 0 19] { puts "keep:   $name" }
