# Hardened blocks and clock gates join the built tree at the depth that
# clocks their registers together with the rest. A block's own latency comes
# from its slow view (the mean of its clock tree paths), a gate's from the
# registers behind it. Each one is moved to the tree net whose arrival, plus
# the wire to it, plus that latency, comes nearest the mean arrival at the
# ungated registers. Long new branches are buffered, and the choice is made
# again from the measured arrivals.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc balance_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins $name]
}

proc balance_arrival {iterm} {
  return [get_property [balance_sta_pin $iterm] arrival_max_rise]
}

proc balance_is_buffer {inst} {
  return [regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port or clock gate that a clock net hangs from, through buffers
proc balance_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver [balance_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![balance_is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# at the driver, or at the earliest load of a net that a port drives
proc balance_net_arrival {net} {
  set driver [balance_driver $net]
  if {$driver ne ""} {
    return [balance_arrival $driver]
  }
  set earliest inf
  foreach iterm [$net getITerms] {
    set earliest [expr {min($earliest, [balance_arrival $iterm])}]
  }
  return $earliest
}

# whether a net hangs below an instance, through buffers
proc balance_below {net inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [balance_driver $net]
    if {$driver eq "" || ![balance_is_buffer [$driver getInst]]} {
      return 0
    }
    if {[$driver getInst] eq $inst} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# the sinks that still exist, each as instance, clock pin and latency: the
# tree's own repair can replace a buffer that was listed
proc balance_live {sinks} {
  set block [ord::get_db_block]
  set live {}
  foreach sink $sinks {
    lassign $sink name pin latency
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set clock [$inst findITerm $pin]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    lappend live [list $inst $clock $latency]
  }
  return $live
}

proc balance_finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# a name that no instance or net has yet
proc balance_new_name {prefix} {
  set block [ord::get_db_block]
  for {set index 0} {1} {incr index} {
    if {[$block findInst "${prefix}_$index"] eq "NULL" && [$block findNet "${prefix}_$index"] eq "NULL"} {
      return "${prefix}_$index"
    }
  }
}

proc balance_location {net} {
  set driver [balance_driver $net]
  if {$driver ne ""} {
    return [[$driver getInst] getLocation]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc balance_clock_pin {inst root} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [balance_root [$iterm getNet]] eq $root} {
      return $iterm
    }
  }
  return ""
}


# mean of the slow view's shortest and longest clock tree paths
proc balance_block_latency {master} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file tail $file] ne "${master}_slow.lib"} {
      continue
    }
    set text [read [set channel [open $file]]]
    close $channel
    set latency {}
    foreach kind {min max} {
      set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
      if {![regexp $pattern $text -> value]} {
        error "clock_balance: no ${kind}_clock_tree_path in $file"
      }
      lappend latency $value
    }
    return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
  }
  error "clock_balance: no slow view for $master in SLOW_LIB_FILES"
}

# tree nets by root, each with its driver's arrival and whether it reaches registers
proc balance_tree_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    set root [balance_root $net]
    if {$root eq "" || ($root ne $::balance_main_root && [string match port:* $root])} {
      continue
    }
    set arrival [balance_net_arrival $net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    dict set nets [$net getName] [list $root $arrival $leaf [balance_location $net]]
  }
  return $nets
}

# registers by root: mean arrival at their clock pins
proc balance_register_means {} {
  set block [ord::get_db_block]
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set arrival [balance_arrival $clock]
    set keys [list [balance_root [$clock getNet]]]
    set driver [balance_driver [$clock getNet]]
    if {$driver ne ""} {
      lappend keys "leaf:[[$driver getInst] getName]"
    }
    foreach key $keys {
      dict incr counts $key
      set sum [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}]
      dict set sums $key [expr {$sum + $arrival}]
    }
  }
  set means [dict create]
  dict for {root sum} $sums {
    dict set means $root [expr {$sum / [dict get $counts $root]}]
  }
  return $means
}

