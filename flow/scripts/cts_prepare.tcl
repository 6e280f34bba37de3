# Clock tree preparation

# Release the placement regions, which have done their work in global placement.
# The repair finds no room for hold buffers inside a region, even an inclusive one.
set block [ord::get_db_block]
set regions [llength [$block getRegions]]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
puts "tree: $regions placement regions released"

# Estimate clock wires on M5, where the tree runs, rather than the platform's average
set_wire_rc -clock -layer M5

# Take the memories off the clock net, so that the tree builder does not put
# them on a macro tree of their own that arrives far from the registers
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fake* [$master getName]] } { continue }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { ![$iterm isInputSignal] || ![regexp {^(clk|wclk|rclk)$} [$mterm getName]] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    lappend ::memory_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "tree: [llength $::memory_clock_pins] macro clock pins taken off the clock nets"
