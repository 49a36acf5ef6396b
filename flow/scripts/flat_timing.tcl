suppress_msg 1212
sta::set_thread_count $::env(FLAT_THREADS)

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set inputs $::env(FLAT_INPUTS)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

set started [clock seconds]
proc stage {name} {
  puts "flat timing: $name after [expr {[clock seconds] - $::started}] s"
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set summary [open $::reports/verdict.txt w]
  foreach message $::failures {
    puts $summary "fail: $message"
  }
  puts $summary "$verdict $::env(SIGNOFF_MODE) $::env(FLAT_CORNER)"
  close $summary
  puts "$verdict $::env(SIGNOFF_MODE) $::env(FLAT_CORNER)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# design inputs
set liberty $::env(FLAT_LIBERTY)
set partitions {
  u_lane_0 cde_lane
  u_lane_1 cde_lane
  u_lane_2 cde_lane
  u_lane_3 cde_lane
  u_node_store cde_node_store
}
set netlists [list $inputs/cde_top.v $inputs/cde_lane.v $inputs/cde_node_store.v]
set constraints [list $::env(FLAT_SDC)]
set parasitics [list {} $inputs/cde_top.spef]
dict for {instance module} $partitions {
  lappend parasitics $instance $inputs/$module.spef
}

# the bad inputs of the check's own test change the lists here
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  source $::env(FLAT_CASE)
}

if {![llength $liberty]} {
  fail "no Liberty given for the $corner corner"
}
foreach file [concat $liberty $netlists [dict values $parasitics] $constraints] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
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
  finish
}
stage linked

# every partition instance is linked to its own netlist
dict for {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} {
    fail "$instance is not in the top's netlist"
  } elseif {[get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
    fail "$instance is not linked to the netlist of $module"
  }
}
if {[llength $failures]} {
  finish
}
stage "instances checked"

# parasitics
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
stage "parasitics read"

# constraints, with the port budgets counted from the mean arrival of the built trees
set ::clock_tree_built 1
foreach file $constraints {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the mean clock arrival in the SDC has updated timing, which keeps each
# net's reduced model, so the output loads set after it need the SPEF again
read_parasitics
stage constrained

# nets of every level with parasitics
report_parasitic_annotation -report_unannotated > $reports/unannotated.txt
set unannotated 0
set file [open $reports/unannotated.txt]
while {[gets $file line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name not found in the netlist"
    continue
  }
  # a driver with no load, such as an unused SRAM output or a dummy clock load, has no net to annotate
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    if {$unannotated <= 20} {
      fail "net [get_full_name $net] has no parasitics"
    }
  }
}
close $file
if {$unannotated > 20} {
  fail "[expr {$unannotated - 20}] more nets have no parasitics"
}
if {[llength $failures]} {
  finish
}
stage "parasitics checked"

# registers without a clock would pass unchecked
check_setup -verbose -no_clock -generated_clocks > $reports/check_setup.txt
set file [open $reports/check_setup.txt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  fail "check_setup: [lindex [split $findings \n] 0] (see check_setup.txt)"
}

# slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach {check slack} [list setup $setup_wns hold $hold_wns] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "no $check check was timed (worst slack $slack)"
  } elseif {$slack < 0} {
    fail [format "%s worst slack %.1f ps" $check $slack]
  }
}

stage timed

# worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $reports/hold_paths.rpt

# clock skew on the paths across partition boundaries
proc region {pin} {
  set head [lindex [split [get_full_name $pin] /] 0]
  if {[dict exists $::partitions $head]} {
    return $head
  }
  return top
}

