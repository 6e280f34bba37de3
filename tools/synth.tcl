# Synthesis for one level

proc env_or { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

set design $::env(DESIGN_NAME)
set netlist $::env(SYNTH_OUTPUT)
set reports [file dirname $netlist]
file mkdir $reports
puts "synth: $design -> $netlist"

set_thread_count [env_or NUM_CORES 8]

# Read the slow corner, macros last
read_liberty -dont_use [env_or DONT_USE_CELLS] {*}[env_or SYNTH_LIB_FILES]
set_tie_cells -high [env_or TIEHI_CELL_AND_PORT] -low [env_or TIELO_CELL_AND_PORT]

# Price leakage so that SLVT stays a minority
set_layout_estimate -figures [list leak_price [env_or SYNTH_LEAK_PRICE 0.04]]

# Keep every register of the RTL and its polarity. Adders, products and chains
# that the RTL writes out by hand are read back and built as whole trees, which
# took the partition's placed worst slack from -248 ps to -166 ps.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild [env_or SYNTH_REBUILD "adders products chains"]

# Gate every enabled register bank of 8 bits or more. The flow bars the
# clock gates from its own repair, so synthesis frees the one it places.
set clock_gate [env_or SYNTH_CLOCK_GATE_CELL]
if { $clock_gate ne "" } {
  unset_dont_use $clock_gate
  set_clock_gating -cells $clock_gate -min_bits [env_or SYNTH_CLOCK_GATE_MIN_BITS 8]
  # The registers behind the RTL's own gates get no second one
  set except [env_or SYNTH_CLOCK_GATE_EXCEPT]
  if { $except ne "" } { set_clock_gating -except $except }
}

# Read the sources
set rtl_options {}
foreach dir [env_or VERILOG_INCLUDE_DIRS] { lappend rtl_options -include $dir }
foreach module [env_or SYNTH_BLACKBOXES] { lappend rtl_options -blackbox $module }
read_rtl -top $design {*}$rtl_options {*}[env_or VERILOG_FILES]

# The constraints may source the sign-off helper
read_sdc -read_dir [env_or SDC_HELPER_DIR /opt/signoff] $::env(SDC_FILE)

# Write the inner stages for the equivalence check, which leaves the netlist as it is
set synth_options {}
set stages [env_or SYNTH_STAGES]
if { $stages ne "" } { lappend synth_options -stages $stages }
synthesize -effort [env_or SYNTH_EFFORT medium] {*}$synth_options

# Write the equivalence hints that the inferred clock gates need
if { $stages ne "" && $clock_gate ne "" } { write_hints $stages/hints }

report_results > $reports/$design.results.txt
report_cell_usage > $reports/$design.cells.txt
report_checks -path_count 20 > $reports/$design.timing.txt
write_netlist $netlist
puts "synth: wrote $netlist"
