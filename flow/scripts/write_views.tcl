# one corner a session: with several loaded, every view gets the slow clock-to-output
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# the timing model would count the clock port's driver into every arc
set ::env(CDE_NO_DRIVERS) 1
set tree_built [expr {[string index $::env(VIEW_SOURCE) 0] >= 4}]
set ::clock_tree_built $tree_built
read_sdc $::env(CDE_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}

set corner [lindex $::env(CORNERS) 0]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
