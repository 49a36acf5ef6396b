set block [ord::get_db_block]
set core [$block getCoreArea]
set lane_0 [$block findInst u_lane_0]
set store [$block findInst u_node_store]

# the nearest row above or below a height, since rows stop short of every block
proc row_at {y direction} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set row_y [[$row getBBox] yMin]
    if {($direction eq "up" && $row_y >= $y && ($best eq "" || $row_y < $best))
        || ($direction eq "down" && $row_y + 270 <= $y && ($best eq "" || $row_y > $best))} {
      set best $row_y
    }
  }
  if {$best eq ""} {
    error "port buffers: no row $direction from $y"
  }
  return $best
}
set channel_y [row_at [[$store getBBox] yMax] up]
set north_y [row_at [[$lane_0 getBBox] yMax] up]
set center_y [row_at [[$lane_0 getBBox] yMin] down]
set south_y [row_at [$core yMin] up]

proc shared_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# the loads at the end of a chain of buffers that starts at this net
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend loads {*}[chain_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# fabric_in spans: the north strip to stage 1 over lane 1
set span_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set spans {}
set moved_in 0
set moved_out 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[string match {fabric_out*} $name]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set port_buffer [$driver getInst]
    $port_buffer setLocation [[$bterm getBBox] xMin] $south_y
    set input [$port_buffer findITerm A]
    set source [shared_root [$input getNet]]
    if {$source ne [$input getNet]} {
      $input disconnect
      $input connect $source
    }
    incr moved_out
  } elseif {[string match {fabric_in*} $name]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      continue
    }
    set port_buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$port_buffer getMaster] getName]]} {
      continue
    }
    $port_buffer setLocation [[$bterm getBBox] xMin] $north_y
    $port_buffer swapMaster $span_buffer
    set output [[$port_buffer findITerm Y] getNet]
    foreach load [chain_loads $output] {
      if {[$load getNet] ne $output} {
        $load disconnect
        $load connect $output
      }
    }
    lappend spans $output
    incr moved_in
  }
}
puts "port buffers: $moved_in fabric_in buffers moved into the north strip, $moved_out fabric_out buffers into the east logic's bottom rows"

# Stage 1 to stage 2 is one lane's height of M7 over lane 3, where no row
# can take a repeater, so each stage 1 flop's inverter moves to it, is
# sized to drive the span and joins stage 2 straight. Repair leaves the span alone.
# INVx13: with the INVx4 of the eighth and ninth passes, 236 of the 552
# spans' far ends read over the 320 ps slew limit at SS on run r's
# extracted wires, and 87 with an INVx13 in its place (probe of the ninth
# pass, wires as routed).
set span_inverter [[ord::get_db] findMaster INVx13_ASAP7_75t_R]
set joined 0
foreach inst [$block getInsts] {
  if {![string match {u_pass_stage2.*} [$inst getName]]} {
    continue
  }
  set data [$inst findITerm D]
  set root [shared_root [$data getNet]]
  set driver [$root getFirstOutput]
  if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inverter [$driver getInst]
  set source_net [shared_root [[$inverter findITerm A] getNet]]
  set source [$source_net getFirstOutput]
  if {$source eq "NULL" || ![string match {u_pass_stage1.*} [[$source getInst] getName]]} {
    continue
  }
  # the inverter takes the flop's output straight: the repeaters that repair
  # had put between them stood where the inverter had been, beside stage 2,
  # and once the inverter moved the wire ran down the east column and back
  # (87 spans of run c of the sixth pass); left with nothing to drive, they
  # go with the other idle repeaters below
  set inverter_input [$inverter findITerm A]
  if {[$inverter_input getNet] ne $source_net} {
    $inverter_input disconnect
    $inverter_input connect $source_net
  }
  # in the free row above the flop (the flops stand in every other row),
  # within the flop's column: the flop and an INVx13 (0.81 um) do not fit
  # side by side in the grid's 1.728 um column, and no inverter may be
  # pushed under a strap pair
  lassign [[$source getInst] getLocation] x y
  $inverter setLocation $x [expr {$y + [[[$source getInst] getMaster] getHeight]}]
  $inverter swapMaster $span_inverter
  if {[$data getNet] ne $root} {
    $data disconnect
    $data connect $root
  }
  lappend spans $root
  incr joined
}
puts "port buffers: $joined stage 1 to stage 2 spans joined straight"

