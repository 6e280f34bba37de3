# Partition port budgets at the top

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  if { $default eq "" } { error "budgets: $name is not set" }
  return $default
}

set started [clock seconds]
proc progress { message } {
  puts "budgets: $message ([expr { [clock seconds] - $::started }] s)"
}

set mode [setting BUDGET_MODE]
set corner [setting BUDGET_CORNER]
set check [setting BUDGET_CHECK]
if { $check ni { setup hold } } { error "budgets: BUDGET_CHECK must be setup or hold, not $check" }
set side [expr { $check eq "setup" ? "max" : "min" }]
set partition_cell [setting BUDGET_PARTITION csi_partition]

# Read the corner's libraries and the routed top
foreach file [setting BUDGET_LIB_FILES] { read_liberty $file }
read_verilog [setting BUDGET_NETLIST]
link_design [setting BUDGET_TOP fils_csi]
read_spef [setting BUDGET_SPEF]
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_cell"] { get_full_name $cell }]]
if { ![llength $partitions] } { error "budgets: the top has no instance of $partition_cell" }
progress "$mode $corner, partitions [join $partitions { }]"

# Read the top's constraints against the built tree
set ::clock_tree_built 1
foreach file [setting BUDGET_TOP_SDC] { read_sdc $file }
set_propagated_clock [all_clocks]

# Take the derate off the clock network
# The budgets count from the mean clock arrival and carry the derate on their
# data paths only, so a derated clock would charge its early and late spread
# to them as well.
foreach type { -cell_delay -net_delay } {
  set_timing_derate -clock $type -early 1.0
  set_timing_derate -clock $type -late 1.0
}

