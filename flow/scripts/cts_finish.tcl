# Clock tree completion and timing repair

# Hang each memory clock pin on the nearest leaf of the register tree
set block [ord::get_db_block]
proc leaf_driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return NULL
}
# The clock gate above a clock net, through the tree's buffers, or {} for none
proc gate_above { net } {
  while { $net ne "NULL" } {
    set driver [leaf_driver_of $net]
    if { $driver eq "NULL" } { return {} }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } { return [$driver getName] }
    if { ![string match BUF* $master] && ![string match INV* $master] } { return {} }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Whether a clock net hangs from a root net through the tree's buffers alone
proc hangs_from { net root } {
  while { $net ne "NULL" } {
    if { [$net getName] eq $root } { return 1 }
    set driver [leaf_driver_of $net]
    if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Memories hang only on leaves of their own clock that no further gate drives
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
    if { ![hangs_from $net $root] } { continue }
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

# Move each port register that the tree left far from the port registers' mean to a nearby
# leaf whose registers arrive nearer to it. The tree builder's skew bound holds the whole tree
# (registers within 41 ps at SS on R30), not the port registers apart, which the plan holds
# within 30 ps; on R30 one port register sat on a late leaf 15 ps above their mean at this
# stage and ended 27.5 ps above it, routed, 33.2 ps from the earliest.
if { [info exists ::env(PORT_REGISTER_TOLERANCE)] && $::env(PORT_REGISTER_TOLERANCE) ne "" } {
  source $::env(FLOW_REPO)/flow/scripts/clock_groups.tcl
  set scene [lindex $::env(CORNERS) 0]
  set tolerance $::env(PORT_REGISTER_TOLERANCE)
  set radius [expr { $::env(PORT_REGISTER_RADIUS) * [$block getDbUnitsPerMicron] }]
  set register_pins [index_registers]
  set port_pins [port_registers]
  # Underated arrival of each register's clock pin, and the mean of each leaf's registers
  set nominal {}
  dict for {key value} [arrivals $register_pins] {
    lassign $key key_scene key_clock pin
    if { $key_scene ne $scene || $key_clock ne "core_clk" } { continue }
    if { ![dict exists $value min] || ![dict exists $value max] } { continue }
    dict set nominal $pin [expr { ([dict get $value min] + [dict get $value max]) / 2.0 }]
  }
  set leaf_sum {}
  set leaf_count {}
  set leaf_place {}
  foreach pin $register_pins {
    set name [get_full_name $pin]
    if { ![dict exists $nominal $name] } { continue }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    set driver [leaf_driver_of $net]
    if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } { continue }
    dict incr leaf_count [$net getName]
    dict set leaf_sum [$net getName] [expr { [dict get $nominal $name] + \
      ([dict exists $leaf_sum [$net getName]] ? [dict get $leaf_sum [$net getName]] : 0.0) }]
    dict set leaf_place [$net getName] [$driver getLocation]
  }
  set values {}
  foreach pin $port_pins {
    if { [dict exists $nominal [get_full_name $pin]] } { lappend values [dict get $nominal [get_full_name $pin]] }
  }
  if { ![llength $values] } { error "tree: no core_clk arrival at the port registers at $scene" }
  set port_mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set spread [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
  puts [format "tree: %d port registers at %s, mean %.1f ps, spread %.1f ps before balancing" \
    [llength $values] $scene $port_mean $spread]
  set moved 0
  foreach pin $port_pins {
    set name [get_full_name $pin]
    if { ![dict exists $nominal $name] } { continue }
    set offset [expr { [dict get $nominal $name] - $port_mean }]
    if { abs($offset) <= $tolerance } { continue }
    set iterm [sta::sta_to_db_pin $pin]
    set current [[$iterm getNet] getName]
    set gate [gate_above [$iterm getNet]]
    lassign [[$iterm getInst] getLocation] x y
    # The nearest leaf, within the radius, whose registers arrive within the tolerance of the mean
    set best {}
    set best_distance {}
    dict for {leaf count} $leaf_count {
      if { $leaf eq $current || $count >= $::env(PORT_REGISTER_LEAF_LOAD) } { continue }
      # A register keeps its clock gate
      if { [gate_above [$block findNet $leaf]] ne $gate } { continue }
      set leaf_offset [expr { [dict get $leaf_sum $leaf] / $count - $port_mean }]
      if { abs($leaf_offset) > $tolerance / 2.0 } { continue }
      lassign [dict get $leaf_place $leaf] leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $distance > $radius } { continue }
      if { $best_distance eq {} || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    if { $best eq {} } {
      puts [format "tree: %s %+.1f ps from the port registers' mean, no leaf nearer to it within reach" $name $offset]
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    dict incr leaf_count $best
    incr moved
    puts [format "tree: %s %+.1f ps from the port registers' mean, moved from %s to %s (%.1f um)" $name $offset \
      $current $best [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
  }
  estimate_parasitics -placement
  set values {}
  dict for {key value} [arrivals $port_pins] {
    if { [lindex $key 0] ne $scene || [lindex $key 1] ne "core_clk" } { continue }
    lappend values [expr { ([dict get $value min] + [dict get $value max]) / 2.0 }]
  }
  puts [format "tree: %d port registers moved, spread %.1f ps after balancing" $moved \
    [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]]
}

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
