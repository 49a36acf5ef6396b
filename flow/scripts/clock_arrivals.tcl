suppress_msg 1212
sta::set_thread_count $::env(ARRIVALS_THREADS)

set corner $::env(ARRIVALS_CORNER)
set levels $::env(ARRIVALS_LEVELS)
set reports $::env(ARRIVALS_REPORTS)
set flat [expr {$::env(ARRIVALS_PARTITIONS) eq "flat"}]
file mkdir $reports

proc fail {message} {
  set verdict [open $::reports/verdict.txt w]
  puts $verdict "FAIL: $message"
  close $verdict
  puts "FAIL: $message"
  exit 1
}

# design inputs
set partitions {
  u_lane_0 cde_lane
  u_lane_1 cde_lane
  u_lane_2 cde_lane
  u_lane_3 cde_lane
  u_node_store cde_node_store
}
set liberty $::env(ARRIVALS_LIBERTY)
set netlists [list $levels/cde_top/layout/final.v]
set parasitics [list {} $levels/cde_top/parasitics/$corner.spef]
if {$flat} {
  foreach module [lsort -unique [dict values $partitions]] {
    lappend netlists $levels/$module/layout/final.v
  }
  dict for {instance module} $partitions {
    lappend parasitics $instance $levels/$module/parasitics/$corner.spef
  }
}

if {![llength $liberty]} {
  fail "no Liberty given for the $corner corner"
}
set missing {}
foreach file [concat $liberty $netlists [dict values $parasitics] [list $::env(ARRIVALS_SDC)]] {
  if {![file isfile $file] || ![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing input [join $missing {, }]"
}

# libraries and netlists
foreach file $liberty {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
# a module that is not found leaves the design unlinked with a warning only
sta::redirect_string_begin
set linked [expr {![catch {link_design -no_black_boxes cde_top} message]}]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {!$linked || ![sta::network_is_linked]} {
  set reasons [lsearch -all -inline -regexp [split "$link_log\n$message" \n] {not found|rror}]
  fail "cde_top is not linked: [join $reasons { }]"
}

# each partition is its netlist when flat, else its timing view
dict for {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} {
    fail "$instance is not in the netlist of cde_top"
  }
  if {[get_property $cell ref_name] ne $module || [get_property $cell is_hierarchical] != $flat} {
    fail "$instance is not linked to the [expr {$flat ? "netlist" : "timing view"}] of $module"
  }
}

# parasitics, then constraints
proc read_parasitics {} {
  foreach {instance file} $::parasitics {
    if {$instance eq ""} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
}
read_parasitics

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(ARRIVALS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# the mean clock arrival in the SDC has updated timing, which keeps each
# net's reduced model, so the output loads set after it need the SPEF again
read_parasitics

# every driver with a load has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated [get_full_name $net]
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] nets have no parasitics (first: [lindex $unannotated 0])"
}

proc region {object} {
  set head [lindex [split [get_full_name $object] /] 0]
  return [expr {[dict exists $::partitions $head] ? $head : "top"}]
}

# the active edge of a register cell, from its clock-to-output arc
proc active_edge {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![info exists ::active_edges($cell)]} {
    set ::active_edges($cell) ""
    foreach edge [join [get_timing_edges -from $pin]] {
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set ::active_edges($cell) [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $::active_edges($cell)
}

# clock, early and late latency of one edge at a pin; empty without a clock
proc latency {pin edge} {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    return {}
  }
  if {[llength $clocks] > 1} {
    fail "[get_full_name $pin] has several clocks, so its arrivals would mix them"
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
      return {}
    }
    # the same edge of the clock, or the latency would be off by half a period
    if {($mark eq "^") != ($edge eq "rise")} {
      fail "[get_full_name $pin] takes its $edge from the other edge of $clock"
    }
    set time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
    lappend times [expr {[sta::time_sta_ui [$path arrival]] - $time}]
  }
  return [concat [list $clock] $times]
}

proc collect {key early late} {
  dict lappend ::groups $key [list $early $late [expr {($early + $late) / 2}]]
}

# register clock pins by region and clock; the partitions' registers are seen only flat
sta::worst_slack -max
set groups {}
foreach pin [all_registers -clock_pins] {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {_ASAP7_75t_[A-Z]+$} $cell_name] || [string match ICG* $cell_name]} {
    continue
  }
  set edge [active_edge $pin]
  if {$edge eq ""} {
    continue
  }
  set measured [latency $pin $edge]
  if {[llength $measured]} {
    lassign $measured clock early late
    collect [list [region $pin] registers $clock] $early $late
  }
}

# clock gate outputs, the top's one by one
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set measured [latency $output rise]
  if {![llength $measured]} {
    continue
  }
  lassign $measured clock early late
  set where [region $cell]
  if {$where eq "top"} {
    collect [list [get_full_name $output] gate $clock] $early $late
  } else {
    collect [list $where gates $clock] $early $late
  }
}

proc mean {values index} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + [lindex $value $index]}]
  }
  return [expr {$sum / [llength $values]}]
}

if {![dict exists $groups {top registers core_clk}]} {
  fail "no register of cde_top's own has a core_clk arrival"
}
set top_mean [mean [dict get $groups {top registers core_clk}] 2]

