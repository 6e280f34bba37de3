# Partition abstract and timing view

# Read the committed constraints without their driving cells
# The timing model would count the clock port's driving cell into every arc, and
# set_drive does not take it off again, so the views read a copy without it.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
file mkdir $views
set corner [lindex $::env(CORNERS) 0]
set source [open $::env(SDC_FILE)]
set constraints $views/views_$corner.sdc
set copy [open $constraints w]
foreach line [split [read $source] "\n"] {
  if { ![regexp {^\s*set_driving_cell\M} $line] } { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -corner $corner $views/$::env(DESIGN_NAME)_$corner.lib
puts "views: wrote $views/$::env(DESIGN_NAME)_$corner.lib"

# Mean clock arrival at the partition's port registers from its clock pin, which
# the top's tree matches at its link registers
source $::env(FLOW_REPO)/flow/scripts/clock_groups.tcl
index_registers
set ports [port_registers]
set latency [nominal_mean [arrivals $ports] $corner core_clk]
if { $latency eq {} } { error "views: no core_clk arrival at the port registers at $corner" }
set handle [open $views/$::env(DESIGN_NAME)_$corner.latency w]
puts $handle "# Mean core_clk arrival at the port registers from the clock pin, ps, at $corner (partition_views.tcl)"
puts $handle [format "core_clk ports %.1f %d" $latency [llength $ports]]
close $handle
puts [format "views: wrote %s, %d port registers at %.1f ps" $views/$::env(DESIGN_NAME)_$corner.latency \
  [llength $ports] $latency]
if { $::env(VIEWS_LEF) } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  puts "views: wrote $views/$::env(DESIGN_NAME).lef"
}

# Supply pins in pieces, one for each of the partition's own M5 straps
# A drop analysis of the top feeds each pin shape at its middle, so the whole
# M6 strap would take the partition's current at one point. Each piece reaches
# halfway to the next M5 strap of its net, where the partition's own current
# rises to the pin, and the top's M7 straps cross the pieces away from their ends.
proc strap_centres { net layer } {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $layer } { continue }
      if { [$box getDY] * 2 < [$core dy] } { continue }
      lappend centres [expr { ([$box xMin] + [$box xMax]) / 2.0 / $unit }]
    }
  }
  lsort -real -unique $centres
}

if { $::env(VIEWS_LEF) } {
  set lef $views/$::env(DESIGN_NAME).lef
  set bounds {}
  foreach net { VDD VSS } {
    set centres [strap_centres $net M5]
    if { [llength $centres] < 2 } { error "views: $net has no M5 straps to cut its pins at" }
    dict set bounds $net [lmap left [lrange $centres 0 end-1] right [lrange $centres 1 end] { expr { ($left + $right) / 2.0 } }]
  }
  set handle [open $lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set pin {}
  set layer {}
  set pieces 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      END { if { [lindex $words 1] eq $pin } { set pin {} } }
    }
    if { $pin ni { VDD VSS } || $layer ne "M6" || [lindex $words 0] ne "RECT" } {
      lappend out $line
      continue
    }
    lassign [lrange $words 1 4] x1 y1 x2 y2
    if { $x2 - $x1 < $y2 - $y1 } { error "views: $pin has an upright M6 shape at $x1 $y1" }
    set indent [string range $line 0 [expr { [string first RECT $line] - 1 }]]
    set start $x1
    foreach cut [concat [dict get $bounds $pin] $x2] {
      if { $cut <= $start + 1e-6 } { continue }
      set stop [expr { min($cut, $x2) }]
      lappend out [format "%sRECT %.4f %s %.4f %s ;" $indent $start $y1 $stop $y2]
      incr pieces
      set start $stop
      if { $stop >= $x2 - 1e-6 } { break }
    }
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "views: cut the supply straps of $lef into $pieces pieces"
}
