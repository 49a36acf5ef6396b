source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test mode
if {$mode eq "shift"} {
  # shift mode: every flop shifts
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: the tester owns reset and clocks
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # functional mode and the flow: reset synchronizers in use, so no pin reaches the registers' resets at 1 GHz
  set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "func"} {
  # functional mode: scan shift disabled
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads; block views are written without drivers
if {![info exists ::env(CDE_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# partition budget: 650 ps outside on every port
set outside [at_mean_arrival core_clk]
set data_inputs [get_ports -filter "direction == input && name != core_clk && name != scan_en && name != scan_mode" *]
set_input_delay {*}$outside -max 650 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan_en is held in both modes and changes only at test speed; the flow
# leaves it free for hold repair of the shift paths
set_input_delay {*}$outside -max 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
if {$mode eq "flow"} {
  # scan_en settles within a shift cycle, so the flow does not size its tree for one core cycle
  set_max_delay 10000 -from [get_ports scan_en]
}