# sinks to place: clock gates and the blocks named in CLOCK_BALANCE_BLOCKS
set ::balance_main_root "port:$::env(CLOCK_BALANCE_PORT)"
set main_root $::balance_main_root
set balance_sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend balance_sinks [list [$inst getName] CLK gate]
  } elseif {$master in $::env(CLOCK_BALANCE_BLOCKS)} {
    set clock [balance_clock_pin $inst $main_root]
    if {$clock eq ""} {
      error "clock_balance: [$inst getName] has no clock pin on a clock net"
    }
    lappend balance_sinks [list [$inst getName] [[$clock getMTerm] getName] [balance_block_latency $master]]
  }
}

# and the leaf buffers of the main tree, which drive registers and gates alone
foreach inst [$block getInsts] {
  if {![balance_is_buffer $inst] || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
    continue
  }
  set loads 0
  set registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set load_master [[[$iterm getInst] getMaster] getName]
      if {[string match SDF* $load_master]} {
        incr registers
      } elseif {[string match ICG* $load_master] || [string match clkload* [[$iterm getInst] getName]]} {
        # gates are balanced on their own, and the tree builder's dummy loads drive nothing
        incr loads -1
      }
    }
  }
  if {$registers && $registers == $loads && [balance_root [[$inst findITerm A] getNet]] eq $main_root} {
    lappend balance_sinks [list [$inst getName] A leaf]
  }
}

# and registers that the tree builder hung on a trunk net
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {[balance_root [$clock getNet]] ne $main_root} {
    continue
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isInputSignal] && [balance_is_buffer [$iterm getInst]]} {
      lappend balance_sinks [list [$inst getName] CLK register]
      break
    }
  }
}

