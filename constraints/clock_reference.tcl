# Interface clock reference

# Return the clock pins of one interface's port registers: the first registers behind
# its inputs and the last ones ahead of its outputs
proc interface_clock_pins { ports } {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]

  # Walk with the timer's fan-out and fan-in, under either name
  set fanout [expr { [llength [info commands all_fanout]] ? "all_fanout" : "get_fanout" }]
  set fanin [expr { [llength [info commands all_fanin]] ? "all_fanin" : "get_fanin" }]
  set clock_pins {}
  if { [llength $inputs] } {
    foreach pin [$fanout -from $inputs -endpoints_only -flat] {
      lappend clock_pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    }
  }
  if { [llength $outputs] } {
    foreach pin [$fanin -to $outputs -startpoints_only -flat] {
      if { [get_property $pin is_port] } { continue }
      lappend clock_pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    }
  }
  if { ![llength $clock_pins] } { error "interface_clock_pins: no port register behind $ports" }
  return [lsort -unique $clock_pins]
}

# Return the underated arrival of a clock's rising edge at a pin, midway between early
# and late, in the timer's unit, at the first corner found; empty if none arrives
proc nominal_clock_arrival { pin clock } {
  set times {}
  set corner {}
  foreach vertex [$pin vertices] {
    foreach side { min max } {
      set paths [$vertex path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> at name] || $name ne $clock } {
          continue
        }
        if { $corner eq {} } { set corner $at }
        if { $at eq $corner } { lappend times [$path arrival] }
      }
      $paths finish
    }
  }
  if { ![llength $times] } { return {} }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]
}

# Return the mean arrival at an interface's port registers and the register nearest it,
# as {mean pin}, or an empty list where the clock reaches none of them
proc interface_mean { clock ports } {
  sta::find_timing
  set nominal {}
  foreach pin [interface_clock_pins $ports] {
    set arrival [nominal_clock_arrival $pin $clock]
    if { $arrival ne {} } { lappend nominal [list $arrival $pin] }
  }
  if { ![llength $nominal] } { return {} }
  set mean [expr { [tcl::mathop::+ {*}[lmap entry $nominal { lindex $entry 0 }]] / [llength $nominal] }]
  set nearest [lindex [lsort -real -index 0 [lmap entry $nominal {
    list [expr { abs([lindex $entry 0] - $mean) }] [lindex $entry 1]
  }]] 0 1]
  return [list $mean $nearest]
}

# Return '-clock CLOCK -reference_pin PIN' for the port register of an interface nearest
# the mean of its port registers, or '-clock CLOCK' before the tree is built. With several
# corners loaded, the first corner that reaches the registers sets the choice.
proc interface_reference { clock ports } {
  if { ![info exists ::clock_tree_built] || !$::clock_tree_built } { return [list -clock $clock] }
  set found [interface_mean $clock $ports]
  if { ![llength $found] } { return [list -clock $clock] }
  return [list -clock $clock -reference_pin [lindex $found 1]]
}
