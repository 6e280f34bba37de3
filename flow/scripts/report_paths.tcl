# Path and picture report of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set out $::env(REPORT_DIR)
file mkdir $out

# Estimate wires from placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the worst paths and the endpoint slack spread
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end > $out/endpoints.txt
report_checks -path_delay max -group_path_count 8 -fields {fanout cap slew} -digits 1 > $out/paths.txt
report_tns > $out/summary.txt
report_wns >> $out/summary.txt
report_worst_slack -min >> $out/summary.txt
puts "report: wrote $out"