# List the partition's ports from its first instance
set first [lindex $partitions 0]
set ports {}
foreach pin [get_pins $first/*] {
  dict set ports [string range [get_full_name $pin] [string length $first/] end] [get_property $pin direction]
}

# Partition constraints
# The partition is a Liberty cell here, so its constraints are run in a child
# interpreter whose SDC commands only record the budgets. A command that the
# recorders do not know stops the run, since it could move a budget.
proc port_pattern { pattern } {
  string map {\\ \\\\ [ \\[ ] \\]} $pattern
}

proc record_ports { args } {
  set found {}
  foreach pattern [concat {*}[lsearch -all -inline -not $args -*]] {
    set matched [lsearch -all -inline -glob [dict keys $::ports] [port_pattern $pattern]]
    if { ![llength $matched] } { error "get_ports $pattern matches no partition port" }
    lappend found {*}$matched
  }
  return $found
}

proc record_direction { direction args } {
  dict keys [dict filter $::ports value $direction]
}

proc record_clock { args } {
  set name {}
  set targets {}
  for { set index 0 } { $index < [llength $args] } { incr index } {
    set word [lindex $args $index]
    switch -- $word {
      -name { set name [lindex $args [incr index]] }
      -period { set period [lindex $args [incr index]] }
      -waveform { incr index }
      -add { }
      default { lappend targets {*}$word }
    }
  }
  if { [llength $targets] != 1 } { error "create_clock on [llength $targets] ports" }
  if { $name eq {} } { set name [lindex $targets 0] }
  set ::clock [dict create name $name period $period port [lindex $targets 0]]
}

proc record_uncertainty { args } {
  set sides { setup hold }
  if { "-setup" in $args } { set sides setup }
  if { "-hold" in $args } { set sides hold }
  set values [lsearch -all -inline -not $args -*]
  foreach name $sides { dict set ::uncertainty $name [lindex $values 0] }
}

proc record_case { value objects } {
  foreach port $objects { dict set ::held $port $value }
}

proc record_delay { direction args } {
  set sides { max min }
  set clock {}
  set positional {}
  for { set index 0 } { $index < [llength $args] } { incr index } {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -reference_pin { incr index }
      -max - -min { set sides [string range $word 1 end] }
      -add_delay - -rise - -fall - -clock_fall - -level_sensitive - -network_latency_included - -source_latency_included { }
      default { lappend positional $word }
    }
  }
  lassign $positional delay objects
  if { $clock ne [dict get $::clock name] } { error "a budget against clock '$clock', not [dict get $::clock name]" }
  foreach port $objects {
    foreach name $sides { dict set ::budget $direction $port $name $delay }
  }
}

proc read_partition_constraints { files } {
  set ::clock {}
  set ::uncertainty {}
  set ::held {}
  set ::budget {}
  set reader [interp create]
  $reader eval {
    proc unknown { args } { error "no recorder for [lindex $args 0]" }
    proc at_mean_arrival { clock } { list -clock $clock }
    rename source source_file
    # Skip the sign-off's SDC procs, whose at_mean_arrival stands above
    proc source { file } {
      if { [file tail $file] eq "sdc.tcl" } { return }
      uplevel #0 [list source_file $file]
    }
    foreach command { set_driving_cell set_load set_timing_derate } { proc $command { args } { } }
    proc get_clocks { args } { concat {*}[lsearch -all -inline -not $args -*] }
    proc get_lib_cells { args } { }
  }
  $reader alias get_ports record_ports
  $reader alias all_inputs record_direction input
  $reader alias all_outputs record_direction output
  $reader alias create_clock record_clock
  $reader alias set_clock_uncertainty record_uncertainty
  $reader alias set_case_analysis record_case
  $reader alias set_input_delay record_delay in
  $reader alias set_output_delay record_delay out
  foreach file $files {
    if { [catch { $reader eval [list source_file $file] } message] } {
      interp delete $reader
      error "budgets: $file: $message"
    }
  }
  interp delete $reader
  if { ![dict size $::clock] } { error "budgets: the partition's constraints create no clock" }
  foreach name { setup hold } {
    if { ![dict exists $::uncertainty $name] } { error "budgets: the partition's constraints give no $name uncertainty" }
  }
}

read_partition_constraints [setting BUDGET_PARTITION_SDC]
set clock_name [dict get $clock name]
set clock_port [dict get $clock port]
set period [dict get $clock period]
set margin [dict get $uncertainty $check]
progress "partition clock $clock_name on $clock_port, period $period ps, $check uncertainty $margin ps"

# Port groups
# A group takes the ports that match its pattern, and the mode times the
# groups it names. The clock port belongs to none, and a port in no group is
# reported as a fault.
set groups {}
foreach pattern [setting BUDGET_GROUPS] {
  dict set groups [string trimright $pattern *] [list $pattern]
}
dict set groups test [setting BUDGET_TEST_PINS "scan_en test_mode"]
set timed_groups [setting BUDGET_MODE_GROUPS [dict keys $groups]]
set grouped [list $clock_port]
set members {}
foreach {group patterns} $groups {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsearch -all -inline -glob [dict keys $ports] [port_pattern $pattern]]
  }
  lappend grouped {*}$names
  if { $group in $timed_groups } {
    dict set members $group [lsort -dictionary -unique $names]
  }
}
foreach group $timed_groups {
  if { ![dict exists $groups $group] } { error "budgets: the mode names group $group, which is not defined" }
}
set ungrouped [lsort -dictionary [lmap name [dict keys $ports] { if { $name in $grouped } continue; set name }]]

# Mean port register latency of the partition
# The views give the mean clock arrival at the partition's port registers
# from its clock pin, which the top's tree matched at its link registers.
set handle [open [setting BUDGET_LATENCY]]
set text [read $handle]
close $handle
if { ![regexp -line "^$clock_name ports (\\S+)" $text -> latency] } {
  error "budgets: no $clock_name port register latency in [setting BUDGET_LATENCY]"
}
progress "partition port registers at $latency ps from the clock pin"

# Pin times
# Only paths of the partition's clock are taken. A path under an exception,
# such as the bounded asynchronous reset, carries more words after its
# reconvergence pin and is left out.
source [file join [file dirname [info script]] .. flow scripts clock_groups.tcl]

proc pin_times { pin clock side } {
  set arrival {}
  set required {}
  foreach vertex [$pin vertices] {
    foreach transition { rise fall } {
      set paths [$vertex path_iterator $transition $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] (?:clk_src \S+ )?crpr_pin \S+(?: min| max)?$} [$path tag] -> name]
             || $name ne $clock } {
          continue
        }
        set time [expr { [$path arrival] * 1e12 }]
        if { abs($time) < 1e15 } {
          lappend arrival $time
        }
        set time [expr { [$path required] * 1e12 }]
        if { abs($time) < 1e15 } {
          lappend required $time
        }
      }
      $paths finish
    }
  }
  set pick [expr { $side eq "max" ? "max" : "min" }]
  set other [expr { $side eq "max" ? "min" : "max" }]
  list [expr { [llength $arrival] ? [tcl::mathfunc::$pick {*}$arrival] : "" }] \
    [expr { [llength $required] ? [tcl::mathfunc::$other {*}$required] : "" }]
}

# Measure each partition against its budgets
set rows {}
proc row { group direction instance pins budget actual slack pin verdict } {
  lappend ::rows [join [list $::mode $::corner $::check $group $direction $instance $pins $budget $actual $slack $pin $verdict] \t]
}

# Judge one pin: a fault, an idle pin (held, tied or open at the top) or the
# budget, the delay that the top leaves and the slack
proc judge_pin { instance name direction reference } {
  set pin [get_pins $instance/$name]
  set value [sta::pin_sim_logic_value $pin]

  # Compare a held port with the top's value
  if { [dict exists $::held $name] } {
    if { $value ne [dict get $::held $name] } {
      return [list fault "$name held at [dict get $::held $name] in the partition and $value at the top"]
    }
    return [list idle "$name=$value"]
  }
  if { ![dict exists $::budget $direction $name $::side] } {
    return [list fault "$name has no budget"]
  }
  set limit [dict get $::budget $direction $name $::side]

  # Turn the top's time into the delay that the budget stands for
  if { $direction eq "in" } {
    if { $value in { 0 1 } } {
      return [list idle "$name tied to $value"]
    }
    lassign [pin_times $pin $::clock_name $::side] arrival
    if { $arrival eq {} } {
      return [list fault "$name has no arrival"]
    }
    set actual [expr { $arrival - $reference }]
  } else {
    set net [get_nets -quiet -of_objects $pin]
    if { ![llength $net] || ([llength [get_pins -quiet -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]]) } {
      return [list idle "$name open"]
    }
    get_property $pin slack_$::side
    lassign [pin_times $pin $::clock_name $::side] arrival required
    if { $required eq {} } {
      return [list fault "$name has no required time"]
    }
    if { $::side eq "max" } {
      set actual [expr { $::period + $reference - $::margin - $required }]
    } else {
      set actual [expr { $reference + $::margin - $required }]
    }
  }
  set slack [expr { $::side eq "max" ? $limit - $actual : $actual - $limit }]
  list timed [list $slack $limit $actual $name]
}

sta::worst_slack_cmd $side
set top_period [get_property [get_clocks $clock_name] period]
if { abs($top_period - $period) > 0.05 } {
  error "budgets: $clock_name has a period of $top_period ps at the top and $period ps in the partition"
}
foreach instance $partitions {
  # Find the clock edge at the partition's clock pin
  set found [arrivals [list [get_pins $instance/$clock_port]]]
  set clocks [lsort -unique [lmap key [dict keys $found] { lindex $key 1 }]]
  if { $clocks ne [list $clock_name] } {
    set fault [expr { [llength $clocks] ? "clocks [join $clocks {, }] reach the clock pin" : "no rising $clock_name edge reaches the clock pin" }]
    row - - $instance [dict size $ports] - - - $clock_port $fault
    progress "$instance: $fault"
    continue
  }
  set pin_mean [nominal_mean $found [lindex [dict keys $found] 0 0] $clock_name]
  set reference [expr { $pin_mean + $latency }]
  progress [format "%s clock pin at %.1f ps, port registers at %.1f ps" $instance $pin_mean $reference]

  foreach {group names} $members {
    if { ![llength $names] } {
      row $group - $instance 0 - - - - "matches no port"
      continue
    }
    foreach direction { in out } {
      set worst {}
      set timed 0
      set faults {}
      set idle {}
      foreach name $names {
        if { ($direction eq "in") != ([dict get $ports $name] eq "input") } { continue }
        lassign [judge_pin $instance $name $direction $reference] kind result
        switch $kind {
          fault { lappend faults $result }
          idle { lappend idle $result }
          timed {
            incr timed
            if { $worst eq {} || [lindex $result 0] < [lindex $worst 0] } { set worst $result }
          }
        }
      }
      set count [expr { $timed + [llength $faults] + [llength $idle] }]
      if { $count == 0 } { continue }

      # Name the row's verdict, faults first
      set held_only [expr { ![llength $faults] && $timed == 0
                            && [llength [lsearch -all -inline -not -regexp $idle {^\S+=[01]$}]] == 0 }]
      # An output group that the top leaves open everywhere is unused there, as the
      # plan's top section says of status_; an input left open is no such case
      set open_only [expr { ![llength $faults] && $timed == 0 && $direction eq "out"
                            && [llength [lsearch -all -inline -not -regexp $idle {^\S+ open$}]] == 0 }]
      if { [llength $faults] } {
        set verdict [lindex $faults 0]
        if { [llength $faults] > 1 } { append verdict " and [expr { [llength $faults] - 1 }] more faults" }
      } elseif { $held_only } {
        set verdict "held ([join $idle {, }])"
      } elseif { $open_only } {
        set verdict "unused at the top ([join $idle {, }])"
      } elseif { $timed == 0 } {
        set verdict "no timed pin ([join $idle {, }])"
      } elseif { [lindex $worst 0] < 0 } {
        set verdict missed
      } else {
        set verdict met
      }
      if { $timed && [llength $idle] } {
        append verdict ", [llength $idle] idle ([join [lrange $idle 0 1] {, }][expr { [llength $idle] > 2 ? ", ..." : "" }])"
      }
      if { $worst eq {} } {
        row $group $direction $instance $count - - - - $verdict
      } else {
        lassign $worst slack limit actual name
        row $group $direction $instance $count $limit [format %.1f $actual] [format %.1f $slack] $name $verdict
      }
    }
  }
  if { [llength $ungrouped] } {
    row - - $instance [llength $ungrouped] - - - [lindex $ungrouped 0] "ports in no group"
  }
}

# Write the rows
set handle [open [setting BUDGET_ROWS] w]
puts $handle [join $rows \n]
close $handle
progress "[llength $rows] rows written to [setting BUDGET_ROWS]"
