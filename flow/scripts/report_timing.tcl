source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DATABASE) 2_floorplan.sdc
if {[string index [file tail $::env(DATABASE)] 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(CDE_SDC)
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 1
report_design_area
