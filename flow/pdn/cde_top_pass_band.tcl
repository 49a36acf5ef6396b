# The stage 1 to stage 2 spans of the pass-through (552 wires) take M7 over
# lane 3 in the plan's pass band, from the stage 1 block in the center
# channel to the stage 2 block in the south channel. With the top's M7 strap
# pairs standing in the band too, a flop or inverter under a pair had no
# track straight down, and global routing sent about a hundred spans round
# through the channels. The fabric_in spans (port buffer to stage 1) met
# the same pairs over lane 1 and in the north strip, where a span has to
# climb from its buffer to M7: with those straps in place, 174 of the 552
# spans went east along the strip and down the east column, and global
# routing overflowed by 1,235; without them, 66 and 50 (runs u and u3 of
# the fifth pass). The band is therefore kept free of M7 straps from the
# node store's top edge to the die's top edge, but for every second pair
# (the plan's band_straps): with none, lanes 1 and 3 reached only the M7
# straps west of the band, their M6 stripes end 1.64 um short of the east
# column's straps, and the east 68.7 um of each lane hung on one end, about
# 110 mV by the design review's estimate (fifth-pass plan change, G1). The
# flop columns, the fabric_in pins and their port buffers keep clear of the
# kept pairs, so that each span climbs to M7 beside its cell.
package require json
source $::env(PROJECT_DIR)/flow/pdn/strap_edit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(FLOORPLAN_PLAN)]
set plan [json::json2dict [read $handle]]
close $handle
lassign [dict get $plan pass_band] band_x1 band_x2
set store [$block findInst u_node_store]
if {$store eq "NULL"} {
  error "pass band: no u_node_store"
}
set y1 [[$store getBBox] yMax]
set y2 [[$block getDieArea] yMax]
set lane_0 [$block findInst u_lane_0]
if {$lane_0 eq "NULL"} {
  error "pass band: no u_lane_0"
}
set stub_y [expr {[[$lane_0 getBBox] yMax] - round([dict get $plan strip_stub_depth] * $dbu)}]
# Between the kept pairs, the pairs of the plan's strip_straps stay as stubs
# from stub_y up to the die's edge (see below); everything else goes.
set windows {}
foreach window [dict get $plan band_straps] {
  lappend windows [list {*}$window $y2]
}
foreach window [dict get $plan strip_straps] {
  lappend windows [list {*}$window $stub_y]
}
lappend windows [list $band_x2 $band_x2 $y2]
set x1 $band_x1
set kept 0
foreach window [lsort -real -index 0 $windows] {
  lassign $window w1 w2 top
  if {$w1 > $x1} {
    clear_box {VDD VSS} [list [expr {round($x1 * $dbu)}] $y1 [expr {round($w1 * $dbu)}] $y2] {M7}
  }
  if {$top < $y2} {
    clear_box {VDD VSS} [list [expr {round($w1 * $dbu)}] $y1 [expr {round($w2 * $dbu)}] $top] {M7}
  } else {
    incr kept
  }
  set x1 [expr {max($x1, $w2)}]
}
incr kept -1
# The pairs between the kept ones stay as stubs from the strip stub depth
# below the lanes' top edge up to the die's edge (the plan's strip_straps):
# the north strip's rows hung on the kept pairs alone (VDD 2.02% midway
# between two, run u of the ninth pass). Each stub keeps its vias to the M8
# stripes over the lane's top and to the strip's M6 pair.
set stubs 0
foreach window [dict get $plan strip_straps] {
  lassign $window w1 w2
  set left 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} {
          continue
        }
        if {[$sbox xMin] >= round($w1 * $dbu) && [$sbox xMax] <= round($w2 * $dbu) && [$sbox yMax] > $stub_y} {
          incr left
        }
      }
    }
  }
  if {$left < 2} {
    error "pass band: $left M7 straps left in the strip stub window $window, a VDD and a VSS wanted"
  }
  incr stubs
}
puts "pass band: M7 supply straps cleared from x = $band_x1 to $band_x2 um, y = [expr {$y1 / double($dbu)}] to [expr {$y2 / double($dbu)}] um, but for $kept pairs and $stubs stubs above y = [expr {$stub_y / double($dbu)}] um"