# Node wires between the node store and the far lanes (0 and 1) cross the
# near lanes on M7. Repair put their repeaters over the near lanes, and the
# legalizer moved them about 40 um aside into the spine, so each wire ran
# along both channels. Each now gets a buffer at both ends of the crossing,
# under its own pins, and the wire between is kept from repair: about 200 um
# of M7 from a BUFx12f.
set anchor [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cde_lane"} {
    lappend lanes $inst
  }
}
set near_y [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
set crossings {}
set anchored 0
foreach lane $lanes {
  set lane_y [[$lane getBBox] yMin]
  if {$lane_y == $near_y} {
    continue
  }
  foreach lane_pin [$lane getITerms] {
    set net [$lane_pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [[$lane_pin getMTerm] getName]]} {
      continue
    }
    if {[$lane_pin isInputSignal]} {
      set source [shared_root $net]
      set driver [$source getFirstOutput]
      if {$driver eq "NULL" || [$driver getInst] ne $store} {
        continue
      }
      set ends [list $driver $channel_y $lane_pin $center_y]
      set sink $lane_pin
    } else {
      set source $net
      set store_pin ""
      foreach candidate [$store getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [shared_root [$candidate getNet]] eq $net} {
          set store_pin $candidate
          break
        }
      }
      if {$store_pin eq ""} {
        continue
      }
      set ends [list $lane_pin $center_y $store_pin $channel_y]
      set sink $store_pin
    }
    lassign $ends first_pin first_y second_pin second_y
    lassign [$first_pin getAvgXY] found first_x
    lassign [$second_pin getAvgXY] found second_x
    set near [odb::dbInst_create $block $anchor "crossing_start_$anchored"]
    $near setLocation $first_x $first_y
    $near setPlacementStatus PLACED
    set far [odb::dbInst_create $block $anchor "crossing_end_$anchored"]
    $far setLocation $second_x $second_y
    $far setPlacementStatus PLACED
    set span [odb::dbNet_create $block "crossing_span_${anchored}_net"]
    set tail [odb::dbNet_create $block "crossing_end_${anchored}_net"]
    $sink disconnect
    [$near findITerm A] connect $source
    [$near findITerm Y] connect $span
    [$far findITerm A] connect $span
    [$far findITerm Y] connect $tail
    $sink connect $tail
    lappend crossings $span
    incr anchored
  }
}
puts "port buffers: $anchored node wires anchored at both ends of their crossing"

