# The stage 1 to stage 2 spans of the pass-through (552 wires) take M7 over
# lane 3 in the plan's pass band, from the stage 1 block in the center
# channel to the stage 2 block in the south channel. With the top's M7 strap
# pairs standing in the band too, a flop or inverter under a pair had no
# track straight down, and global routing sent about a hundred spans round
# through the channels. The band is kept free of M7 straps from the node
# store's top edge to lane 1's bottom edge: lane 3's M6 supply straps reach
# the M7 straps west of the band and the east column's, the channels' rails
# are fed by the M5 and M6 straps that stay, and the drop is read by the IR
# check.
package require json
source $::env(PROJECT_DIR)/flow/pdn/strap_edit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(FLOORPLAN_PLAN)]
set plan [json::json2dict [read $handle]]
close $handle
lassign [dict get $plan pass_band] band_x1 band_x2
set store [$block findInst u_node_store]
set lane [$block findInst u_lane_1]
if {$store eq "NULL" || $lane eq "NULL"} {
  error "pass band: no u_node_store or u_lane_1"
}
set box [list [expr {round($band_x1 * $dbu)}] [[$store getBBox] yMax] [expr {round($band_x2 * $dbu)}] [[$lane getBBox] yMin]]
clear_box {VDD VSS} $box {M7}
puts "pass band: M7 supply straps cleared from x = $band_x1 to $band_x2 um, y = [expr {[lindex $box 1] / double($dbu)}] to [expr {[lindex $box 3] / double($dbu)}] um"
