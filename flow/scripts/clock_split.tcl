# Clock leaves whose sinks see a slow edge, and their repair: a larger
# buffer, or the far part of the sinks moved to a copy of the leaf. Used by
# the tree stage (post_cts.tcl), so that every later stage times and routes
# the final tree, and by the scripted ECO (eco.tcl) on a routed database.

# worst of rise and fall at one corner, in the library's time unit
proc pin_slew {pin corner} {
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set slew [$vertex slew_scenes_string $transition $scenes max 0 4]
      if {![string is double -strict $slew]} {
        error "eco: no slew at [get_full_name $pin] for corner $corner ($slew)"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# clock pins of registers, macros aside
proc clock_sinks {} {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  return $sinks
}

# sinks over the limit, grouped by the instance that drives their net
proc slow_leaves {corner limit} {
  set leaves [dict create]
  foreach pin [dict values [clock_sinks]] {
    set slew [pin_slew $pin $corner]
    if {$slew <= $limit} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco: [get_full_name $pin] at $slew ps has no single driving pin"
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $leaves $name] || [dict get $leaves $name] < $slew} {
      dict set leaves $name $slew
    }
  }
  return $leaves
}

proc worst_sink_slew {inst_name sinks corner} {
  set worst 0.0
  set output [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[dict exists $sinks [get_full_name $pin]]} {
      set worst [expr {max($worst, [pin_slew $pin $corner])}]
    }
  }
  return $worst
}

proc split_leaf {name} {
  set block [ord::get_db_block]
  set leaf [$block findInst $name]
  set output [[$leaf findITerm Y] getNet]
  lassign [$leaf getLocation] leaf_x leaf_y
  set loads {}
  set macros {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set item [list $iterm [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $x $y]
      lappend loads $item
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macros $item
      }
    }
  }
  # SRAM clock pins, hung on the leaf after the tree, are most of its load
  if {[llength $macros] && [llength $macros] < [llength $loads]} {
    set far $macros
  } else {
    set far [lrange [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] end]
  }
  set x 0
  set y 0
  foreach item $far {
    incr x [lindex $item 2]
    incr y [lindex $item 3]
  }
  set copy_name ${name}_split
  for {set index 1} {[$block findInst $copy_name] ne "NULL" || [$block findNet ${copy_name}_net] ne "NULL"} {incr index} {
    set copy_name ${name}_split$index
  }
  set copy [odb::dbInst_create $block [$leaf getMaster] $copy_name]
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${copy_name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach item $far {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $net
  }
  return $copy_name
}

# Leaves with a sink over the limit at the corner, resized to reach the
# target, else split: the far part of the sinks goes to a copy of the leaf
# beside them, on the same parent net, and a part still over the target is
# split again, up to max_splits splits a leaf (a top leaf of 32 registers
# read 95.6 ps after one split, eighth pass). Returns the number of splits.
# A resized leaf is rerouted, and a macro's clock pin on it can then move by
# far more than any estimate shows (an SRAM came 51 ps earlier). Leaves under
# the limit are therefore left alone.
proc repair_clock_leaves {corner limit target ladder max_splits label} {
  set block [ord::get_db_block]
  set sinks [clock_sinks]
  set split_leaves 0
  dict for {name slew} [slow_leaves $corner $limit] {
    set master [[[$block findInst $name] getMaster] getName]
    if {![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
      error "$label: $name ($master) drives registers at $slew ps and is no buffer to resize"
    }
    set candidates [lrange $ladder [expr {[lsearch -exact $ladder $master] + 1}] end]
    set fixed 0
    foreach candidate $candidates {
      replace_cell $name $candidate
      set worst [worst_sink_slew $name $sinks $corner]
      puts "$label: $name $master to $candidate, worst sink [format %.1f $worst] ps (was [format %.1f $slew])"
      if {$worst <= $target} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      continue
    }
    replace_cell $name $master
    set parts [list $name]
    set worst $slew
    set worst_part $name
    for {set split 0} {$split < $max_splits && $worst > $target} {incr split} {
      lappend parts [split_leaf $worst_part]
      incr split_leaves
      estimate_parasitics -placement
      set worst 0.0
      foreach part $parts {
        set part_worst [worst_sink_slew $part $sinks $corner]
        if {$part_worst > $worst} {
          set worst $part_worst
          set worst_part $part
        }
      }
      puts "$label: $name split into $parts, worst sink [format %.1f $worst] ps (was [format %.1f $slew])"
    }
    if {$worst > $target} {
      error "$label: neither a buffer in {$ladder} nor $max_splits splits bring the sinks of $name ($master) under $target ps"
    }
  }
  return $split_leaves
}