# The clock pin of a flat partition is a hierarchical pin with no arrival
# of its own, so the earliest of the partition's cells on that net stands
# for it. Its wire from the pin is then left out of the internal latency.
dict for {instance module} $partitions {
  if {$flat} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/core_clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"
          && [string match $instance/* [get_full_name $pin]]} {
        set measured [latency $pin rise]
        if {[llength $measured]} {
          lappend loads [concat [list [get_full_name $pin]] $measured]
        }
      }
    }
    set loads [lsort -real -index 3 $loads]
    if {![llength $loads]} {
      fail "$instance/core_clk has no clock arrival at any cell of $instance"
    }
    lassign [lindex $loads 0] pin clock early late
  } else {
    set measured [latency [get_pins $instance/core_clk] rise]
    if {![llength $measured]} {
      fail "$instance/core_clk has no clock arrival"
    }
    lassign $measured clock early late
  }
  if {$clock ne "core_clk"} {
    fail "$instance/core_clk is clocked by $clock, not core_clk"
  }
  dict set pins $instance [list $early $late [expr {($early + $late) / 2}]]
}

# A timing view gives its registers' spread only as its shortest and longest
# clock tree path, so their midpoint stands for the mean there.
proc view_latency {module} {
  set file [get_property [get_property [lindex [get_lib_cells */$module] 0] library] filename]
  set channel [open "|gzip -dcf $file"]
  set text [read $channel]
  close $channel
  set latency {}
  foreach kind {min max} {
    if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\\s*cell_rise\\s*\\(\\s*scalar\\s*\\)\\s*.\\s*values\\s*\\(\\s*\"(\[-0-9.eE+\]+)\"" $text -> value]} {
      fail "the view of $module in $file has no ${kind}_clock_tree_path"
    }
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
}

dict for {instance module} $partitions {
  if {$flat} {
    if {![dict exists $groups [list $instance registers core_clk]]} {
      fail "no register in $instance has a core_clk arrival"
    }
    set internal [expr {[mean [dict get $groups [list $instance registers core_clk]] 2] - [lindex [dict get $pins $instance] 2]}]
  } else {
    if {![info exists views($module)]} {
      set views($module) [view_latency $module]
    }
    set internal $views($module)
  }
  dict set latencies $instance $internal
}

# fabric_clk is asynchronous to core_clk, so its offset means nothing
proc row {file point clock values} {
  set offsets {}
  foreach value $values {
    lappend offsets [expr {[lindex $value 2] - $::top_mean}]
  }
  set offsets [lsort -real $offsets]
  set offset [expr {[mean $values 2] - $::top_mean}]
  set shown [format "%8.1f" $offset]
  set range [format "%8.1f %8.1f" [lindex $offsets 0] [lindex $offsets end]]
  if {[llength $values] == 1} {
    set range [format "%8s %8s" - -]
  }
  if {$clock eq "fabric_clk"} {
    set shown [format "%8s" -]
    set range [format "%8s %8s" - -]
  }
  puts $file [format "%-48s %-10s %6d %8.1f %8.1f %8.1f %s %s" $point $clock [llength $values] \
    [mean $values 0] [mean $values 1] [mean $values 2] $shown $range]
}

set table [open $reports/clock_arrivals.txt w]
puts $table "Clock arrivals of cde_top, func mode, $corner corner, partitions [expr {$flat ? "flat" : "by their timing views"}] (ps)"
puts $table [format "Offsets are from the mean arrival at the top's own core_clk registers, %.1f ps.\n" $top_mean]
puts $table [format "%-48s %-10s %6s %8s %8s %8s %8s %8s %8s" point clock pins early late mean offset least most]
foreach clock {core_clk axi_clk fabric_clk} {
  if {[dict exists $groups [list top registers $clock]]} {
    row $table "top registers" $clock [dict get $groups [list top registers $clock]]
  }
}
dict for {instance module} $partitions {
  row $table "$instance/core_clk" core_clk [list [dict get $pins $instance]]
  if {[dict exists $groups [list $instance registers core_clk]]} {
    row $table "$instance registers" core_clk [dict get $groups [list $instance registers core_clk]]
  }
}
dict for {key values} $groups {
  lassign $key point kind clock
  if {$kind eq "gate"} {
    row $table $point $clock $values
  }
}
dict for {key values} $groups {
  lassign $key point kind clock
  if {$kind eq "gates"} {
    row $table "$point clock gates" $clock $values
  }
}

# partitions: clock pin, internal latency and the registers behind them
puts $table "\nPartitions: the clock pin and the registers' mean as offsets, and the latency between them."
puts $table [format "%-14s %-14s %10s %10s %10s  %s" partition module pin internal registers "internal latency from"]
set register_offsets {}
dict for {instance module} $partitions {
  set pin_offset [expr {[lindex [dict get $pins $instance] 2] - $top_mean}]
  set internal [dict get $latencies $instance]
  set register_offset [expr {$pin_offset + $internal}]
  lappend register_offsets $register_offset
  puts $table [format "%-14s %-14s %10.1f %10.1f %10.1f  %s" $instance $module $pin_offset $internal $register_offset \
    [expr {$flat ? "registers' mean, flat" : "view's clock tree paths"}]]
}
set register_offsets [lsort -real $register_offsets]
puts $table [format "\nThe partitions' register means lie within %.1f ps of each other (%.1f to %.1f ps from the top's)." \
  [expr {[lindex $register_offsets end] - [lindex $register_offsets 0]}] [lindex $register_offsets 0] [lindex $register_offsets end]]
close $table

set verdict [open $reports/verdict.txt w]
puts $verdict "done func $corner"
close $verdict
puts "done func $corner"
