# the flow sources hooks inside a procedure, and the sensor script's procedures share its variables
uplevel #0 [list source $::env(PROJECT_DIR)/flow/pdn/cde_top_sensor.tcl]

uplevel #0 [list source $::env(PROJECT_DIR)/flow/pdn/cde_top_pin_clearance.tcl]

uplevel #0 [list source $::env(PROJECT_DIR)/flow/pdn/cde_top_pass_band.tcl]
