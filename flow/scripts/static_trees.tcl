# Planned buffer trees for wide high-fanout nets (the resets, scan enable and
# scan mode among them).
#
# The trees that placement-time buffering builds follow a Steiner tree of all
# the loads, and a Steiner tree keeps the total wire short, not each load's
# path: at the top the core reset went from the synchronizer in the south-west
# corner to an inverter in the south-east logic, up the spine to the lanes'
# junction and back down to counters beside the synchronizer, about 1,000 um
# for a load 60 um away, and 249 of the 321 setup misses after the tree
# started at the synchronizer.
#
# Each net whose tree of buffers and inverters ends at CDE_STATIC_MIN_LOADS
# loads or more is rebuilt: the old buffers and inverters go, the loads are
# binned by place (CDE_STATIC_BINS, one bin size per level, in um) and by
# polarity, each bin gets a driver at its loads' centre (an inverter where the
# loads took the inverted value), and the bins' drivers are binned again at the
# next size, until the root drives at most CDE_STATIC_ROOT_LOADS of them. Clock
# nets, nets held by don't-touch and trees through other cells are left alone.
# repair_design then repeats the long wires between the levels.

proc static_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc static_is_tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  if {![string match BUF* $name] && ![string match INV* $name]} {
    return 0
  }
  return 1
}

proc static_is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc static_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the loads at the ends of the tree of buffers and inverters below a net:
# a list of {iterm_or_bterm polarity is_bterm}; error on a clock or don't-touch
proc static_walk {net polarity cells_var loads_var} {
  upvar 1 $cells_var cells
  upvar 1 $loads_var loads
  if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
    return -code error "held"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list $bterm $polarity 1]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return -code error "clock"
    }
    set inst [$iterm getInst]
    set out [static_output $inst]
    # a buffer that drives a held wire (a planned span) ends the tree
    if {[static_is_tree_cell $inst] && ![$inst isDoNotTouch]
        && $out ne "NULL" && [$out getNet] ne "NULL" && ![[$out getNet] isDoNotTouch]} {
      lappend cells $inst
      static_walk [$out getNet] [expr {$polarity ^ [static_is_inverter $inst]}] cells loads
    } else {
      lappend loads [list $iterm $polarity 0]
    }
  }
}

proc static_location {term is_bterm} {
  if {$is_bterm} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set found [$term getAvgXY]
  if {[lindex $found 0]} {
    return [lrange $found 1 2]
  }
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc static_connect {term is_bterm net} {
  if {$is_bterm} {
    $term connect $net
  } else {
    $term connect $net
  }
}

set ::static_count 0
proc static_new_driver {block master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "static trees: no cell $master_name"
  }
  incr ::static_count
  set inst [odb::dbInst_create $block $master "static_tree_$::static_count"]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "static_tree_net_$::static_count"]
  set input ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  return [list $inst $input $net]
}

# one level: bins of items {term polarity is_bterm x y}; returns the drivers'
# input pins as items of the next level (polarity 0, as they take the root's value)
proc static_level {block items bin max_loads buffer inverter} {
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {$bin * $dbu}]
  set bins [dict create]
  foreach item $items {
    lassign $item term polarity is_bterm x y
    set key [list [expr {int($x / $size)}] [expr {int($y / $size)}] $polarity]
    dict lappend bins $key $item
  }
  set next {}
  dict for {key members} $bins {
    set polarity [lindex $key 2]
    for {set start 0} {$start < [llength $members]} {incr start $max_loads} {
      set chunk [lrange $members $start [expr {$start + $max_loads - 1}]]
      set sx 0
      set sy 0
      foreach item $chunk {
        set sx [expr {$sx + [lindex $item 3]}]
        set sy [expr {$sy + [lindex $item 4]}]
      }
      set cx [expr {$sx / [llength $chunk]}]
      set cy [expr {$sy / [llength $chunk]}]
      lassign [static_new_driver $block [expr {$polarity ? $inverter : $buffer}] $cx $cy] inst input net
      foreach item $chunk {
        lassign $item term item_polarity is_bterm
        $term disconnect
        static_connect $term $is_bterm $net
      }
      lappend next [list $input 0 0 $cx $cy]
    }
  }
  return $next
}

proc static_trees {} {
  set block [ord::get_db_block]
  set min_loads [static_setting CDE_STATIC_MIN_LOADS 150]
  set root_loads [static_setting CDE_STATIC_ROOT_LOADS 12]
  set bins [static_setting CDE_STATIC_BINS {30 120 360}]
  set max_loads [static_setting CDE_STATIC_MAX_LOADS 24]
  set levels [static_setting CDE_STATIC_CELLS {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
  set inverter [static_setting CDE_STATIC_INVERTER INVx4_ASAP7_75t_L]

  set roots {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL}} {
      continue
    }
    # a root is driven by a cell other than a buffer or an inverter, or by
    # an input port's own buffer, which stays
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {[static_is_tree_cell [$driver getInst]]} {
      set input_net [[[$driver getInst] findITerm A] getNet]
      if {$input_net eq "NULL" || [$input_net getFirstOutput] ne "NULL" || ![llength [$input_net getBTerms]]} {
        continue
      }
    }
    # a quick bound before the walk
    if {[$net getITermCount] < 2} {
      continue
    }
    set cells {}
    set loads {}
    if {[catch {static_walk $net 0 cells loads}]} {
      continue
    }
    if {[llength $loads] >= $min_loads} {
      lappend roots [list $net $cells $loads]
    }
  }

  set rebuilt 0
  foreach root $roots {
    lassign $root net cells loads
    set name [$net getName]
    set polarities [lsort -unique [lmap load $loads {lindex $load 1}]]
    # the loads with their places, taken before the old tree goes
    set items {}
    foreach load $loads {
      lassign $load term polarity is_bterm
      lassign [static_location $term $is_bterm] x y
      lappend items [list $term $polarity $is_bterm $x $y]
    }
    # the old buffers and inverters, and their nets
    set old_nets {}
    foreach inst $cells {
      set out [static_output $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend old_nets [$out getNet]
      }
    }
    foreach item $items {
      [lindex $item 0] disconnect
    }
    foreach inst $cells {
      odb::dbInst_destroy $inst
    }
    foreach old $old_nets {
      if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
        odb::dbNet_destroy $old
      }
    }
    # new levels, until the root drives few enough
    set level 0
    while {[llength $items] > $root_loads || [lsearch -index 1 $items 1] >= 0} {
      if {$level >= [llength $bins]} {
        break
      }
      set items [static_level $block $items [lindex $bins $level] $max_loads \
        [lindex $levels [expr {min($level, [llength $levels] - 1)}]] $inverter]
      incr level
    }
    foreach item $items {
      lassign $item term polarity is_bterm
      if {$polarity} {
        error "static trees: $name keeps an inverted load at its root"
      }
      static_connect $term $is_bterm $net
    }
    puts "static trees: $name, [llength $loads] loads (polarities $polarities), [llength $cells] old buffers and inverters, $level levels, root drives [llength $items]"
    incr rebuilt
  }
  puts "static trees: $rebuilt nets rebuilt"
}

static_trees
