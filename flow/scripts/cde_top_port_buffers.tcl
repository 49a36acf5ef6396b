# The fabric_out pins sit on the south edge below the node store, where no
# row is, so buffer_ports leaves their buffers over the node store and the
# legalizer would take many of them west into the top logic. Each is moved
# first into the south channel rows above the node store, under its own pin.
set block [ord::get_db_block]
set row_halo 2160
set channel_y [expr {[[[$block findInst u_node_store] getBBox] yMax] + $row_halo}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match {fabric_out*} [$bterm getName]]} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  [$driver getInst] setLocation [[$bterm getBBox] xMin] $channel_y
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
  if {[$pin_3 getNet] ne $net} {
    continue
  }
  set source [shared_root $net]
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
