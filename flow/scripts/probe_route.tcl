# global route of a placed database, to judge congestion before the tree and detailed routing
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DATABASE) 3_place.sdc

source $::env(FASTROUTE_TCL)
set report_dir $::env(PROBE_DIR)
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $report_dir/congestion.rpt -verbose
write_db $report_dir/probe_grt.odb

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
