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
  $iterm connect $best
  puts [format "tree: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr { $distance / 1000.0 }]]
}

# Budget the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "tree: worst setup slack %.1f ps before repair, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Delay each forwarded clock until it leaves no earlier than the mean clock at the
# port registers, which its constraints ask. The tree builder does not balance a
# clock that leaves as data.
if { [info exists ::env(FORWARD_DELAY_CELL)] } {
  foreach port [get_ports -quiet clk_out_*] {
    set name [get_full_name $port]
    set count 0
    # The clock's output buffer is kept by the flow, so it is freed for each insertion and kept again
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
    while { [get_property $port slack_min] < $::env(FORWARD_HOLD_MARGIN)
            && [get_property $port slack_max] > 2 * $::env(FORWARD_HOLD_MARGIN) && $count < 8 } {
      unset_dont_touch $driver
      insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell $::env(FORWARD_DELAY_CELL) \
        -buffer_name ${name}_delay -net_name ${name}_delay
      set_dont_touch $driver
      incr count
      estimate_parasitics -placement
    }
    puts [format "tree: %s delayed by %d cells, hold slack %.1f ps" $name $count [get_property $port slack_min]]
  }
}

# Repair setup and hold on the tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "tree: worst setup slack %.1f ps after repair, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_clock_skew
