# Timing repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_2_route.odb 5_1_grt.sdc
file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# Route again the nets that the router left with violations, which would also stop
# the extraction
proc route_faulty_nets { } {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
  set faulty {}
  if { [file exists $report] } {
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      foreach {match name} [regexp -all -inline {net:([^ ]+)} $line] { dict set faulty $name 1 }
    }
    close $stream
  }
  if { ![dict size $faulty] } { return }
  puts "eco: routing again [dict size $faulty] nets with violations: [join [lrange [dict keys $faulty] 0 9] {, }]"
  foreach name [dict keys $faulty] {
    set net [[ord::get_db_block] findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $report -verbose 1
}

# Time the routed wires against the committed constraints
proc extract_for_timing { } {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
route_faulty_nets
extract_for_timing
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: worst setup slack %.1f ps, hold %.1f ps before repair" $setup_before $hold_before]

# The repair leaves hold misses at output ports whose last gate feeds the port
# buffer straight (the reset-forced handshakes). Put a delay cell ahead of each
# such port buffer, at most three a port, until the port meets hold with the
# repair's margin. A port whose setup slack can't pay for a delay cell gets its
# port buffer and last gate moved to a slower threshold voltage instead, one
# step at a time while its setup slack stays positive: in the partition, rst_n
# reaches these ports through the same gate, and one delay cell for a 0.2 ps
# hold miss took its setup to -21.9 ps.
proc slower_master { master } {
  foreach {faster slower} {_SL _R _R _L} {
    if { [regsub "_ASAP7_75t${faster}\$" $master "_ASAP7_75t${slower}" name] } {
      set twin [[ord::get_db] findMaster $name]
      if { $twin ne "NULL" } { return $twin }
    }
  }
  return NULL
}
proc slow_output_path { port } {
  set swapped 0
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  set cells [list [get_cells -of_objects $driver]]
  set inputs [get_pins -of_objects [lindex $cells 0] -filter "direction == input"]
  if { [llength $inputs] == 1 } {
    lappend cells [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]]
  }
  foreach cell $cells {
    while { 1 } {
      set inst [sta::sta_to_db_inst $cell]
      set twin [slower_master [[$inst getMaster] getName]]
      set hold [get_property [lindex [find_timing_paths -path_delay min -to $port] 0] slack]
      if { $twin eq "NULL" || $hold >= $::env(ECO_HOLD_MARGIN) } { break }
      set master [$inst getMaster]
      $inst swapMaster $twin
      set setup [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] slack]
      if { $setup < 0 } {
        $inst swapMaster $master
        break
      }
      incr swapped
    }
  }
  return $swapped
}
proc mend_output_hold { } {
  set mended 0
  set slowed 0
  for { set round 1 } { $round <= 3 } { incr round } {
    set ports {}
    foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set port [get_ports -quiet $name]
      if { [llength $port] && [get_property $port direction] eq "output" } { lappend ports $port }
    }
    if { ![llength $ports] } { break }
    foreach port $ports {
      set port_name [get_full_name $port]
      set setup [find_timing_paths -path_delay max -to $port]
      if { [llength $setup] && [get_property [lindex $setup 0] slack] < $::env(ECO_HOLD_SETUP_ROOM) } {
        incr slowed [slow_output_path $port]
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
      if { [llength $driver] != 1 } { error "eco: output $port_name has no single driver" }
      set buffer_input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      if { [llength $buffer_input] != 1 } { continue }
      set label [regsub -all {[^A-Za-z0-9_]} $port_name _]
      insert_buffer -load_pins [list [get_full_name $buffer_input]] -buffer_cell $::env(ECO_HOLD_CELL) \
        -buffer_name ${label}_hold_delay -net_name ${label}_hold_delay
      incr mended
    }
    estimate_parasitics -placement
  }
  puts "eco: $mended delay cells ahead of output port buffers for hold, $slowed cells at a slower threshold voltage"
}
# One round: repair slew and load, then hold and setup, and route only what
# changed. Output ports get their delay cells first, so that the hold repair
# does not spend buffers and resizes on them. test_mode is freed for the repair
# of slew and load, since its cone switches in the shift mode while the flow's
# constraints hold it at 0.
proc eco_round { round } {
  global_route -start_incremental
  set test_mode [get_ports -quiet test_mode]
  if { [llength $test_mode] } { unset_case_analysis $test_mode }
  repair_design -verbose
  if { [llength $test_mode] } { set_case_analysis 0 $test_mode }
  if { [worst_slack -min] < 0 } {
    mend_output_hold
  }
  if { [worst_slack -min] < 0 } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  }
  if { [worst_slack -max] < 0 } {
    repair_timing -setup -verbose
  }

  # Repair slew once more where asked. Hold repair puts weak delay cells ahead
  # of memory pins, and one of them drove 16 fF at 0.38 ns of slew (R32).
  if { [info exists ::env(ECO_REPAIR_AFTER_HOLD)] && $::env(ECO_REPAIR_AFTER_HOLD) } {
    if { [llength $test_mode] } { unset_case_analysis $test_mode }
    repair_design -verbose
    if { [llength $test_mode] } { set_case_analysis 0 $test_mode }
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  route_faulty_nets
  extract_for_timing
  puts [format "eco: round %d ends at setup slack %.1f ps, hold %.1f ps" $round [worst_slack -max] [worst_slack -min]]
}

# Rerouting moves slack a little, so a second round takes what the first left
for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  if { [worst_slack -max] >= 0 && [worst_slack -min] >= 0 } { break }
  eco_round $round
}

puts [format "eco: worst setup slack %.1f ps, hold %.1f ps after repair" [worst_slack -max] [worst_slack -min]]
if { ![design_is_routed] } {
  error "eco: the repaired layout has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
