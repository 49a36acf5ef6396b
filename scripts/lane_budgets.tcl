suppress_msg 1212
sta::set_thread_count $::env(BUDGETS_THREADS)

set corner $::env(BUDGETS_CORNER)
set levels $::env(BUDGETS_LEVELS)
set reports $::env(BUDGETS_REPORTS)
file mkdir $reports
switch $corner {
  SS {set side max}
  FF {set side min}
  default {error "corner $corner is neither SS nor FF"}
}
set check [expr {$side eq "max" ? "setup" : "hold"}]

proc fail {message} {
  set verdict [open $::reports/verdict.txt w]
  puts $verdict "FAIL: $message"
  close $verdict
  puts "FAIL: $message"
  exit 1
}

# design inputs
set lanes {u_lane_0 u_lane_1 u_lane_2 u_lane_3}
set liberty $::env(BUDGETS_LIBERTY)
set netlist $levels/cde_top/layout/final.v
set layout $levels/cde_top/layout/final.def
set parasitics $levels/cde_top/parasitics/$corner.spef
set lane_constraints $::env(BUDGETS_LANE_SDC)

if {![llength $liberty]} {
  fail "no Liberty given for the $corner corner"
}
set missing {}
foreach file [concat $liberty [list $netlist $layout $parasitics $::env(BUDGETS_SDC) $lane_constraints]] {
  if {![file isfile $file] || ![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail "missing input [join $missing {, }]"
}

# budgets and uncertainty, as the lane's own SDC states them
set channel [open $lane_constraints]
set text [read $channel]
close $channel
foreach kind {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$kind (\\S+) " $text -> value]} {
    fail "no $kind uncertainty in $lane_constraints"
  }
  set uncertainty($kind) $value
}
set budgets {}
foreach {-> command bound value target} [regexp -all -inline -line \
    {^set_(input|output)_delay \{\*\}\$outside -(max|min) (\S+) (.+)$} $text] {
  if {$target eq "\$data_inputs"} {
    dict set budgets input,$bound $value
  } elseif {$target eq {[all_outputs]}} {
    dict set budgets output,$bound $value
  } elseif {[regexp {^\[get_ports \{(.+)\}\]$} $target -> names]} {
    foreach name $names {
      dict set budgets $name,$bound $value
    }
  } else {
    fail "unread port budget in $lane_constraints: $target"
  }
}
foreach key {input,max input,min output,max output,min} {
  if {![dict exists $budgets $key]} {
    fail "no $key budget in $lane_constraints"
  }
}

# placement and orientation of each lane, from the components of the DEF
set names {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set placements {}
set units ""
set inside 0
set statement ""
set channel [open $layout]
while {[gets $channel line] >= 0} {
  if {!$inside} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
    set inside [regexp {^\s*COMPONENTS\s} $line]
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} {
    break
  }
  append statement " $line"
  if {[string first ";" $line] < 0} {
    continue
  }
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
      $statement -> instance master x y orientation] && $instance in $lanes && $master eq "cde_lane"} {
    dict set placements $instance [list $x $y $orientation]
  }
  set statement ""
}
close $channel
if {$units eq ""} {
  fail "$layout has no distance units"
}
foreach lane $lanes {
  if {![dict exists $placements $lane]} {
    fail "$lane is not a placed cde_lane in $layout"
  }
  lassign [dict get $placements $lane] x y orientation
  if {![dict exists $names $orientation]} {
    fail "$lane has an unknown orientation $orientation in $layout"
  }
  dict set placements $lane [list [expr {$x / double($units)}] [expr {$y / double($units)}] \
    [dict get $names $orientation] [string match F* $orientation]]
}

# libraries and netlist
foreach file $liberty {
  read_liberty $file
}
read_verilog $netlist
# a module that is not found leaves the design unlinked with a warning only
sta::redirect_string_begin
set linked [expr {![catch {link_design -no_black_boxes cde_top} message]}]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {!$linked || ![sta::network_is_linked]} {
  set reasons [lsearch -all -inline -regexp [split "$link_log\n$message" \n] {not found|rror}]
  fail "cde_top is not linked: [join $reasons { }]"
}
foreach {instance module} [concat [join [lmap lane $lanes {list $lane cde_lane}]] {u_node_store cde_node_store}] {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} {
    fail "$instance is not in the netlist of cde_top"
  }
  if {[get_property $cell ref_name] ne $module || [get_property $cell is_hierarchical]} {
    fail "$instance is not linked to the timing view of $module"
  }
}

# parasitics, then constraints
read_spef $parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(BUDGETS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
# the mean clock arrival in the SDC has updated timing, which keeps each
# net's reduced model, so the output loads set after it need the SPEF again
read_spef $parasitics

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

# internal latency: the midpoint of the view's shortest and longest clock tree path
set view [get_property [get_property [lindex [get_lib_cells */cde_lane] 0] library] filename]
set channel [open "|gzip -dcf $view"]
set text [read $channel]
close $channel
set paths {}
foreach kind {min max} {
  if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\\s*cell_rise\\s*\\(\\s*scalar\\s*\\)\\s*.\\s*values\\s*\\(\\s*\"(\[-0-9.eE+\]+)\"" $text -> value]} {
    fail "the view $view has no ${kind}_clock_tree_path"
  }
  lappend paths $value
}
unset text
set internal [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]

