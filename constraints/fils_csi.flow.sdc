# Top constraints for the layout flow

source [file join [file dirname [info script]] fils_csi.sdc]

# Test mode
# Hold test_mode low. With it free the flow times the reset bypass muxes of
# clock_reset, which only the shift mode uses.
set_case_analysis 0 [get_ports test_mode]

# Scan enable
# scan_en stays free here, so that shift paths get hold repair too. It is
# timed against each domain's own clock, at the functional period, which is
# stricter than the shift period that it serves; the tester drives it at the
# clock edge, so its tree across the die has the whole cycle. It changes only
# while the tester holds every clock, so paths from one domain's launch to
# another domain's registers are cut.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max 0 $scan_enable
set_input_delay {*}$core -min 0 $scan_enable
set_input_delay {*}$front -max 0 -add_delay $scan_enable
set_input_delay {*}$front -min 0 -add_delay $scan_enable
set_input_delay {*}$reference -max 5208.2 -add_delay $scan_enable
set_input_delay {*}$reference -min 0 -add_delay $scan_enable
set_false_path -from [get_clocks core_clk] -through $scan_enable -to [get_clocks {fe_clk ref_clk}]
set_false_path -from [get_clocks fe_clk] -through $scan_enable -to [get_clocks {core_clk ref_clk}]
set_false_path -from [get_clocks ref_clk] -through $scan_enable -to [get_clocks {core_clk fe_clk}]

# Die input margin
# Flat timing counts the die's port budgets from the mean core_clk arrival at
# all registers, the partitions' included, and that mean lies up to 35 ps after
# the mean of the top's own registers, which the top's sign-off counts from
# (run R29: 643.2 against about 608 ps at SS). A later reference makes the
# inputs arrive later, so the flow closes the core_clk inputs 45 ps later than
# their budgets, and flat timing meets them too. Outputs and hold only gain
# from the later reference.
set_input_delay {*}$core -max [expr { 370 + 45 }] $chest_in
set_input_delay {*}$core -max [expr { 300 + 45 }] [get_ports csi_ready]

# Scan input hold margin
# Flat timing counts the core_clk scan inputs from the mean arrival over all
# registers, the partitions' included. In the shift mode of run R37 that mean
# lay 1.5 ps before the top's own, and a chain's first register that the top's
# sign-off passed at +1.3 ps of hold missed by 0.1 ps flat. The flow repairs
# these inputs' hold against an arrival 10 ps earlier than their budget.
set_input_delay {*}$core -min -10 $core_scan_in

# Partition budgets
# Once the tree is built, the flow holds the top's link paths to the partitions'
# port budgets. The hand-off timing views are written one corner a session and
# keep the partitions' own arcs.
if { [info exists ::env(PARTITION_BUDGET_SDC)] && [info exists ::clock_tree_built] && $::clock_tree_built
     && [llength $::env(CORNERS)] > 1 } {
  source $::env(FLOW_REPO)/flow/scripts/partition_budget_arcs.tcl
}
