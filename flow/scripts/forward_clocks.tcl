# Forwarded clock taps

# Tap each forwarded clock from the tree at the level that meets its interface
# The clock leaves through a buffer of its own, which the tree builder hangs on a leaf
# like any register, so the clock left 44 to 131 ps after its interface's port registers
# (run R27). Move that buffer's input up the tree towards the lock gate, keep the level
# at which the clock leaves nearest FORWARD_PHASE_TARGET ps after the mean of those
# registers, and add delay cells while that brings it nearer. A session with several corners
# gives clock arrivals at its first one alone, so the tap is chosen at the slow corner, and
# the clock check judges every corner in a session of its own.
source $::env(FLOW_REPO)/flow/scripts/clock_groups.tcl
set block [ord::get_db_block]
index_registers
set target $::env(FORWARD_PHASE_TARGET)
proc phase_error { port scenes target } {
  set worst {}
  foreach scene $scenes {
    foreach row [forwarded_phases $scene driver] {
      lassign $row name prefix count phase
      if { $name ne $port } { continue }
      if { $phase eq {} } { error "tree: no core_clk arrival at $port or its interface at $scene" }
      set miss [expr { abs($phase - $target) }]
      if { $worst eq {} || $miss > $worst } { set worst $miss }
      dict set ::forwarded_phase $scene $phase
    }
  }
  return $worst
}
foreach entry $::env(FORWARDED_CLOCKS) {
  set port [lindex [split $entry :] 0]
  set output [leaf_driver_of [[$block findBTerm $port] getNet]]
  set input [$output findITerm A]
  set levels {}
  set net [$input getNet]
  while { $net ne "NULL" } {
    lappend levels $net
    set driver [leaf_driver_of $net]
    if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } { break }
    set net [[$driver findITerm A] getNet]
  }
  # The output buffer is kept by the flow, so it is freed while its input and the port move
  set kept [get_cells [$output getName]]
  unset_dont_touch $kept
  set best {}
  foreach net $levels {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set miss [phase_error $port [lindex $::env(CORNERS) 0] $target]
    if { $best eq {} || $miss < [lindex $best 1] } { set best [list $net $miss] }
  }
  $input disconnect
  $input connect [lindex $best 0]
  estimate_parasitics -placement
  set miss [phase_error $port [lindex $::env(CORNERS) 0] $target]

  # Add delay cells at the port while the clock then leaves nearer the target
  set count 0
  while { $count < 8 } {
    insert_buffer -net [get_full_name [get_nets -of_objects [get_ports $port]]] \
      -buffer_cell $::env(FORWARD_DELAY_CELL) -buffer_name ${port}_delay -net_name ${port}_delay
    estimate_parasitics -placement
    set trial [phase_error $port [lindex $::env(CORNERS) 0] $target]
    if { $trial < $miss } {
      set miss $trial
      incr count
      continue
    }
    set added [[leaf_driver_of [[$block findBTerm $port] getNet]] getName]
    if { ![string match ${port}_delay* $added] } { error "tree: $port is driven by $added, not by its delay cell" }
    remove_buffers $added
    estimate_parasitics -placement
    set miss [phase_error $port [lindex $::env(CORNERS) 0] $target]
    break
  }
  set_dont_touch $kept
  puts [format "tree: %s tapped %d levels above its leaf, %d delay cells, %s" $port \
    [lsearch $levels [lindex $best 0]] $count [join [lmap {scene phase} $::forwarded_phase {
      format "%+.1f ps at %s" $phase $scene }] {, }]]
}