set period [sta::time_sta_ui [[sta::find_clock core_clk] period]]
sta::worst_slack -max

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# port groups as in the lane's RTL, in the order of its port list
set groups {disp disp_* kill kill stall stall report report_* test_count test_count req req_* ret ret_* scan scan_* rst_n rst_n}

set failures {}
set table [open $reports/lane_budgets.txt w]
puts $table "Lane port budgets at cde_top, func mode, $corner corner, $check (ps)"
puts $table [format "Lane view %s, internal latency %.1f ps (clock tree paths %.1f to %.1f ps), period %.1f ps, lane uncertainty %s ps." \
  [file tail $view] $internal {*}$paths $period $uncertainty($check)]
foreach lane $lanes {
  lassign [dict get $placements $lane] x y orientation flipped
  # the rising edge of core_clk at the clock pin, early and late
  set vertex [lindex [[get_pins $lane/core_clk] vertices] 0]
  set times {}
  foreach bound {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $bound]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> name mark] || $name ne "core_clk"} {
      fail "$lane/core_clk has no core_clk arrival"
    }
    if {$mark ne "^"} {
      fail "$lane/core_clk takes its rise from the fall of core_clk"
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  lassign $times early late
  set arrival [expr {($early + $late) / 2}]
  set mean [expr {$arrival + $internal}]
  puts $table [format "\n%s at (%.3f, %.3f) um, %s%s, clock pin %.1f ps, register mean %.1f ps" $lane $x $y $orientation \
    [expr {$flipped ? " (mirrored)" : ""}] $arrival $mean]
  puts $table [format "%-11s %-6s %5s %5s %-22s %9s %9s %8s %8s" group ports timed pins "worst pin" \
    "at top" outside budget margin]

  # sort the lane's pins into their groups
  set members {}
  foreach port [get_pins $lane/*] {
    set name [get_property $port lib_pin_name]
    # the clock, and the supply pins that the routed top's database connects
    if {$name in {core_clk VDD VSS}} {
      continue
    }
    set base [regsub {\[\d+\]$} $name ""]
    set group ""
    foreach {label pattern} $groups {
      if {[string match $pattern $base]} {
        set group $label
        break
      }
    }
    if {$group eq ""} {
      fail "$lane/$name is in no port group"
    }
    dict lappend members $group,[get_property $port direction] $port
  }

  foreach {label pattern} $groups {
    foreach direction {input output} {
      if {![dict exists $members $label,$direction]} {
        continue
      }
      set ports [dict get $members $label,$direction]
      set later [expr {($direction eq "input") == ($side eq "max")}]
      set timed 0
      set worst {}
      foreach port $ports {
        set base [regsub {\[\d+\]$} [get_property $port lib_pin_name] ""]
        set budget [dict get $budgets [expr {[dict exists $budgets $base,$side] ? "$base,$side" : "$direction,$side"}]]

        # top arrival at an input, or top required time at an output, the worse edge
        set time ""
        foreach edge {rise fall} {
          set at [get_property $port arrival_${side}_$edge]
          set slack [get_property $port slack_${side}_$edge]
          if {![finite $at] || ![finite $slack]} {
            continue
          }
          if {$direction eq "input"} {
            set value $at
          } elseif {$side eq "max"} {
            set value [expr {$at + $slack}]
          } else {
            set value [expr {$at - $slack}]
          }
          if {$time eq "" || ($later ? $value > $time : $value < $time)} {
            set time $value
          }
        }
        if {$time eq ""} {
          continue
        }
        incr timed

        # The lane's SDC counts its budgets from the mean at its own registers, which at the top lies the
        # view's internal latency after the clock pin, so an input uses its arrival less that mean. An output
        # uses the mean plus the period less its required time (for hold, the mean less it), with the lane's
        # own uncertainty taken off for setup and added for hold, because the lane's check allows for it too.
        if {$direction eq "input"} {
          set outside [expr {$time - $mean}]
        } elseif {$side eq "max"} {
          set outside [expr {$mean + $period - $uncertainty(setup) - $time}]
        } else {
          set outside [expr {$mean + $uncertainty(hold) - $time}]
        }
        set margin [expr {$side eq "max" ? $budget - $outside : $outside - $budget}]
        if {$worst eq "" || $margin < [lindex $worst 4]} {
          set worst [list [get_property $port lib_pin_name] $time $outside $budget $margin]
        }
      }

      if {!$timed} {
        lappend failures "$lane $pattern ${direction}s have no constrained path"
        puts $table [format "%-11s %-6s %5d %5d %-22s" $pattern $direction 0 [llength $ports] "none timed"]
        continue
      }
      lassign $worst name time outside budget margin
      puts $table [format "%-11s %-6s %5d %5d %-22s %9.1f %9.1f %8.1f %8.1f%s" $pattern $direction $timed [llength $ports] \
        $name $time $outside $budget $margin [expr {$margin < 0 ? "  miss" : ""}]]
      if {$margin < 0} {
        lappend failures [format "%s %s %ss: %s outside delay %.1f ps against the %s budget of %.1f ps (%s)" \
          $lane $pattern $direction $check $outside $side $budget $name]
      }
    }
  }
}
close $table

set verdict [open $reports/verdict.txt w]
foreach message $failures {
  puts $verdict "FAIL: $message"
  puts "FAIL: $message"
}
puts $verdict [expr {[llength $failures] ? "FAIL" : "PASS"} ]
close $verdict
puts [expr {[llength $failures] ? "FAIL" : "PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]
