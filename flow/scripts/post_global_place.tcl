source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
global_connect