# nets behind a block's own feed buffer, which no other sink may share
proc balance_private_nets {clock} {
  set private {}
  set net [$clock getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    lappend private [$net getName]
    set driver [balance_driver $net]
    if {$driver eq "" || ![balance_is_buffer [$driver getInst]]} {
      break
    }
    if {[string match clock_balance_feed_* [[$driver getInst] getName]]} {
      return $private
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

proc balance_remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![balance_is_buffer $inst]} {
        continue
      }
      set output [$inst findITerm Y]
      set input [$inst findITerm A]
      if {$output eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      set root [balance_root [$input getNet]]
      if {$root eq "" || ($root ne $::balance_main_root && [string match port:* $root])} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}

proc balance_sink_location {inst clock} {
  lassign [$clock getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}

# A block that is late even on its best tap sets how much the main tree
# must wait: delay goes in front of the tree's root buffer, below every
# block's tap on the root path.
proc balance_delay_root {} {
  upvar 1 balance_sinks balance_sinks main_root main_root tolerance tolerance
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set target [dict get [balance_register_means] $main_root]
  set late 0.0
  foreach sink [balance_live $balance_sinks] {
    lassign $sink inst clock latency
    if {$latency ni {gate leaf register}} {
      set late [expr {max($late, [balance_arrival $clock] + $latency - $target)}]
    }
  }
  set root_buffer [$block findInst "clkbuf_0_$::env(CLOCK_BALANCE_PORT)"]
  if {$late <= $tolerance || $root_buffer eq "NULL"} {
    puts [format "clock_balance: root delay none, latest block %+.1f ps" $late]
    return
  }
  set stages [expr {int(ceil($late / 20.0))}]
  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_DELAY)]
  set input [$root_buffer findITerm A]
  lassign [$root_buffer getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [$input getNet]
    set name [balance_new_name clock_balance_root]
    set pad [odb::dbInst_create $block $master $name]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set pad_net [odb::dbNet_create $block "${name}_net"]
    $pad_net setSigType CLOCK
    [$pad findITerm Y] connect $pad_net
    $input disconnect
    $input connect $pad_net
  }
  puts [format "clock_balance: root delay %d stages for the latest block at %+.1f ps" $stages $late]
}

# blocks hang from the nets between the clock port and the main tree's root buffer
set root_path {}
set root_buffer [$block findInst "clkbuf_0_$::env(CLOCK_BALANCE_PORT)"]
if {$root_buffer eq "NULL"} {
  error "clock_balance: no root buffer clkbuf_0_$::env(CLOCK_BALANCE_PORT)"
}
set net [[$root_buffer findITerm A] getNet]
for {set depth 0} {$depth < 16} {incr depth} {
  lappend root_path [$net getName]
  set driver [balance_driver $net]
  if {$driver eq "" || ![balance_is_buffer [$driver getInst]]} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
puts "clock_balance: root path [join $root_path {, }]"

# latency behind a sink, its arrival and its error against the target, or
# nothing where the sink has no arrival
proc balance_state {sink means target} {
  lassign $sink inst clock latency
  set own ""
  if {$latency eq "register"} {
    set latency 0.0
  } elseif {$latency in {gate leaf}} {
    set key [expr {$latency eq "leaf" ? "leaf:[$inst getName]" : [$inst getName]}]
    if {$latency eq "leaf"} {
      set own [[[$inst findITerm Y] getNet] getName]
    }
    if {![dict exists $means $key]} {
      return {}
    }
    set latency [expr {[dict get $means $key] - [balance_arrival $clock]}]
  }
  set arrival [balance_arrival $clock]
  if {![balance_finite $arrival] || ![balance_finite $latency]} {
    puts "clock_balance:   [$inst getName] has no clock arrival"
    return {}
  }
  return [list $latency $arrival [expr {$arrival + $latency - $target}] $own]
}

set wire_delay [dict create]
set taps [dict create]
set tolerance 25.0

# A gate or leaf moved to a far net got a clock wire of 160 um through the
# south channel, which routed at 1.3 ns of slew. Their taps are kept within
# reach. A block's branch starts at a buffer of its own, so it is exempt.
set reach inf
if {[info exists ::env(CLOCK_BALANCE_REACH)]} {
  set reach $::env(CLOCK_BALANCE_REACH)
}
set feed_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
# A leaf whose every tap within reach is late (the tree builder's leaves at
# the top logic's south west corner, 50 to 60 ps after the mean on placement
# estimates and 51 to 73 ps routed, in run ab of the twelfth pass) may take an
# earlier tap up to CLOCK_BALANCE_FEED_REACH um away, behind a buffer of its
# own beside the tap (CLOCK_BALANCE_BUFFER, reckoned at CLOCK_BALANCE_FEED_DELAY ps).
set feed_reach [expr {[info exists ::env(CLOCK_BALANCE_FEED_REACH)] ? $::env(CLOCK_BALANCE_FEED_REACH) : 0}]
set feed_delay [expr {[info exists ::env(CLOCK_BALANCE_FEED_DELAY)] ? $::env(CLOCK_BALANCE_FEED_DELAY) : 30.0}]
foreach {phase passes} {block 4 root 1 gate 4 final 1} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    if {$phase eq "root"} {
      balance_delay_root
      break
    }
    estimate_parasitics -placement
    set means [balance_register_means]
    if {![dict exists $means $main_root]} {
      error "clock_balance: no register hangs from $main_root"
    }
    set target [dict get $means $main_root]
    set nets [balance_tree_nets]
    set private {}
    foreach sink [balance_live $balance_sinks] {
      if {[lindex $sink 2] ni {gate leaf register}} {
        lappend private {*}[balance_private_nets [lindex $sink 1]]
      }
    }
    set moved 0
    puts [format "clock_balance: %s pass %d, ungated registers on %s at %.1f ps" $phase $pass $main_root $target]

    # every arrival is read before the first edit, which the timer would see half done
    set states {}
    foreach sink [balance_live $balance_sinks] {
      set kind [expr {[lindex $sink 2] in {gate leaf register} ? "gate" : "block"}]
      if {$phase ne "final" && $kind ne $phase} {
        continue
      }
      set state [balance_state $sink $means $target]
      if {$state eq ""} {
        continue
      }
      lassign $sink inst clock
      lassign $state latency arrival error
      puts [format "clock_balance:   %-48s on %-28s at %6.1f + %5.1f, %+6.1f ps" [$inst getName] [[$clock getNet] getName] $arrival $latency $error]
      lappend states [list $sink $kind {*}$state [[$clock getNet] getName]]
    }

    foreach entry $states {
      lassign $entry sink kind latency arrival error own current
      lassign $sink inst clock
      if {abs($error) <= $tolerance || $phase eq "final"} {
        continue
      }

      # the tap: a net of the same root, outside every block's own feed
      set root [balance_root [$clock getNet]]
      lassign [balance_sink_location $inst $clock] sink_x sink_y
      set per_micron [expr {[dict exists $wire_delay [$inst getName]] ? [dict get $wire_delay [$inst getName]] : 0.25}]
      set best ""
      set best_cost inf
      set best_fed 0
      dict for {name candidate} $nets {
        lassign $candidate net_root net_arrival leaf location
        if {$net_root ne $root || $name in $private || $name eq $own || ($kind eq "block" && $name ni $root_path) || $leaf} {
          continue
        }
        if {[string match clock_balance_delay_* $name] || [string match clock_balance_feed_* $name] || [string match clock_balance_leaf_feed_* $name]} {
          continue
        }
        if {$own ne "" && [balance_below [$block findNet $name] $inst]} {
          continue
        }
        lassign $location x y
        set distance [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / double($dbu)}]
        set fed 0
        if {$kind ne "block" && $distance > $reach} {
          # a leaf may go further, behind a buffer of its own beside the tap
          if {[lindex $sink 2] ne "leaf" || $distance > $feed_reach} {
            continue
          }
          set fed 1
        }
        # an early tap can be padded, a late one cannot
        set predicted [expr {$net_arrival + $fed * $feed_delay + $per_micron * $distance + $latency - $target}]
        set cost [expr {$predicted > 0 ? 3 * $predicted : -$predicted}]
        if {$cost < $best_cost} {
          set best $name
          set best_cost $cost
          set best_fed $fed
        }
      }
      set current_cost [expr {$error > 0 ? 3 * $error : -$error}]
      if {$best eq "" || ([dict exists $taps [$inst getName]] && [dict get $taps [$inst getName]] eq $best) || $best_cost > $current_cost - 10} {
        continue
      }
      set tap [$block findNet $best]
      $clock disconnect
      if {$kind eq "block"} {
        # a block's long branch starts at a buffer of its own beside the tap
        set name [balance_new_name clock_balance_feed]
        set feed [odb::dbInst_create $block $feed_master $name]
        lassign [balance_location $tap] x y
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
        [$feed findITerm A] connect $tap
        set feed_net [odb::dbNet_create $block "${name}_net"]
        $feed_net setSigType CLOCK
        [$feed findITerm Y] connect $feed_net
        $clock connect $feed_net
      } elseif {$best_fed} {
        set name [balance_new_name clock_balance_leaf_feed]
        set feed [odb::dbInst_create $block $feed_master $name]
        lassign [balance_location $tap] x y
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
        [$feed findITerm A] connect $tap
        set feed_net [odb::dbNet_create $block "${name}_net"]
        $feed_net setSigType CLOCK
        [$feed findITerm Y] connect $feed_net
        dict set undo [$inst getName] [list $current $error]
        $clock connect $feed_net
        puts [format "clock_balance:   %s fed from %s, %.0f um" [$inst getName] $best [expr {(abs($x - [lindex [balance_sink_location $inst $clock] 0]) + abs($y - [lindex [balance_sink_location $inst $clock] 1])) / double($dbu)}]]
      } else {
        dict set undo [$inst getName] [list $current $error]
        $clock connect $tap
      }
      dict set taps [$inst getName] $best
      incr moved
    }
    if {!$moved} {
      break
    }
    balance_remove_idle_buffers
    estimate_parasitics -placement
    repair_clock_nets
    estimate_parasitics -placement

    # a gate or leaf that came out further off than before goes back
    if {[info exists undo]} {
      set means [balance_register_means]
      set target [dict get $means $main_root]
      set back {}
      foreach sink [balance_live $balance_sinks] {
        lassign $sink inst clock
        if {![dict exists $undo [$inst getName]]} {
          continue
        }
        lassign [dict get $undo [$inst getName]] previous previous_error
        set state [balance_state $sink $means $target]
        if {$state ne "" && [$block findNet $previous] ne "NULL" && abs([lindex $state 2]) > abs($previous_error)} {
          lappend back [list $clock $previous [$inst getName]]
        }
      }
      foreach entry $back {
        lassign $entry clock previous name
        $clock disconnect
        $clock connect [$block findNet $previous]
        dict unset taps $name
      }
      unset undo
      if {[llength $back]} {
        puts "clock_balance: [llength $back] moves taken back"
        balance_remove_idle_buffers
        estimate_parasitics -placement
      }
    }

    # wire delay per micron, as measured on each moved sink's new branch
    foreach sink [balance_live $balance_sinks] {
      lassign $sink inst clock
      if {![dict exists $taps [$inst getName]]} {
        continue
      }
      set net [$block findNet [dict get $taps [$inst getName]]]
      lassign [balance_location $net] x y
      lassign [balance_sink_location $inst $clock] sink_x sink_y
      set distance [expr {max(1.0, (abs($x - $sink_x) + abs($y - $sink_y)) / double($dbu))}]
      dict set wire_delay [$inst getName] [expr {max(0.0, ([balance_arrival $clock] - [balance_net_arrival $net]) / $distance)}]
    }
  }
}

