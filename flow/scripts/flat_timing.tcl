# Flat timing of the top with its partitions

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  if { $default eq "" } { error "flat: $name is not set" }
  return $default
}

set out [setting FLAT_REPORT_DIR]
set path_count [setting FLAT_PATH_COUNT 20]
file mkdir $out
set started [clock seconds]
proc progress { message } {
  puts "flat: $message ([expr { [clock seconds] - $::started }] s)"
}

# Read the corner's libraries and both netlists
foreach file [setting FLAT_LIB_FILES] { read_liberty $file }
foreach file [setting FLAT_NETLISTS] { read_verilog $file }
link_design fils_csi
set partitions [get_cells -filter "ref_name == csi_partition"]
set partition_names [lmap cell $partitions { get_full_name $cell }]
if { ![llength $partitions] } { error "flat: the top has no instance of csi_partition" }
progress "linked, partitions [join $partition_names { }]"

# Annotate each level with its own extraction
read_spef [setting FLAT_TOP_SPEF]
foreach name $partition_names { read_spef -path $name [setting FLAT_PARTITION_SPEF] }
progress "parasitics read"

# Find drivers left without parasitics
# A driver that is unconnected, or whose net has no load (an unused carry
# output of a full adder, for example), is in no SPEF and is left out. A net
# that leaves its level through a port counts as loaded, because its loads are
# on the other side of the port.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  if { ![regexp {^\s+(\S+)\s*$} $line -> name] } { continue }
  if { [llength [get_ports -quiet $name]] } {
    lappend unannotated $name
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    lappend unannotated $name
    continue
  }
  # OpenSTA gives NULL for the net of a pin that has none, where the router gives nothing
  set net [get_nets -quiet -of_objects $pin]
  if { ![llength $net] || $net eq "NULL" } {
    incr unloaded
    continue
  }
  set net_name [get_full_name $net]
  set others [llength [get_pins -quiet -of_objects $net]]
  if { $others > 1 || [llength [get_pins -quiet $net_name]] || [llength [get_ports -quiet $net_name]] } {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
set report [open $out/annotation.txt w]
puts $report $annotation
puts $report "Drivers without a load: $unloaded"
puts $report "Loaded drivers without parasitics: [llength $unannotated]"
foreach name $unannotated { puts $report "  $name" }
close $report
progress "[llength $unannotated] loaded drivers without parasitics, $unloaded without a load"

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
foreach file [setting FLAT_SDC_FILES] {
  progress "reading $file"
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Derate the partitions' memories
# The top's constraints derate only the memory cells that the top itself uses.
# Derate every memory cell in the design as csi_partition.sdc does, because
# their views are typical only.
set memories [lsort -unique [lmap cell [get_cells -hierarchical -filter "ref_name =~ fake*"] { get_property $cell ref_name }]]
foreach memory $memories {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}
progress "memory derates on [join $memories {, }]"

# Record gaps in the constraints
check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks > $out/check_setup.txt

# Report the worst paths of the whole design
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -format end > $out/setup_endpoints.txt
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -format end > $out/hold_endpoints.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
progress "worst paths written"

# Write the slack figures
proc slack_figure { value } {
  if { abs($value) > 1e20 } { return none }
  return [format %.1f $value]
}

proc violators { side } {
  set count 0
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if { [get_property $end slack] < 0 } { incr count }
  }
  return $count
}

set result [open $out/result.txt w]
puts $result "mode [setting FLAT_MODE]"
puts $result "corner [setting FLAT_CORNER]"
puts $result "partitions [llength $partitions]"
puts $result "unannotated [llength $unannotated]"
puts $result "setup_wns [slack_figure [worst_slack -max]]"
puts $result "setup_tns [slack_figure [total_negative_slack -max]]"
puts $result "setup_violators [violators max]"
puts $result "hold_wns [slack_figure [worst_slack -min]]"
puts $result "hold_tns [slack_figure [total_negative_slack -min]]"
puts $result "hold_violators [violators min]"

# Measure each forwarded clock against its interface's port registers
# The top's constraints source the interface procedures. The clock at its port is the
# generated one, whose latency is that of core_clk with one corner loaded.
foreach entry [expr { [info exists ::env(FLAT_FORWARDED_CLOCKS)] ? $::env(FLAT_FORWARDED_CLOCKS) : {} }] {
  lassign [split $entry :] port prefix
  set found [interface_mean core_clk ${prefix}*]
  set leaving [nominal_clock_arrival [sta::get_port_pin_error port [get_ports $port]] $port]
  if { ![llength $found] || $leaving eq {} } {
    puts $result "phase_$port none"
    continue
  }
  set phase [expr { ([sta::time_sta_ui $leaving] - [sta::time_sta_ui [lindex $found 0]]) }]
  puts $result [format "phase_%s %.1f %d" $port $phase [llength [interface_clock_pins ${prefix}*]]]
  progress [format "%s leaves %+.1f ps from the mean of its %s* port registers" $port $phase $prefix]
}

# Report the paths that cross a partition boundary
# A path between two partitions passes both ways and is listed in both.
set boundary(into) [get_pins -of_objects $partitions -filter "direction == input"]
set boundary(out) [get_pins -of_objects $partitions -filter "direction == output"]
set titles(into) "Into the partitions"
set titles(out) "Out of the partitions"
foreach side { max min } check { setup hold } {
  set file $out/boundary_$check.txt
  file delete $file
  foreach way { into out } {
    set through [list -through $boundary($way) -path_delay $side]
    set ends [find_timing_paths {*}$through -group_path_count 1 -sort_by_slack]
    set worst none
    foreach end $ends {
      set slack [get_property $end slack]
      if { $worst eq "none" || $slack < [lindex $worst 0] } {
        set worst [list [format %.1f $slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    puts $result "${way}_$check [join $worst { }]"
    set report [open $file a]
    puts $report "$titles($way), $check\n"
    close $report
    report_checks {*}$through -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -format end >> $file
    report_checks {*}$through -group_path_count 2 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
  }
}
close $result
progress "boundary paths written, results in $out/result.txt"
