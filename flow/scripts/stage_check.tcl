# Stage checks and DEF export

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
load_design $::env(CHECK_ODB) $::env(CHECK_SDC)
set block [ord::get_db_block]
set failures {}

proc fail { message } {
  global failures
  lappend failures $message
  puts "check: FAIL $message"
}

# Read the committed constraints again so that names that match nothing are told
# Budget the ports against the tree once it is built
set tree_built [expr { $stage ni { floorplan place } }]
set ::clock_tree_built $tree_built
puts "check: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)

# Constraints: every clock pin clocked, and once the chains are stitched every endpoint timed
set setup_checks { -no_clock -multiple_clock -loops -generated_clocks }
if { $stage ne "floorplan" } { lappend setup_checks -unconstrained_endpoints }
if { ![check_setup -verbose {*}$setup_checks] } { fail "check_setup found unclocked or unconstrained pins" }

# Macros: placed, fixed, legal orientation, inside the core
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  incr macros
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } { fail "macro $name is not fixed" }
  if { [$inst getOrient] ni { R0 MY MX R180 } } { fail "macro $name has orientation [$inst getOrient]" }
  set box [$inst getBBox]
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if { $x % 4 || $y % 4 } { fail "macro $name is off the 4 nm grid" }
}
puts "check: $macros macros"

# Supplies: every supply pin on the net of its name
set supply_pins 0
set loose {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if { $type ni { POWER GROUND } } { continue }
    incr supply_pins
    set net [$pin getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type || [[$pin getMTerm] getName] ne [$net getName] } {
      lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
puts "check: $supply_pins supply pins"
if { [llength $loose] } {
  fail "[llength $loose] supply pins are not on their net, such as [join [lrange $loose 0 4] {, }]"
}
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } { continue }
  if { [llength [$net getSWires]] == 0 } {
    fail "supply net [$net getName] has no grid"
  } elseif { [catch { check_power_grid -net [$net getName] } message] } {
    fail "supply net [$net getName]: $message"
  }
}

# Placement: legal, every cell placed
if { $stage ne "floorplan" } {
  set unplaced 0
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in { NONE UNPLACED } } { incr unplaced }
  }
  if { $unplaced } { fail "$unplaced instances are not placed" }
  set violations [check_placement -verbose]
  if { $violations ne "" && $violations != 0 } { fail "check_placement found $violations violations" }

}

# Report timing at placement, with ideal clocks
if { $stage eq "place" } {
  estimate_parasitics -placement
  puts [format "check: worst setup slack %.1f ps, total %.1f ps" [worst_slack -max] [total_negative_slack -max]]
}

# Report timing on the built tree, with the parasitics of the stage
if { $tree_built } {
  set_propagated_clock [all_clocks]
  switch $stage {
    cts { estimate_parasitics -placement }
    grt { estimate_parasitics -global_routing }
    default {
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $::env(RESULTS_DIR)/check_$stage.spef
      read_spef $::env(RESULTS_DIR)/check_$stage.spef
    }
  }
  puts [format "check: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Routing: every signal net routed
if { $stage in { route final } } {
  set open_nets 0
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } || [$net isSpecial] } { continue }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
    if { [$net getWire] eq "NULL" } { incr open_nets }
  }
  if { $open_nets } { fail "$open_nets signal nets have no wires" }
}

# Cells by threshold, SLVT at most 28% of the level's cells
set cells 0
set flavours { L 0 R 0 SL 0 }
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    incr cells
    dict incr flavours $flavour
  }
}
set slvt [expr { $cells ? 100.0 * [dict get $flavours SL] / $cells : 0.0 }]
puts [format "check: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $slvt]
if { $slvt > 28.0 } { fail [format "SLVT takes %.1f%% of the cells, more than 28%%" $slvt] }

write_def $::env(CHECK_DEF)
puts "check: wrote $::env(CHECK_DEF)"
if { [llength $failures] } {
  error "check: $stage of $::env(DESIGN_NAME) failed [llength $failures] checks"
}
puts "check: $stage of $::env(DESIGN_NAME) passed"