# Lane control wires from the top logic. The south channel cannot carry
# every lane's control traffic east to the spine, so each wire that reaches
# lane 0 or 1 leaves the top logic for a buffer in the south channel above
# it, runs north on M7 over lane 2's outer part to a buffer in the center channel,
# and fans out from there along the center channel and both halves of the
# spine. A wire shared with lanes 2 and 3 takes them on the same way. Lanes
# 0 and 1's outputs to the top logic run the same path back.
proc node_field {name} {
  expr {[string match req_* $name] || [string match ret_* $name] || $name eq "core_clk"}
}
set lane_2 [$block findInst u_lane_2]
set lower_y [[$lane_2 getBBox] yMin]
set span_low [expr {[[$lane_2 getBBox] xMin] + 1500}]
# west of lane 2's node field, whose wires take M7 over it
set span_high ""
foreach lane_pin [$lane_2 getITerms] {
  if {[node_field [[$lane_pin getMTerm] getName]] && [[$lane_pin getMTerm] getName] ne "core_clk"} {
    lassign [$lane_pin getAvgXY] found pin_x
    if {$found && ($span_high eq "" || $pin_x - 2000 < $span_high)} {
      set span_high [expr {$pin_x - 2000}]
    }
  }
}
# and over the top logic itself, so that no span's wire runs east along the
# south channel, whose tracks the lanes 2 and 3 control wires and the result
# word need: each leaves the top logic northward
set logic_east [expr {[[$store getBBox] xMin] - 2000}]
if {$logic_east < $span_high} {
  set span_high $logic_east
}
proc lane_number {inst} {
  return [string index [$inst getName] end]
}
set groups [dict create]
set group_x [dict create]
foreach lane $lanes {
  foreach lane_pin [$lane getITerms] {
    set net [$lane_pin getNet]
    set name [[$lane_pin getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [node_field $name] || [$net isDoNotTouch]} {
      continue
    }
    if {[$lane_pin isInputSignal]} {
      set root [shared_root $net]
      set driver [$root getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
        # Global placement pulls an output inverter that drives four lanes
        # to their pins. It goes back beside the flop that feeds it, so that
        # its wire starts in the top logic like the rest.
        set inverter [$driver getInst]
        if {$y >= $lower_y && [string match INV* [[$inverter getMaster] getName]]} {
          set feed_net [shared_root [[$inverter findITerm A] getNet]]
          set feed [$feed_net getFirstOutput]
          if {$feed ne "NULL"} {
            lassign [[$feed getInst] getLocation] feed_x feed_y
            if {$feed_y < $lower_y} {
              $inverter setLocation $feed_x $feed_y
              set x $feed_x
              set y $feed_y
              # the repeaters that repair put toward its old place go too:
              # left in, they took each wire to the spine and back
              set input [$inverter findITerm A]
              if {[$input getNet] ne $feed_net} {
                $input disconnect
                $input connect $feed_net
              }
            }
          }
        }
      } elseif {[llength [$root getBTerms]]} {
        set box [[lindex [$root getBTerms] 0] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      } else {
        continue
      }
      if {$y >= $lower_y} {
        continue
      }
      dict lappend groups [list in $root] $lane_pin
      dict set group_x [list in $root] $x
    } elseif {[lane_number $lane] in {0 1}} {
      set sinks [chain_loads $net]
      if {![llength $sinks]} {
        continue
      }
      set south 1
      set x 0
      foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        if {$sink_y >= $lower_y || [[[$sink getInst] getMaster] isBlock]} {
          set south 0
        }
        set x $sink_x
      }
      if {$south} {
        dict set groups [list out $lane_pin] $sinks
        dict set group_x [list out $lane_pin] $x
      }
    }
  }
}
set ordered {}
dict for {key pins} $groups {
  if {[lindex $key 0] eq "in" && ![llength [lmap pin $pins {expr {[lane_number [$pin getInst]] in {0 1} ? $pin : [continue]}}]]} {
    continue
  }
  lappend ordered [list $key [dict get $group_x $key]]
}
set ordered [lsort -integer -index 1 $ordered]
set count [llength $ordered]
# The north anchors stand in every other row of the center channel in turn,
# so that their tails leave for the spine at different heights. Placed in
# the top row below lane 0, the legalizer packed the 208 anchors into about
# 4 um of rows west of lane 0's node field, and their tails ran east on
# about 90 M4 tracks: global routing's bottleneck was there (x = 58 um,
# y = 360 um, M4) in the first run of the seventh pass.
set center_rows {}
set center_low [row_at [[$lane_2 getBBox] yMax] up]
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y >= $center_low && $row_y <= $center_y} {
    lappend center_rows $row_y
  }
}
set center_rows [lsort -integer -unique $center_rows]
set center_rows [lmap {row_y skip} $center_rows {set row_y}]
if {![llength $center_rows]} {
  error "port buffers: no rows in the center channel"
}
# Lanes 2 and 3 take a shared wire from its north anchor down the lower
# spine to their control pins, about 150 um: in run u of the ninth pass a
# repair buffer at the spine junction drove that length to the pins of both
# (131 ps, 398 ps of slew), and flat timing missed setup by 42 ps on the
# pose registers to lane 3. A third anchor now stands in the lower spine,
# midway between the center channel and the pins, and drives them.
set lane_3 [$block findInst u_lane_3]
set lower_x [expr {([[$lane_2 getBBox] xMax] + [[$lane_3 getBBox] xMin]) / 2}]
if {[[$lane_2 getBBox] xMax] > [[$lane_3 getBBox] xMin]} {
  set lower_x [expr {([[$lane_3 getBBox] xMax] + [[$lane_2 getBBox] xMin]) / 2}]
}
set lowered 0
set routed 0
foreach entry $ordered {
  lassign $entry key
  lassign $key direction head
  set x [expr {$span_low + ($count > 1 ? ($routed * ($span_high - $span_low)) / ($count - 1) : 0)}]
  set south [odb::dbInst_create $block $anchor "control_south_$routed"]
  $south setLocation $x $channel_y
  $south setPlacementStatus PLACED
  set north [odb::dbInst_create $block $anchor "control_north_$routed"]
  $north setLocation $x [lindex $center_rows [expr {$routed % [llength $center_rows]}]]
  $north setPlacementStatus PLACED
  set span [odb::dbNet_create $block "control_span_${routed}_net"]
  set tail [odb::dbNet_create $block "control_tail_${routed}_net"]
  set loads [dict get $groups $key]
  foreach load $loads {
    $load disconnect
  }
  if {$direction eq "in"} {
    set first $south
    set second $north
    [$first findITerm A] connect $head
  } else {
    set first $north
    set second $south
    [$first findITerm A] connect [$head getNet]
  }
  [$first findITerm Y] connect $span
  [$second findITerm A] connect $span
  [$second findITerm Y] connect $tail
  set upper_loads {}
  set lower_loads {}
  foreach load $loads {
    if {$direction eq "in" && [lane_number [$load getInst]] in {2 3}} {
      lappend lower_loads $load
    } else {
      lappend upper_loads $load
    }
  }
  foreach load $upper_loads {
    $load connect $tail
  }
  if {[llength $lower_loads]} {
    set pin_y 0
    foreach load $lower_loads {
      lassign [$load getAvgXY] found load_x load_y
      set pin_y [expr {$pin_y + $load_y}]
    }
    set pin_y [expr {$pin_y / [llength $lower_loads]}]
    set lower [odb::dbInst_create $block $anchor "control_lower_$routed"]
    $lower setLocation [expr {$lower_x - [$anchor getWidth] / 2}] [row_at [expr {($pin_y + $center_low) / 2}] down]
    $lower setPlacementStatus PLACED
    set lower_tail [odb::dbNet_create $block "control_lower_${routed}_net"]
    [$lower findITerm A] connect $tail
    [$lower findITerm Y] connect $lower_tail
    foreach load $lower_loads {
      $load connect $lower_tail
    }
    incr lowered
  }
  lappend spans $span
  incr routed
}
puts "port buffers: $routed lane control wires routed through the center channel, $lowered of them on to lanes 2 and 3 through an anchor in the lower spine"