# padding: buffers in front of each sink that is still early
set delay_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_DELAY)]
set step [dict create]
for {set pass 1} {$pass <= 5} {incr pass} {
  estimate_parasitics -placement
  set means [balance_register_means]
  set target [dict get $means $main_root]
  puts [format "clock_balance: padding pass %d, ungated registers on %s at %.1f ps" $pass $main_root $target]
  set plan {}
  foreach sink [balance_live $balance_sinks] {
    set state [balance_state $sink $means $target]
    if {$state eq ""} {
      continue
    }
    lassign $sink inst clock
    lassign $state latency arrival error
    set name [$inst getName]
    set per_stage [expr {[dict exists $step $name] ? [dict get $step $name] : 20.0}]
    set stages [expr {abs($error) <= $tolerance ? 0 : int(round(-$error / $per_stage))}]
    puts [format "clock_balance:   %-48s at %6.1f + %5.1f, %+6.1f ps, %+d stages" $name $arrival $latency $error $stages]
    if {$stages != 0} {
      lappend plan [list $inst $clock $stages]
      dict set before $name $arrival
    }
  }
  set changed [llength $plan]
  foreach entry $plan {
    lassign $entry inst clock stages
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [$clock getNet]
      set pad_name [balance_new_name clock_balance_delay]
      set pad [odb::dbInst_create $block $delay_master $pad_name]
      lassign [balance_sink_location $inst $clock] x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      [$pad findITerm A] connect $net
      set pad_net [odb::dbNet_create $block "${pad_name}_net"]
      $pad_net setSigType CLOCK
      [$pad findITerm Y] connect $pad_net
      $clock disconnect
      $clock connect $pad_net
    }
    for {set stage 0} {$stage < -$stages} {incr stage} {
      set driver [balance_driver [$clock getNet]]
      if {$driver eq "" || ![string match clock_balance_delay_* [[$driver getInst] getName]]} {
        break
      }
      set pad [$driver getInst]
      set pad_net [$clock getNet]
      if {[llength [$pad_net getITerms]] != 2} {
        break
      }
      set net [[$pad findITerm A] getNet]
      $clock disconnect
      $clock connect $net
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
    }
    dict set stages_of [$inst getName] $stages
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  foreach sink [balance_live $balance_sinks] {
    lassign $sink inst clock
    set name [$inst getName]
    if {[dict exists $stages_of $name] && [dict get $stages_of $name] != 0} {
      set measured [expr {([balance_arrival $clock] - [dict get $before $name]) / double([dict get $stages_of $name])}]
      if {$measured > 5} {
        dict set step $name $measured
      }
      dict set stages_of $name 0
    }
  }
}
global_connect