# searches out of and into each partition, and between each pair of partitions
dict for {instance module} $partitions {
  set leaving($instance) {}
  set entering($instance) {}
  foreach pin [get_pins $instance/*] {
    # the clock port would match every register's tree
    if {[get_full_name $pin] eq "$instance/core_clk"} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend leaving($instance) $pin
    } else {
      lappend entering($instance) $pin
    }
  }
}
set searches {}
foreach from [dict keys $partitions] {
  lappend searches [list -through $leaving($from)] [list -through $entering($from)]
  foreach to [dict keys $partitions] {
    if {$to ne $from} {
      lappend searches [list -through $leaving($from) -through $entering($to)]
    }
  }
}

set crossing_count $::env(FLAT_CROSSING_PATHS)
set skew [open $reports/skew.txt w]
puts $skew [format "%-5s %-12s %-12s %6s %8s %8s %8s %8s %15s  %s" \
  check from to paths slack launch capture skew "skew range" "worst path"]
foreach side {max min} check {setup hold} {
  set seen {}
  set found {}
  set worst {}
  foreach search $searches {
    # Path ends live only until the timer searches again, and a query of an
    # arrival is such a search, so the launch latencies are read after the loop.
    set ends [find_timing_paths {*}$search -path_delay $side \
      -group_path_count $crossing_count -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      if {![$end is_check]} {
        continue
      }
      # the pins run back from the endpoint through the launching register into its tree
      set path [$end path]
      set start [[$path start_path] pin]
      set pins [$path pins]
      set launch_index [lsearch -exact $pins $start]
      set launch_clock [lindex $pins [expr {$launch_index + 1}]]
      if {$launch_clock eq "" || ![get_property $launch_clock is_register_clock]} {
        continue
      }
      set name "[get_full_name $launch_clock] [get_full_name [$end pin]]"
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1

      set regions {}
      foreach pin [lreverse [lrange $pins 0 $launch_index]] {
        set here [region $pin]
        if {[lindex $regions end] ne $here} {
          lappend regions $here
        }
      }
      if {[llength $regions] < 2} {
        continue
      }

      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
        fail "unparsed path tag [$path tag]"
        continue
      }
      set key [list [lindex $regions 0] [lindex $regions end]]
      set slack [sta::time_sta_ui [$end slack]]
      set capture [sta::time_sta_ui [$end target_clk_delay]]
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend found [list $key $slack $capture [get_full_name $launch_clock] $clock $edge $name]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        sta::redirect_string_begin
        sta::report_path_end $end
        dict set worst $key [list $slack [sta::redirect_string_end]]
      }
    }
  }
  stage "$check paths across partitions"

  # launch latency: the register clock pin's arrival on the launching edge, less the edge's time
  set pairs {}
  foreach item $found {
    lassign $item key slack capture launch_clock clock edge name
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
    set launch [expr {[get_property [get_pins $launch_clock] arrival_${side}_$edge] - $edge_time}]
    set difference [expr {$capture - $launch}]
    if {![dict exists $pairs $key]} {
      dict set pairs $key [dict create paths 0 slack $slack launch $launch capture $capture \
        least $difference most $difference name $name]
    }
    set record [dict get $pairs $key]
    dict incr record paths
    dict set record least [expr {min([dict get $record least], $difference)}]
    dict set record most [expr {max([dict get $record most], $difference)}]
    if {$slack < [dict get $record slack]} {
      dict set record slack $slack
      dict set record launch $launch
      dict set record capture $capture
      dict set record name $name
    }
    dict set pairs $key $record
  }

  if {![dict size $pairs]} {
    fail "no $check path across a partition boundary was found"
  }
  set order {}
  dict for {key record} $pairs {
    lappend order [list [dict get $record slack] $key]
  }
  set paths_file [open $reports/${check}_crossing_paths.rpt w]
  foreach item [lsort -real -index 0 $order] {
    set key [lindex $item 1]
    set record [dict get $pairs $key]
    set launch [dict get $record launch]
    set capture [dict get $record capture]
    puts $skew [format "%-5s %-12s %-12s %6d %8.1f %8.1f %8.1f %8.1f %7.1f %7.1f  %s" \
      $check {*}$key [dict get $record paths] [dict get $record slack] $launch $capture \
      [expr {$capture - $launch}] [dict get $record least] [dict get $record most] [dict get $record name]]
    puts $paths_file "[join $key { to }]\n[lindex [dict get $worst $key] 1]"
  }
  close $paths_file
}
close $skew

# summary
set summary [open $reports/slack.txt w]
puts $summary [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary
finish
