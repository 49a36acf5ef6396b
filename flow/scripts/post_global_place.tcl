source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
global_connect
if {[info exists ::env(CDE_PULL_CONES)]} {
  source $::env(PROJECT_DIR)/flow/scripts/pull_cones.tcl
}
