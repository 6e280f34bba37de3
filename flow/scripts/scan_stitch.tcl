# Scan chain stitching by location

set block [ord::get_db_block]

proc is_register { master } { return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]] }
proc is_clock_gate { master } { return [string match ICG* [$master getName]] }

proc inputs_of { inst } {
  set pins {}
  foreach pin [$inst getITerms] {
    if { [$pin isInputSignal] } { lappend pins $pin }
  }
  return $pins
}

proc driver_of { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [list pin $iterm] }
  }
  return {}
}

# Trace a clock pin back to its source, through gates, buffers and clock gates
proc clock_source { iterm sources } {
  set todo [list $iterm]
  set seen {}
  set found {}
  while { [llength $todo] } {
    set todo [lassign $todo pin]
    set net [$pin getNet]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if { $driver eq "" } { continue }
    lassign $driver kind what
    if { $kind eq "port" } {
      set name $what
    } else {
      set inst [$what getInst]
      set name "[$inst getName]/[[$what getMTerm] getName]"
    }
    if { [dict exists $sources $name] } {
      lappend found [dict get $sources $name]
      continue
    }
    if { $kind eq "port" } { continue }
    set master [$inst getMaster]
    if { [$master isBlock] || [is_register $master] } { continue }
    foreach input [inputs_of $inst] {
      if { [is_clock_gate $master] && [[$input getMTerm] getName] ne "CLK" } { continue }
      lappend todo $input
    }
  }
  return [lsort -unique $found]
}

# Registers whose data comes from another domain or an asynchronous pin
proc first_stage { inst domain domains async_sources } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $depth < 4 && $net ne "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "" } { return 0 }
    lassign $driver kind what
    if { $kind eq "port" } { return [expr { $what in $async_sources }] }
    set source [$what getInst]
    set master [$source getMaster]
    if { "[$source getName]/[[$what getMTerm] getName]" in $async_sources } { return 1 }
    if { [is_register $master] } {
      if { ![dict exists $domains [$source getName]] } { return 0 }
      return [expr { [dict get $domains [$source getName]] ne $domain }]
    }
    if { ![regexp {^(BUF|INV|HB)} [$master getName]] } { return 0 }
    set net [[lindex [inputs_of $source] 0] getNet]
  }
  return 0
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } { error "scan: no port $name" }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set net [[$inst findITerm QN] getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
    connect_kept $inst QN $net
  }
  return $net
}

# Synchronizer flops placed by hand are dont_touch, which bars new connections
proc connect_kept { inst pin net } {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [$inst findITerm $pin] connect $net
  $inst setDoNotTouch $kept
}

# Centre of a port's first pin shape, or of the die where the port has none yet
proc port_centre { block name } {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  set die [$block getDieArea]
  return [list [expr { ([$die xMin] + [$die xMax]) / 2 }] [expr { ([$die yMin] + [$die yMax]) / 2 }]]
}

# Turn a chain's snake so that it ends at the register nearest the scan output.
# Its new first register is the snake's next one, so both ends lie near the
# pins; the snake's own two ends then meet in the middle of the chain, where
# shifting has a whole cycle.
proc rotate_to_port { flops x y } {
  set best 0
  set best_distance ""
  set index 0
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [concat [lrange $flops [expr { $best + 1 }] end] [lrange $flops 0 $best]]
}

# Drive a scan output from the last register, removing what held it low before
proc drive_scan_out { block name net } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } { error "scan: no port $name" }
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  set todo [expr { $old eq "NULL" ? {} : [list $old] }]
  while { [llength $todo] } {
    set todo [lassign $todo dead]
    if { [llength [$dead getBTerms]] || [llength [inputs_on $dead]] } { continue }
    foreach pin [$dead getITerms] {
      set inst [$pin getInst]
      foreach input [inputs_of $inst] {
        if { [$input getNet] ne "NULL" } { lappend todo [$input getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $dead
  }
}

proc inputs_on { net } {
  set pins {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } { lappend pins $pin }
  }
  return $pins
}

# Read the chain plan, domain:first-last, and the clock sources, domain=pin
set sources {}
foreach entry $::env(SCAN_CLOCK_SOURCES) {
  lassign [split $entry =] domain pin
  dict set sources $pin $domain
}
set async_sources [expr { [info exists ::env(SCAN_ASYNC_SOURCES)] ? $::env(SCAN_ASYNC_SOURCES) : {} }]

# Sort the scan flops by domain
set domains {}
set members {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
  set found [clock_source [$inst findITerm CLK] $sources]
  if { [llength $found] != 1 } {
    error "scan: [$inst getName] is clocked from '$found', not one domain"
  }
  dict set domains [$inst getName] [lindex $found 0]
  dict lappend members [lindex $found 0] $inst
}

# Cut each domain's snake into chains of equal length
set dbu [$block getDbUnitsPerMicron]
set band [expr { 10 * $dbu }]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] domain range
  lassign [split $range -] first last
  if { $last eq "" } { set last $first }
  if { ![dict exists $members $domain] } { error "scan: no registers in domain $domain" }
  set ordered {}
  foreach inst [dict get $members $domain] {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend ordered [list $row $key $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $item 2 }]
  set count [expr { $last - $first + 1 }]
  set total [llength $ordered]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set index [expr { $first + $chain }]
    set begin [expr { $total * $chain / $count }]
    set end [expr { $total * ($chain + 1) / $count - 1 }]
    set flops [lrange $ordered $begin $end]
    set flops [rotate_to_port $flops {*}[port_centre $block "scan_out\[$index\]"]]

    # Keep a synchronizer's first stage off the end of the chain
    set tail [lindex $flops end]
    if { [first_stage $tail $domain $domains $async_sources] } {
      for { set i [expr { [llength $flops] - 2 }] } { $i >= 0 } { incr i -1 } {
        if { ![first_stage [lindex $flops $i] $domain $domains $async_sources] } {
          set flops [concat [lreplace $flops $i $i] [list [lindex $flops $i]]]
          break
        }
      }
    }

    set net [port_net $block "scan_in\[$index\]"]
    foreach inst $flops {
      connect_kept $inst SI $net
      set net [output_net $block $inst]
    }
    drive_scan_out $block "scan_out\[$index\]" $net
    puts [format "scan: chain %2d %-10s %6d flops" $index $domain [llength $flops]]
  }
}
