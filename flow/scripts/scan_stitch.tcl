# Chains are stitched by location after global placement, one clock domain
# a chain. SCAN_CHAINS maps each clock root to its chain indices, for example
# "core_clk:0-7"; a root is a clock port or a clock gate whose output is a
# clock of its own (the AXI gate). A synchronizer's first stage goes at the
# head of its chain, where scan_in drives it, so that no chain runs through it.
proc scan_clock_root {iterm roots} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    foreach root $roots {
      if {[string match $root [$inst getName]]} {
        return $root
      }
    }
    set clock_input ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set clock_input $candidate
        break
      }
    }
    if {$clock_input eq ""} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

proc scan_serpentine {flops stripes} {
  # vertical stripes of equal count, each walked row band by row band from the south
  set by_x [lsort -real -index 1 $flops]
  set count [llength $by_x]
  set chains {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {($stripe * $count) / $stripes}]
    set last [expr {(($stripe + 1) * $count) / $stripes - 1}]
    set members [lsort -real -index 2 [lrange $by_x $first $last]]
    set band_size [expr {max(1, int(sqrt([llength $members])))}]
    set order {}
    set band 0
    for {set index 0} {$index < [llength $members]} {incr index $band_size} {
      set row [lsort -real -index 1 [lrange $members $index [expr {$index + $band_size - 1}]]]
      if {$band % 2} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      incr band
    }
    lappend chains $order
  }
  return $chains
}

# Chains in clock-gate groups: each gate's flops are walked together, and the
# groups one after another in the order of their centers, before the list is
# cut into chains of equal length. Neighbours then share a gated tree, so
# that shift hold is met without delay cells except where groups meet.
proc scan_gate_groups {flops count} {
  set groups [dict create]
  foreach item $flops {
    set driver [[[lindex $item 0] findITerm CLK] getNet]
    set key root
    if {$driver ne "NULL" && [$driver getFirstOutput] ne "NULL"} {
      set source [[$driver getFirstOutput] getInst]
      if {[string match ICG* [[$source getMaster] getName]]} {
        set key [$source getName]
      }
    }
    dict lappend groups $key $item
  }
  set centers {}
  dict for {key members} $groups {
    set x 0.0
    set y 0.0
    foreach item $members {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    lappend centers [list $key [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set order {}
  foreach center [lindex [scan_serpentine $centers 1] 0] {
    lappend order {*}[lindex [scan_serpentine [dict get $groups [lindex $center 0]] 1] 0]
  }
  puts "scan_stitch: [dict size $groups] clock-gate groups"
  set total [llength $order]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [lrange $order [expr {($chain * $total) / $count}] [expr {(($chain + 1) * $total) / $count - 1}]]
  }
  return $chains
}

set block [ord::get_db_block]
# A buffer beside a scan port: the ports were buffered before the chains
# existed. It drives a new net from the given one and returns it, or drives
# the net given as the last argument.
proc scan_port_buffer {net name box {output ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} {
    error "scan_stitch: no master $::env(SCAN_PORT_BUFFER)"
  }
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$output eq ""} {
    set output [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

if {![info exists ::env(SCAN_CHAINS)]} {
  error "scan_stitch: SCAN_CHAINS is not set for [$block getName]"
}
set roots {}
set chain_plan [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] root range
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  lappend roots $root
  set indices {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend indices $index
  }
  dict set chain_plan $root $indices
}

# scan flops by clock root
set domains [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK] $roots]
  if {![dict exists $chain_plan $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root', which SCAN_CHAINS does not name"
  }
  lassign [$inst getLocation] x y
  if {[string match *reset_sync*stage1* [$inst getName]]} {
    dict lappend heads $root [list $inst $x $y]
  } else {
    dict lappend domains $root [list $inst $x $y]
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]

# stitch, with a record of every chain for the shift simulation
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set longest 0
dict for {root indices} $chain_plan {
  if {![dict exists $domains $root]} {
    error "scan_stitch: no scan flop is clocked from $root"
  }
  if {[info exists ::env(SCAN_GATE_GROUPS)] && $::env(SCAN_GATE_GROUPS)} {
    set chains [scan_gate_groups [dict get $domains $root] [llength $indices]]
  } else {
    set chains [scan_serpentine [dict get $domains $root] [llength $indices]]
  }
  if {[dict exists $heads $root]} {
    set chains [lreplace $chains 0 0 [concat [dict get $heads $root] [lindex $chains 0]]]
  }
  foreach index $indices order $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: chain $index has no scan_in or scan_out port"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    set loads [lmap iterm [$previous getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set first [lindex $loads 0]
    if {[llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
      # the port's own buffer from port buffering
      set previous [[[$first getInst] findITerm Y] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
        [[$first getInst] findITerm Y] connect $previous
      }
    } else {
      set previous [scan_port_buffer $previous "scan_in_buffer_$index" [$scan_in getBBox]]
    }
    foreach item $order {
      set inst [lindex $item 0]
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
      puts $record "$index [$inst getName]"
    }

    # the RTL ties scan_out low until now, through the port's buffer
    set old [$scan_out getNet]
    $scan_out disconnect
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set driver ""
      set others 0
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr others
        }
      }
      if {$others} {
        break
      }
      set next "NULL"
      if {$driver ne ""} {
        set driver_master [[$driver getMaster] getName]
        if {[string match BUF* $driver_master]} {
          set next [[$driver findITerm A] getNet]
        } elseif {![string match TIE* $driver_master]} {
          break
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
      set old $next
    }
    # a gate held by scan_en keeps the chain's end off the pin in functional mode
    if {[info exists ::env(SCAN_OUT_GATE)]} {
      set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
      if {$gate_master eq "NULL"} {
        error "scan_stitch: no master $::env(SCAN_OUT_GATE)"
      }
      set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
      $gate setLocation {*}[[lindex $order end 0] getLocation]
      $gate setPlacementStatus PLACED
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect $scan_enable
      set previous [odb::dbNet_create $block "scan_out_gate_${index}_net"]
      [$gate findITerm Y] connect $previous
    }
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    $scan_out connect $port_net
    scan_port_buffer $previous "scan_out_buffer_$index" [$scan_out getBBox] $port_net
    set longest [expr {max($longest, [llength $order])}]
    puts "scan_stitch: chain $index on $root, [llength $order] flops"
  }
}
close $record
puts "scan_stitch: longest chain $longest flops"
