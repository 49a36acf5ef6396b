# SRAM clock pins join the nearest leaf net of the tree that once drove them
set block [ord::get_db_block]
foreach entry $::sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {!$found} {
    lassign [$inst getLocation] pin_x pin_y
  }

  set queue [list [$block findNet $net_name]]
  set best ""
  set best_distance inf
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[string match SDF* $load_master]} {
        set leaf 1
      } elseif {[regexp {^(BUF|CLKBUF|INV)} $load_master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {!$leaf} {
      continue
    }
    # distance to the nearest register clock pin on the leaf, where the new branch joins
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
      }
      set distance [expr {abs($sink_x - $pin_x) + abs($sink_y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf net under $net_name for $inst_name"
  }
  $clock_pin connect $best
  puts "post_cts: $inst_name on [$best getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its nearest register"
}

# A leaf whose registers lie far from its buffer has a slow edge at the far
# ones: the tree builder clusters the few registers behind a small clock gate
# loosely. Each far group gets a buffer of its own at its center.
if {[info exists ::env(CLOCK_LEAF_REACH)]} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(CLOCK_LEAF_REACH) * $dbu}]
  set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
  set split 0
  foreach net [$block getNets] {
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [list $iterm $x $y]
      }
    }
    while {[llength $far]} {
      lassign [lindex $far 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set name "clock_leaf_split_[incr split]"
      set buffer [odb::dbInst_create $block $leaf_master $name]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
    }
  }
  puts "post_cts: $split far register groups split off their leaves"
}

# leaves hung far from their level of the tree, behind wire buffers, move to
# the nearest node of that level (flow/scripts/clock_rehang.tcl)
if {[info exists ::env(CLOCK_REHANG_REACH)]} {
  source $::env(PROJECT_DIR)/flow/scripts/clock_rehang.tcl
  rehang_leaves $::env(CLOCK_REHANG_REACH)
}

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(CDE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# at the top, blocks and clock gates are balanced against the registers, and
# the constraints are read once more for the new mean arrival
if {[info exists ::env(CLOCK_BALANCE_PORT)]} {
  source $::env(PROJECT_DIR)/flow/scripts/clock_balance.tcl
  read_sdc $::env(CDE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# At the top the tree is rebuilt by hand, and nothing repairs slew after it
# unless asked: global routing's repair is off there (see its config).
if {[info exists ::env(POST_CTS_REPAIR_DESIGN)] && $::env(POST_CTS_REPAIR_DESIGN)} {
  repair_design_helper
}

# Clock leaves with a slow edge at their sinks are repaired here, in the tree
# stage, so that hold repair and both routers see the final tree. Split in
# the ECO on the routed top instead, a leaf's new nets were timed with
# placement estimates, and the ECO's hold cells on the counters and the tree
# load cost 80 ps of setup that its own reading did not show (eighth pass).
if {[info exists ::env(CLOCK_SPLIT_LIMIT)]} {
  source $::env(PROJECT_DIR)/flow/scripts/clock_split.tcl
  set ::clock_tree_built 1
  read_sdc $::env(CDE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set splits [repair_clock_leaves $::env(CLOCK_SPLIT_CORNER) $::env(CLOCK_SPLIT_LIMIT) \
    $::env(CLOCK_SPLIT_TARGET) $::env(CLOCK_SPLIT_BUFFERS) $::env(CLOCK_SPLIT_MAX) post_cts]
  puts "post_cts: $splits clock leaf splits"
  read_sdc $::env(CDE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# The scan paths need hold delay between neighbours on one leaf. The
# platform bars every xp cell, the delay cells among them; they are freed for
# hold repair alone, where one takes the place of two or three buffers. A
# level may free larger delay cells (CDE_HOLD_CELLS, patterns of library cells).
set hold_cells [expr {[info exists ::env(CDE_HOLD_CELLS)] ? $::env(CDE_HOLD_CELLS) : {*/HB1xp67_ASAP7_75t_*}}]
unset_dont_use [get_lib_cells $hold_cells]
puts "post_cts: hold repair may use [llength [get_lib_cells $hold_cells]] delay cells ($hold_cells)"
repair_timing_helper -max_buffer_percent 50
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
global_connect
check_placement -verbose
