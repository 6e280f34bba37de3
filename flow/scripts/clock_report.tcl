# Clock insertion delay and skew of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_REPO)/flow/scripts/clock_groups.tcl

# Read a setting from the environment, or take its default
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  return $default
}

# Load the routed level with its tree propagated and the committed constraints
set ::clock_tree_built 1
load_design [setting REPORT_ODB 6_final.odb] [setting REPORT_SDC 1_2_yosys.sdc]
set_propagated_clock [all_clocks]
set parasitics [setting REPORT_PARASITICS $::env(RESULTS_DIR)/6_final.spef]
if { $parasitics in { placement global_routing } } {
  estimate_parasitics -$parasitics
} elseif { [file exists $parasitics] } {
  read_spef $parasitics
} else {
  error "clock: no parasitics, $parasitics is missing"
}
set out [setting REPORT_DIR $::env(REPORTS_DIR)]
file mkdir $out

# The plan allows 30 ps of residual skew at the port registers: those at the partition's ports, and at
# the top those at each partition's data pins, which are balanced to the partition's clock
set port_skew_limit 30.0

# Group the clock pins of registers and macros
set block [ord::get_db_block]
set register_pins [index_registers]
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    if { [get_property $pin direction] eq "input" && [get_property $pin is_clock] } { lappend macro_pins $pin }
  }
}

# The level's port registers, and each partition's link registers
set groups [list registers $register_pins macros $macro_pins ports [port_registers]]
set checked {ports}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "csi_partition" } { continue }
  set checked [lsearch -all -inline -not $checked ports]
  lappend groups "link [$inst getName]" [link_registers $inst]
  lappend checked "link [$inst getName]"
}
set failures {}
foreach {group pins} $groups {
  puts "clock: $group, [llength $pins] clock pins"
  if { $group in $checked && ![llength $pins] } { lappend failures "no registers found for $group" }
}

sta::find_timing
# Sum up a group by scene and clock: earliest early, mean and spread of the underated arrival, latest late.
# The plan's derates are the same early and late, so the underated arrival is the mean of the two, and the
# skew leaves the derate to the timing checks, as the plan's budgets do.
proc summary { found } {
  set groups {}
  dict for {key value} $found {
    lassign $key scene clock
    dict lappend groups [list $scene $clock] [list [dict get $value min] [dict get $value max]]
  }
  set rows {}
  dict for {key values} $groups {
    set early [lmap value $values { lindex $value 0 }]
    set late [lmap value $values { lindex $value 1 }]
    set nominal [lmap value $values { expr { ([lindex $value 0] + [lindex $value 1]) / 2.0 } }]
    set mean [expr { [tcl::mathop::+ {*}$nominal] / [llength $nominal] }]
    set spread [expr { [tcl::mathfunc::max {*}$nominal] - [tcl::mathfunc::min {*}$nominal] }]
    lappend rows [list {*}$key [llength $late] [tcl::mathfunc::min {*}$early] $mean \
      [tcl::mathfunc::max {*}$late] $spread]
  }
  return [lsort -index 0 [lsort -index 1 $rows]]
}

# Name the loaded corners, and fail on one that no arrival was found for rather than report it empty
set scenes {}
foreach scene [sta::scenes] {
  if { [catch { $scene name } name] } { set name $scene }
  lappend scenes $name
}
set found [arrivals $register_pins]
set seen [lsort -unique [lmap key [dict keys $found] { lindex $key 0 }]]
foreach scene $scenes {
  if { $scene ni $seen } {
    lappend failures "no register clock arrival at $scene, which wants a session of its own (CORNERS=$scene)"
  }
}

