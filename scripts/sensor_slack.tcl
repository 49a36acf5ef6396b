suppress_msg 1212
sta::set_thread_count $::env(SENSOR_THREADS)

set mode $::env(SENSOR_MODE)
set corner $::env(SENSOR_CORNER)
set levels $::env(SENSOR_LEVELS)
set reports $::env(SENSOR_REPORTS)
file mkdir $reports

proc fail {message} {
  set verdict [open $::reports/verdict.txt w]
  puts $verdict "FAIL: $message"
  close $verdict
  puts "FAIL: $message"
  exit 1
}

# design inputs
set liberty $::env(SENSOR_LIBERTY)
set netlist $levels/cde_top/layout/final.v
set parasitics $levels/cde_top/parasitics/$corner.spef
if {![llength $liberty]} {
  fail "no Liberty given for the $corner corner"
}
set missing {}
foreach file [concat $liberty [list $netlist $parasitics $::env(SENSOR_SDC)]] {
  if {![file isfile $file] || ![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing input [join $missing {, }]"
}

foreach file $liberty {
  read_liberty $file
}
read_verilog $netlist
sta::redirect_string_begin
set linked [expr {![catch {link_design -no_black_boxes cde_top} message]}]
set link_log [sta::redirect_string_end]
if {!$linked || ![sta::network_is_linked]} {
  fail "cde_top is not linked: $message"
}
set sensor [get_cells -quiet u_sensor]
if {![llength $sensor] || [get_property $sensor ref_name] ne "droop_thermal_sensor"} {
  fail "u_sensor is not linked to the sensor's timing view"
}

# parasitics, then constraints, as sign-off reads them
read_spef $parasitics
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(SENSOR_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $parasitics

# pin groups: inputs end at the sensor, outputs start there
set groups {
  inputs {CFG[*] EN} to
  DROOP {DROOP} through
  TEMP {TEMP[*] TVALID} through
}
set table [open $reports/sensor_slack.txt w]
puts $table [format "%-6s %-6s %-8s %10s %10s  %s" mode corner group setup hold "worst pins (setup, hold)"]
foreach {group patterns direction} $groups {
  set pins [get_pins -quiet [lmap pattern $patterns {string cat u_sensor/ $pattern}]]
  if {![llength $pins]} {
    fail "no pins of u_sensor match $patterns"
  }
  set row [list $group]
  set worst_pins {}
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -$direction $pins -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      fail "$group: no constrained $side path at $corner in $mode"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "$group: the $side path has no slack at $corner in $mode"
    }
    set slack [expr {$slack * 1.0}]
    lappend row [format %.1f $slack]
    lappend worst_pins [get_full_name [expr {$direction eq "to" ? [get_property $path endpoint] : [get_property $path startpoint]}]]
  }
  puts $table [format "%-6s %-6s %-8s %10s %10s  %s" $mode $corner {*}$row [join $worst_pins {, }]]
}
close $table

# read in full; the slacks are judged by sign-off's slack check
set verdict [open $reports/verdict.txt w]
puts $verdict READ
close $verdict
