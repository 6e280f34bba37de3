# Path report of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set ::clock_tree_built [expr { $stage ni { floorplan place } }]
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set out $::env(REPORT_DIR)/$stage
file mkdir $out

# Read the committed constraints against the tree, with the parasitics of the stage
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
switch $stage {
  place { estimate_parasitics -placement }
  cts {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  grt {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  default {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/$stage.spef
    read_spef $out/$stage.spef
  }
}

# Write the worst paths and the endpoint slack spread
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end > $out/endpoints.txt
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -format end > $out/hold_endpoints.txt
report_checks -path_delay max -group_path_count 8 -fields {fanout cap slew} -digits 1 > $out/paths.txt
report_checks -path_delay min -group_path_count 8 -fields {fanout cap slew} -digits 1 > $out/hold_paths.txt
report_tns > $out/summary.txt
report_wns >> $out/summary.txt
report_worst_slack -min >> $out/summary.txt
puts "report: wrote $out"
