# clock latency and skew of a built tree, the partitions' internal latency included
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DATABASE) 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(CDE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
