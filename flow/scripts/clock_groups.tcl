# Register groups and clock arrivals, shared by the clock report, the partition's
# views and the top's tree

# Index the registers by instance name in ::register_of (their clock pin and its name), and
# return their clock pins; a macro or a hardened block is no register
proc index_registers {} {
  set ::register_of {}
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } { continue }
    lappend pins $pin
    dict set ::register_of [$inst getName] [list $pin [get_property $pin lib_pin_name]]
  }
  return $pins
}

# Walk from nets through logic to the first registers, forward to their data pins or back to their outputs.
# The walk stops at clock gates and macros, because the timer's own fan-in would run on through the
# clock tree into the enable logic of every gated register.
proc registers_from { nets forward } {
  set register_of $::register_of
  set found {}
  set seen {}
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } { continue }
      set inst [$iterm getInst]
      set name [$inst getName]
      if { [dict exists $register_of $name] } {
        lassign [dict get $register_of $name] pin clock_pin
        if { !$forward || [[$iterm getMTerm] getName] ne $clock_pin } { dict set found $name $pin }
        continue
      }
      set master [$inst getMaster]
      if { [$master isBlock] || [string match ICG* [$master getName]] } { continue }
      foreach other [$inst getITerms] {
        if { $forward ? [$other isOutputSignal] : [$other isInputSignal] } { lappend nets [$other getNet] }
      }
    }
  }
  return [dict values $found]
}

# Collect the arrival of each clock's rising edge at each pin, by scene, in ps
proc arrivals { pins } {
  set found {}
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach transition { rise fall } {
        foreach min_max { min max } {
          set paths [$vertex path_iterator $transition $min_max]
          while { [$paths has_next] } {
            set path [$paths next]
            if { ![regexp {^\S+ (\S+) \S+ (\S+) (\^|v) \(clock prop\)} [$path tag] -> scene clock edge] } {
              continue
            }
            if { $edge ne "^" } { continue }
            set arrival [expr { [$path arrival] * 1e12 }]
            set key [list $scene $clock [get_full_name $pin]]
            if { ![dict exists $found $key $min_max] } {
              dict set found $key $min_max $arrival
            } elseif { $min_max eq "max" } {
              dict set found $key max [expr { max([dict get $found $key max], $arrival) }]
            } else {
              dict set found $key min [expr { min([dict get $found $key min], $arrival) }]
            }
          }
          $paths finish
        }
      }
    }
  }
  return $found
}


# The registers at the level's ports, but the clocks, scan and test pins
proc port_registers {} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
  }
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in { POWER GROUND } || [regexp {^(scan_|test_)} $name] || $name in $clock_sources } {
      continue
    }
    if { [$bterm getIoType] eq "INPUT" } { lappend inputs [$bterm getNet] } else { lappend outputs [$bterm getNet] }
  }
  return [lsort -unique [concat [registers_from $inputs 1] [registers_from $outputs 0]]]
}

# The top's registers at a partition's data pins
proc link_registers { inst } {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [regexp {^(scan_|test_|rst_n|core_clk)} [[$iterm getMTerm] getName]] } { continue }
    if { [$iterm isInputSignal] } { lappend outputs [$iterm getNet] }
    if { [$iterm isOutputSignal] } { lappend inputs [$iterm getNet] }
  }
  return [lsort -unique [concat [registers_from $inputs 1] [registers_from $outputs 0]]]
}

# Mean of the underated arrival, the mean of the early and the late one, over the
# arrivals found at one scene for one clock; empty if there are none
proc nominal_mean { found scene clock } {
  set values {}
  dict for {key value} $found {
    if { [lindex $key 0] ne $scene || [lindex $key 1] ne $clock } { continue }
    if { ![dict exists $value min] || ![dict exists $value max] } { continue }
    lappend values [expr { ([dict get $value min] + [dict get $value max]) / 2.0 }]
  }
  if { ![llength $values] } { return {} }
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# The registers at the ports of one interface, named by their prefix
proc interface_registers { prefix } {
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match ${prefix}* [$bterm getName]] } { continue }
    if { [$bterm getIoType] eq "INPUT" } { lappend inputs [$bterm getNet] } else { lappend outputs [$bterm getNet] }
  }
  return [lsort -unique [concat [registers_from $inputs 1] [registers_from $outputs 0]]]
}

# Phase of each forwarded clock against the mean arrival at its interface's port registers, at one
# scene: a list of {port prefix registers phase} in ps, the phase empty where no arrival was found.
# At the port the clock is the generated one, whose latency mixes the scenes of a session that
# holds several. Such a session takes the core_clk arrival at the port's driver instead (at = driver),
# which leaves out the last wire.
proc forwarded_phases { scene { at port } } {
  set rows {}
  foreach entry $::env(FORWARDED_CLOCKS) {
    lassign [split $entry :] port prefix
    set registers [interface_registers $prefix]
    set mean [nominal_mean [arrivals $registers] $scene core_clk]
    set pin [sta::get_port_pin_error port [get_ports $port]]
    set clock $port
    if { $at eq "driver" } {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set clock core_clk
    }
    set leaving [nominal_mean [arrivals $pin] $scene $clock]
    set phase {}
    if { $mean ne {} && $leaving ne {} } { set phase [expr { $leaving - $mean }] }
    lappend rows [list $port $prefix [llength $registers] $phase]
  }
  return $rows
}
