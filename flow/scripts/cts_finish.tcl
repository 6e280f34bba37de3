# Clock tree completion and timing repair

# Hang each memory clock pin on the nearest leaf of the register tree
set block [ord::get_db_block]
proc leaf_driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return NULL
}
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]] } { continue }
  set driver [leaf_driver_of $net]
  if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } { continue }
  set flops 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" } { incr flops }
  }
  if { $flops } { lappend leaves [list $net {*}[$driver getLocation]] }
}
foreach entry $::memory_clock_pins {
  lassign $entry iterm root
  lassign [[$iterm getInst] getLocation] x y
  set best {}
  set distance {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set here [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance eq {} || $here < $distance } {
      set best $net
      set distance $here
    }
  }
  if { $best eq {} } {
    $iterm connect [$block findNet $root]
    puts "tree: [[$iterm getInst] getName] kept on $root, no register leaf found"
    continue
  }
  if { $::env(MEMORY_CLOCK_BUFFERS) } {
    # Give a far memory a buffer of its own beside the leaf's
    # The grid banks stand 35 to 47 um from the nearest leaf, and their clock pins on that
    # leaf slowed it to 214 ps of slew at the slow corner, 99 ps at the typical one against
    # 60 on its registers. A twin of the leaf's buffer on the same parent net, at the
    # memory's pin, keeps the memory at the registers' level.
    set driver [leaf_driver_of $best]
    set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_clock
    set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set pin [$iterm getBBox]
    set micron [$block getDbUnitsPerMicron]
    $buffer setLocation [expr { [$pin xMin] - 3 * $micron }] [$pin yMin]
    $buffer setPlacementStatus PLACED
    puts [format "tree: %s/%s on its own %s from the parent of %s, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [[$driver getMaster] getName] [$best getName] [expr { $distance / 1000.0 }]]
    continue
  }
  $iterm connect $best
  puts [format "tree: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr { $distance / 1000.0 }]]
}
global_connect

# Budget the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "tree: worst setup slack %.1f ps before repair, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Tap the forwarded clocks, where the level has them
if { [info exists ::env(FORWARD_CLOCK_TCL)] && $::env(FORWARD_CLOCK_TCL) ne "" } {
  source $::env(FORWARD_CLOCK_TCL)
}

# Delay each partition's clock pin until the partition's port registers arrive with the
# top's link registers, which the plan asks within 30 ps. The tree builder places the
# partition's registers from its view's clock tree paths, which span all of its
# registers and memories, and left the port registers 37 to 52 ps early (run R26).
if { [info exists ::env(PARTITION_LATENCY)] && $::env(PARTITION_LATENCY) ne "" } {
  source $::env(FLOW_REPO)/flow/scripts/clock_groups.tcl
  set handle [open $::env(PARTITION_LATENCY)]
  if { ![regexp -line {^core_clk ports (\S+)} [read $handle] -> ::partition_latency] } {
    error "tree: no port register latency in $::env(PARTITION_LATENCY)"
  }
  close $handle
  index_registers
  set scene [lindex $::env(CORNERS) 0]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "csi_partition" } { continue }
    set name [$inst getName]
    set links [link_registers $inst]
    set clock_pin [get_pins $name/core_clk]
    set count 0
    while { 1 } {
      set link_mean [nominal_mean [arrivals $links] $scene core_clk]
      set pin_mean [nominal_mean [arrivals [list $clock_pin]] $scene core_clk]
      if { $link_mean eq {} || $pin_mean eq {} } { error "tree: no core_clk arrival at $name or its link registers at $scene" }
      set residual [expr { $link_mean - $pin_mean - $::partition_latency }]
      if { $residual < $::env(PARTITION_CLOCK_TOLERANCE) || $count >= 8 } { break }
      insert_buffer -load_pins [list $clock_pin] -buffer_cell $::env(FORWARD_DELAY_CELL) \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      incr count
      estimate_parasitics -placement
    }
    puts [format "tree: %s clock delayed by %d cells, %d link registers %+.1f ps from its port registers at %s" \
      $name $count [llength $links] $residual $scene]
  }
}

# Repair setup and hold on the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "tree: worst setup slack %.1f ps after repair, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_clock_skew
