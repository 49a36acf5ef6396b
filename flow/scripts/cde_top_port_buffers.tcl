# The fabric_out pins sit on the south edge below the node store, where no
# row is, so buffer_ports leaves their buffers over the node store and the
# legalizer would take many of them west into the top logic. Each is moved
# first into the south channel rows above the node store, under its own pin.
set block [ord::get_db_block]
set row_halo 2160
set channel_y [expr {[[[$block findInst u_node_store] getBBox] yMax] + $row_halo}]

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

# The repeaters that repair put between a stage 2 flop and its port buffer
# were placed for the buffer's first place, over the node store, and ran up
# the spine and back. The moved buffer is joined straight to the flop's net,
# and the wire between is repaired again below.
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match {fabric_out*} [$bterm getName]]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set port_buffer [$driver getInst]
  $port_buffer setLocation [[$bterm getBBox] xMin] $channel_y
  set input [$port_buffer findITerm A]
  set source [shared_root [$input getNet]]
  if {$source ne [$input getNet]} {
    $input disconnect
    $input connect $source
  }
  incr moved
}
puts "port buffers: $moved fabric_out buffers moved into the south channel"

# The dispatcher and the exit combine sit west of the node store, and the
# wires that they share between lanes 1 and 3 were repeated along the south
# channel, which has a third of the center channel's tracks. Each such wire
# now leaves its source for a buffer in the center channel under lane 0's
# pin, runs east along the center channel to a buffer under lane 1's pin,
# and drops on M7 over lane 3 to that lane's pin. Lane 0 shares the west
# buffer where its pin hangs from the same source.
set center_y [expr {([[[$block findInst u_lane_2] getBBox] yMax] + [[[$block findInst u_lane_0] getBBox] yMin]) / 2}]
set repeater [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set lane_0 [$block findInst u_lane_0]
set lane_1 [$block findInst u_lane_1]
set lane_3 [$block findInst u_lane_3]
set rerouted 0
foreach pin_1 [$lane_1 getITerms] {
  set net [$pin_1 getNet]
  if {![$pin_1 isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [[$pin_1 getMTerm] getName]
  if {[string match scan_* $name]} {
    continue
  }
  set pin_3 [$lane_3 findITerm $name]
  set pin_0 [$lane_0 findITerm $name]
  if {[$pin_3 getNet] eq "NULL"} {
    continue
  }
  set source [shared_root $net]
  if {[shared_root [$pin_3 getNet]] ne $source} {
    continue
  }
  if {[llength [$source getBTerms]]} {
    continue
  }
  lassign [$pin_0 getAvgXY] found x_0 y_0
  lassign [$pin_1 getAvgXY] found x_1 y_1

  set west [odb::dbInst_create $block $repeater "center_west_$rerouted"]
  $west setLocation $x_0 $center_y
  $west setPlacementStatus PLACED
  set east [odb::dbInst_create $block $repeater "center_east_$rerouted"]
  $east setLocation $x_1 $center_y
  $east setPlacementStatus PLACED
  set west_net [odb::dbNet_create $block "center_west_${rerouted}_net"]
  set east_net [odb::dbNet_create $block "center_east_${rerouted}_net"]
  set lane_0_shared [expr {[$pin_0 getNet] ne "NULL" && [shared_root [$pin_0 getNet]] eq $source}]

  [$west findITerm A] connect $source
  [$west findITerm Y] connect $west_net
  [$east findITerm A] connect $west_net
  [$east findITerm Y] connect $east_net
  foreach pin [list $pin_1 $pin_3] {
    $pin disconnect
    $pin connect $east_net
  }
  if {$lane_0_shared} {
    $pin_0 disconnect
    $pin_0 connect $west_net
  }
  incr rerouted
}

# Node wires between the node store and the far lanes (0 and 1) cross the
# near lanes on M7. Repair put their repeaters over the near lanes, and the
# legalizer moved them about 40 um aside into the spine, so each wire ran
# along both channels. Each now gets a buffer at both ends of the crossing,
# under its own pins, and the wire between is kept from repair: about 200 um
# of M7 from a BUFx12f.
set anchor [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set store [$block findInst u_node_store]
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
      set ends [list $driver $channel_y $lane_pin [expr {$lane_y - $row_halo}]]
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
      set ends [list $lane_pin [expr {$lane_y - $row_halo}] $store_pin $channel_y]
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
puts "port buffers: $rerouted wires shared by lanes 1 and 3 run through the center channel"

# the new wires are repeated like the rest, the crossings aside
foreach span $crossings {
  $span setDoNotTouch 1
}
estimate_parasitics -placement
repair_design_helper