# Write a row for each scene, clock and group
set name [join $scenes _]
set report [open $out/clocks_$name.txt w]
puts $report "Clock insertion delay of $::env(DESIGN_NAME) in ps, from the clock source"
puts $report "Min is the earliest early arrival and max the latest late one. Mean and skew are taken on the"
puts $report "arrival without derate, the mean of the early and the late one."
puts $report "Port register groups are held to $port_skew_limit ps: [join $checked {, }].\n"
puts $report [format "%-8s %-10s %-18s %7s %8s %8s %8s %8s" scene clock pins count min mean max skew]
set arrivals_of {}
foreach {group pins} $groups {
  if { $group ne "registers" } { set found [arrivals $pins] }
  dict set arrivals_of $group $found
  foreach row [summary $found] {
    lassign $row scene clock count early mean late spread
    set line [format "%-8s %-10s %-18s %7d %8.1f %8.1f %8.1f %8.1f" $scene $clock $group $count $early $mean \
      $late $spread]
    puts $report $line
    puts "clock: $line"
    if { $group in $checked && $spread > $port_skew_limit } {
      lappend failures [format "%s of %s at %s: skew %.1f ps, more than %.0f ps" $clock $group $scene $spread \
        $port_skew_limit]
    }
  }
}
# Hold each partition's link registers to the mean arrival at the partition's own port registers, its
# pin's arrival and the mean that the partition's report gives for the same corner
set partition_reports [setting REPORT_PARTITION_DIR ""]
foreach scene [expr { $partition_reports eq "" ? {} : $scenes }] {
  set file $partition_reports/clocks_$scene.txt
  set inner {}
  if { [file exists $file] } {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if { [regexp {^(\S+)\s+core_clk\s+ports\s+\d+\s+\S+\s+(\S+)} $line -> at mean] && $at eq $scene } {
        set inner $mean
      }
    }
    close $handle
  }
  if { $inner eq {} } {
    lappend failures "no port register mean of the partition at $scene in $file"
    continue
  }
  foreach {group pins} $groups {
    if { ![string match "link *" $group] } { continue }
    set partition [lindex $group 1]
    set key [list $scene core_clk $partition/core_clk]
    set pin_arrivals [arrivals [get_pins $partition/core_clk]]
    set residuals {}
    if { [dict exists $pin_arrivals $key] } {
      set pin_arrival [dict get $pin_arrivals $key]
      set reference [expr { ([dict get $pin_arrival min] + [dict get $pin_arrival max]) / 2.0 + $inner }]
      dict for {pin_key value} [dict get $arrivals_of $group] {
        if { [lindex $pin_key 0] ne $scene } { continue }
        lappend residuals [expr { ([dict get $value min] + [dict get $value max]) / 2.0 - $reference }]
      }
    }
    if { ![llength $residuals] } {
      lappend failures "no core_clk arrival at $partition/core_clk or its link registers at $scene"
      continue
    }
    set worst [tcl::mathfunc::max {*}[lmap residual $residuals { expr { abs($residual) } }]]
    set mean [expr { [tcl::mathop::+ {*}$residuals] / [llength $residuals] }]
    set line [format "%s %s against the partition's port registers at %.1f ps: %+.1f ps on average,\
      %.1f ps at worst" $scene $group $reference $mean $worst]
    puts $report $line
    puts "clock: $line"
    if { $worst > $port_skew_limit } {
      lappend failures [format "%s at %s: residual skew %.1f ps, more than %.0f ps" $group $scene $worst \
        $port_skew_limit]
    }
  }
}

# Hold each forwarded clock to the mean arrival at its interface's port registers
set phase_limit [setting FORWARDED_CLOCK_TOLERANCE 30]
foreach scene [expr { [setting FORWARDED_CLOCKS ""] eq "" ? {} : $scenes }] {
  foreach row [forwarded_phases $scene] {
    lassign $row port prefix count phase
    if { !$count || $phase eq {} } {
      lappend failures "no core_clk arrival at $port or at the $count registers of ${prefix}* at $scene"
      continue
    }
    set line [format "%s %s leaves %+.1f ps from the mean of its %d ${prefix}* port registers, within %.0f ps" \
      $scene $port $phase $count $phase_limit]
    puts $report $line
    puts "clock: $line"
    if { abs($phase) > $phase_limit } {
      lappend failures [format "%s at %s: %+.1f ps from its interface's port registers, more than %.0f ps" \
        $port $scene $phase $phase_limit]
    }
  }
}

foreach failure $failures {
  puts $report "FAIL $failure"
  puts "clock: FAIL $failure"
}
close $report

# Keep the timer's own summary beside it
set timer_report $out/clock_skew_$name.txt
report_clock_latency -digits 1 > $timer_report
report_clock_skew -setup -digits 1 >> $timer_report
report_clock_skew -hold -digits 1 >> $timer_report
puts "clock: wrote $out/clocks_$name.txt and $timer_report"
if { [llength $failures] } {
  error "clock: [llength $failures] failures"
}