# The result word from its west stage, at the top logic's north east corner,
# to its east stage beside the east pins, along the south channel. Left to
# global placement, each bit's inverter went about 100 um south into the top
# logic, toward the east stage, and the wire crossed the node store there in
# one run of 212 um where no row can take a repeater: 310 ps of wire and
# 168 ps at the buffer that drove it, setup -69.8 ps at SS on
# u_result.word_west_q[1] (run ab's second ECO round, twelfth pass); the
# word's load enable (u_result.push_west_q) crossed the same way, 200 um
# over the node store to its 18 multiplexers. Each bit's inverter now
# stands beside its flop, and each wire runs through
# anchors at the channel's west mouth, west of the spine junction and in the
# east logic's top rows, about 90 and 120 um apart, where repair can repeat
# it further.
proc rows_between {low high} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_y [[$row getBBox] yMin]
    if {$row_y >= $low && $row_y + 270 <= $high} {
      lappend rows $row_y
    }
  }
  return [lsort -integer -unique $rows]
}
set store_box [$store getBBox]
set channel_rows [rows_between [$store_box yMax] [[$lane_2 getBBox] yMin]]
set east_rows [lreverse [rows_between [$core yMin] [$store_box yMax]]]
if {[llength $channel_rows] < 16 || [llength $east_rows] < 16} {
  error "port buffers: [llength $channel_rows] south channel rows and [llength $east_rows] east logic rows, 16 each needed"
}
set anchor_width [$anchor getWidth]
# columns of eight anchors in every other row, 2 um apart
proc word_anchor_place {inst x0 rows index direction} {
  set column [expr {$index / 8}]
  set row [lindex $rows [expr {($index % 8) * 2}]]
  $inst setLocation [expr {$x0 + $direction * $column * 2000}] $row
  $inst setPlacementStatus PLACED
}
set west_x [expr {[$store_box xMin] + 500}]
set middle_x [expr {[[$lane_2 getBBox] xMax] - 20000}]
set east_x [expr {[$store_box xMax] + 1000}]
set word_anchored 0
set word_flops 0
foreach flop [$block getInsts] {
  if {![string match {u_result.word_west_q*} [$flop getName]] && ![string match {u_result.push_west_q*} [$flop getName]]} {
    continue
  }
  incr word_flops
  set output [$flop findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "port buffers: [$flop getName] has no QN net"
  }
  set flop_net [$output getNet]
  # the crossings: the flop's own loads east of the node store, and each
  # inverter's there
  set crossings_here {}
  set direct {}
  foreach load [chain_loads $flop_net] {
    set inst [$load getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverted [[$inst findITerm Y] getNet]
      set sinks [lmap sink [chain_loads $inverted] {expr {[lindex [$sink getAvgXY] 1] > [$store_box xMax] ? $sink : [continue]}}]
      if {[llength $sinks]} {
        lappend crossings_here [list $inst $inverted $sinks]
      }
    } elseif {[lindex [$load getAvgXY] 1] > [$store_box xMax]} {
      lappend direct $load
    }
  }
  if {[llength $direct]} {
    lappend crossings_here [list "" $flop_net $direct]
  }
  if {![llength $crossings_here]} {
    error "port buffers: no load of [$flop getName] east of the node store"
  }
  lassign [$flop getLocation] flop_x flop_y
  foreach crossing $crossings_here {
    lassign $crossing inverter source sinks
    if {$inverter ne ""} {
      # beside its flop, on the flop's output straight
      $inverter setLocation $flop_x [expr {$flop_y + [[$flop getMaster] getHeight]}]
      set inverter_input [$inverter findITerm A]
      if {[$inverter_input getNet] ne $flop_net} {
        $inverter_input disconnect
        $inverter_input connect $flop_net
      }
    }
    set previous $source
    foreach {stage x0 rows direction} [list west $west_x $channel_rows 1 middle $middle_x $channel_rows -1 east $east_x $east_rows 1] {
      set buffer [odb::dbInst_create $block $anchor "word_${stage}_$word_anchored"]
      word_anchor_place $buffer $x0 $rows $word_anchored $direction
      set next [odb::dbNet_create $block "word_${stage}_${word_anchored}_net"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $next
      set previous $next
    }
    foreach sink $sinks {
      $sink disconnect
      $sink connect $previous
    }
    incr word_anchored
  }
}
# synthesis keeps only the word's live bits (18 of 32)
if {$word_anchored == 0} {
  error "port buffers: no result word bit anchored"
}
puts "port buffers: $word_anchored result word crossings of $word_flops west stage flops anchored along the south channel"

# repeaters left with nothing to drive
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# the new wires are repeated like the rest, the spans over the partitions aside
foreach span [concat $crossings $spans] {
  $span setDoNotTouch 1
}
# planned trees for the wide high-fanout nets (the resets, scan enable, scan mode)
if {[info exists ::env(CDE_STATIC_TREES)] && $::env(CDE_STATIC_TREES)} {
  source $::env(PROJECT_DIR)/flow/scripts/static_trees.tcl
}
estimate_parasitics -placement
repair_design_helper
