# Placement hook: scan chains and port buffers

source $::env(FLOW_REPO)/flow/scripts/scan_stitch.tcl

# Buffer the ports that port buffering passed by
# It leaves a port alone where the kept reset and lock synchronizers sit on its net, and
# sign-off wants a buffer at every port that switches.
set block [ord::get_db_block]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { [$bterm getSigType] in { POWER GROUND } || $name in $clock_sources || $net eq "NULL" } { continue }
  set iterms [$net getITerms]
  if { ![llength $iterms] } { continue }
  if { [llength $iterms] == 1 && [llength [$net getBTerms]] == 1 } {
    set master [[[lindex $iterms 0] getInst] getMaster]
    if { [string match BUF* [$master getName]] } { continue }
  }
  # Free the kept cells on the net for the insertion, and keep them again
  set kept {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend kept $inst
    }
  }
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer -net_name port_net
  foreach inst $kept { $inst setDoNotTouch 1 }
  lappend buffered $name
}
puts "ports: [llength $buffered] ports buffered after port buffering: [join $buffered {, }]"

# Keep repair off the input ports' nets, where the level asks for it
# Setup repair on the top's reset path hung an AND gate on core_rst_n beside its port buffer, which
# the sign-off's electrical check failed (run R35).
set kept_ports 0
foreach bterm [expr { [info exists ::env(KEEP_PORT_NETS)] && $::env(KEEP_PORT_NETS) ? [$block getBTerms] : {} }] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in { POWER GROUND } || $net eq "NULL" } { continue }
  if { [$bterm getName] in $clock_sources || [llength [$net getITerms]] != 1 } { continue }
  set load [[lindex [$net getITerms] 0] getInst]
  if { ![string match BUF* [[$load getMaster] getName]] } { continue }
  $net setDoNotTouch 1
  incr kept_ports
}
puts "ports: $kept_ports input port nets kept from repair"

# Repair the test_mode net as well
# Where the flow's constraints hold test_mode at 0 (TEST_MODE_HELD), repair sees no transition on its cone,
# and an inverter was left driving two far reset muxes at 325 ps of slew against 320.
set test_mode [get_ports -quiet test_mode]
if { [llength $test_mode] && [info exists ::env(TEST_MODE_HELD)] && $::env(TEST_MODE_HELD) } {
  unset_case_analysis $test_mode
  estimate_parasitics -placement
  repair_design
  set_case_analysis 0 $test_mode
}
