# lane constraints with one input delay on a port that the lane does not have
source $::env(PROJECT_DIR)/flow/sdc/cde_lane.sdc
set_input_delay -clock core_clk -max 650 [get_ports job_valid]
