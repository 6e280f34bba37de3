# Clock tree preparation

# Estimate clock wires on M5, where the tree runs, rather than the platform's average
set_wire_rc -clock -layer M5

# Take the memories off the clock net, so that the tree builder does not put
# them on a macro tree of their own that arrives far from the registers
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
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
