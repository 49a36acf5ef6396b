source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# clocks
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name fabric_clk -period $period [get_ports fabric_clk]

# the AXI clock is core_clk through the gate u_axi_clock_gate: every other
# core edge in use, every edge while the tester shifts
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" u_axi_clock_gate*]
if {$mode eq "flow"} {
  # The flow repairs with the slow and fast corners loaded in one session,
  # where the timer takes a generated clock's latency up to its gate from
  # the slow corner at the fast one too: the AXI capture edge came 224 ps
  # late at u_regs, and hold repair padded core-to-AXI paths that a run of
  # one corner meets. So the flow times the AXI registers as sinks of
  # core_clk through the gate. Every AXI edge is a core edge, so hold is the
  # same check, and setup between the domains is one core period either
  # way; paths inside the AXI domain are held to one period, not two. The
  # AXI budgets below are shifted by the period's difference to match. A
  # database's own constraints, read before these, may still hold the clock.
  foreach clock [get_clocks -quiet axi_clk] {
    delete_generated_clock $clock
  }
} elseif {$mode eq "shift"} {
  create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 3} [get_pins -of_objects $axi_gate -filter "direction == output"]
} else {
  create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "direction == output"]
}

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

# The partitions' timing views carry no pin limits, so the wires into them
# were left unbuffered (1.7 ns of slew at a lane's pose pin after the tree).
# The cells' own limit is set for the whole design.
set_max_transition 320 [current_design]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach sram {fakeram7_64x256 fakeram7_256x32 fakeram_256x128} {
  # the SRAMs have a typical view only; they are seen here only when the partitions are read flat
  set sram_cells [get_lib_cells -quiet */$sram]
  if {[llength $sram_cells]} {
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_delay -late 1.10 $sram_cells
  }
}

# the sensor's views carry the same figures at every corner, so it is
# derated as a typical-only view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */droop_thermal_sensor]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */droop_thermal_sensor]

# job input and tree load
set core [at_mean_arrival core_clk]
set stream_inputs [get_ports {job_valid job_data[*] tree_valid tree_data[*]}]
set_input_delay {*}$core -max 450 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 450 [get_ports {job_ready tree_ready}]
set_output_delay {*}$core -min 0 [get_ports {job_ready tree_ready}]

# result
set_output_delay {*}$core -max 400 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {result_valid result_data[*]}]
set_input_delay {*}$core -max 400 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]

# AXI clock enable: the gate sits at the root of the tree and is clocked well
# before the registers' mean arrival, so the SoC gets 400 ps rather than 450
set_input_delay {*}$core -max 400 [get_ports axi_clk_en]
set_input_delay {*}$core -min 0 [get_ports axi_clk_en]

# AXI4-Lite
if {$mode eq "flow"} {
  set axi $core
  set axi_budget [expr {1000 - $period}]
} else {
  set axi [at_mean_arrival axi_clk]
  set axi_budget 1000
}
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max $axi_budget $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max $axi_budget $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# pass-through
set fabric [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric -max 500 [get_ports {fabric_in[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {fabric_in[*]}]
set_output_delay {*}$fabric -max 500 [get_ports {fabric_out[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {fabric_out[*]}]

# scan chains: 0 to 37 on core_clk, 38 on axi_clk, 39 on fabric_clk, half a
# period each way. The flow leaves scan_en free, so it would time the chains'
# ends at the core period; they switch only in shift mode, so the flow gets
# the budget of the 10 ns shift period.
set scan_budget [expr {$period / 2}]
if {$mode eq "flow"} {
  set scan_budget [expr {$scan_budget - 9 * $period}]
}
set core_chains {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_chains "scan_in\[$chain\]"
}
set_input_delay {*}$core -max $scan_budget [get_ports $core_chains]
set_input_delay {*}$core -min 0 [get_ports $core_chains]
set_input_delay {*}$axi -max $scan_budget [get_ports {scan_in[38]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[38]}]
set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[39]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[39]}]
set core_chains [string map {scan_in scan_out} $core_chains]
set_output_delay {*}$core -max $scan_budget [get_ports $core_chains]
set_output_delay {*}$core -min 0 [get_ports $core_chains]
set_output_delay {*}$axi -max $scan_budget [get_ports {scan_out[38]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[38]}]
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[39]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[39]}]

# scan_en is held in both modes and changes only at test speed; the flow
# leaves it free for hold repair of the shift paths
set_input_delay {*}$core -max 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
if {$mode eq "flow"} {
  # scan_en settles within a shift cycle, so the flow does not size its tree for one core cycle
  set_max_delay 10000 -from [get_ports scan_en]
}

# resets: asynchronous at the pins, each into a two-flop synchronizer (and
# straight to the registers through the bypass in scan_mode), so they are
# bounded to one core period from the pin instead of a budget on a clock
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock [expr {$mode eq "flow" ? "core_clk" : "axi_clk"}] 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports {core_rst_n axi_rst_n}]
# the synchronizer's first stage samples an asynchronous edge, so it has no hold to meet
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
