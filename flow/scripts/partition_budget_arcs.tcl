# Partition budgets as timing arcs of the top's flow

# The partitions' timing views launch their outputs from port registers early
# in the cycle, so the flow saw link paths as met that took more of the cycle
# than the partition was closed to (power_valid, run R31). Each output arc now
# takes the latest arrival that the partition's output budget leaves it, and
# each input check the earliest required time of its input budget, both counted
# from the mean clock arrival at the partition's port registers, as the budget
# table counts them. Hold keeps the views' own arcs.

# Read the partition's budgets
# The partition's constraints run in a child interpreter whose SDC commands only
# record the clock, the setup uncertainty, the late derate and each port's
# largest delay.
set budget_reader [interp create]
$budget_reader eval {
  rename source source_file
  proc source { file } { if { [file tail $file] ne "sdc.tcl" } { uplevel #0 [list source_file $file] } }
  set budgets {}
  set period {}
  set margin {}
  set derate 1.0
  proc unknown { args } { }
  proc at_mean_arrival { clock } { list -clock $clock }
  proc get_ports { args } { concat {*}[lsearch -all -inline -not $args -*] }
  proc get_clocks { args } { concat {*}[lsearch -all -inline -not $args -*] }
  proc create_clock { args } { set ::period [lindex $args [expr { [lsearch $args -period] + 1 }]] }
  proc set_clock_uncertainty { args } {
    if { "-hold" ni $args } { set ::margin [lindex [lsearch -all -inline -not $args -*] 0] }
  }
  proc set_timing_derate { args } {
    if { "-late" in $args && [llength [lsearch -all -inline -not $args -*]] == 1 } {
      set ::derate [lindex $args end]
    }
  }
  proc record { direction args } {
    if { "-min" in $args } { return }
    set values {}
    for { set index 0 } { $index < [llength $args] } { incr index } {
      set word [lindex $args $index]
      if { $word in { -clock -reference_pin } } { incr index } elseif { ![string match -* $word] } { lappend values $word }
    }
    lassign $values delay ports
    foreach port $ports { dict set ::budgets $direction $port $delay }
  }
  proc set_input_delay { args } { record in {*}$args }
  proc set_output_delay { args } { record out {*}$args }
}
$budget_reader eval [list source_file $::env(PARTITION_BUDGET_SDC)]
set budget_period [$budget_reader eval { set period }]
set budget_margin [$budget_reader eval { set margin }]
set budget_derate [$budget_reader eval { set derate }]
set budget_table [$budget_reader eval { set budgets }]
interp delete $budget_reader
if { $budget_period eq {} || $budget_margin eq {} } {
  error "budget arcs: no clock period or setup uncertainty in $::env(PARTITION_BUDGET_SDC)"
}

# Mean clock arrival at the port registers from the partition's clock pin
set budget_file [open $::env(PARTITION_LATENCY)]
regexp -line {^core_clk ports (\S+)} [read $budget_file] -> budget_latency
close $budget_file

# Assign each partition's arcs at the slow corner
set budget_scene [expr { [info exists ::env(PARTITION_BUDGET_SCENE)] ? $::env(PARTITION_BUDGET_SCENE) : "slow" }]
set budget_count 0
set budget_unread 0
foreach partition [get_cells -quiet -filter "ref_name == csi_partition"] {
  set clock_pin [get_pins [get_full_name $partition]/core_clk]
  dict for {port delay} [dict get $budget_table out] {
    foreach pin [get_pins -quiet [get_full_name $partition]/$port] {
      set arrival [expr { ($budget_latency + $budget_period - $budget_margin - $delay) / $budget_derate }]
      set_assigned_delay -cell -max -scene $budget_scene -from $clock_pin -to $pin $arrival
      incr budget_count
    }
  }
  dict for {port delay} [dict get $budget_table in] {
    # The test controls change only while the clocks stand, and sign-off holds them
    if { $port in { scan_en test_mode } } { continue }
    foreach pin [get_pins -quiet [get_full_name $partition]/$port] {
      if { [get_full_name $pin] eq [get_full_name $clock_pin] } { continue }
      set required [expr { $budget_period - $budget_margin - $budget_latency - $delay }]
      # Inputs that the partition leaves unread have no check
      if { ![llength [get_timing_edges -from $clock_pin -to $pin]] } {
        incr budget_unread
        continue
      }
      set_assigned_check -setup -max -scene $budget_scene -from $clock_pin -to $pin $required
      incr budget_count
    }
  }
}
puts "budget arcs: $budget_count partition arcs at their budgets ($budget_unread unread inputs), port registers at $budget_latency ps"
