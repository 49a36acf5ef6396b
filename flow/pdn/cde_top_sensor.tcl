set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# the sensor's window: every VDD and VSS shape over the sensor and 2 um around it goes
set sensor [$block findInst u_sensor]
set sensor_box [$sensor getBBox]
set keepout [expr {round(2.0 * $dbu)}]
set window [list [expr {[$sensor_box xMin] - $keepout}] [expr {[$sensor_box yMin] - $keepout}] \
  [expr {[$sensor_box xMax] + $keepout}] [expr {[$sensor_box yMax] + $keepout}]]

source $::env(PROJECT_DIR)/flow/pdn/strap_edit.tcl

clear_box {VDD VSS} $window all
set window_pins [clear_pin_box {VDD VSS} $window all]

proc pin_boxes {inst pin_name} {
  if {[$inst getOrient] != "R0"} {
    utl::error PDN 904 "[$inst getName] must be placed R0"
  }
  lassign [$inst getLocation] x0 y0
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend boxes [list [[$geometry getTechLayer] getName] [expr {$x0 + [$geometry xMin]}] [expr {$y0 + [$geometry yMin]}] \
        [expr {$x0 + [$geometry xMax]}] [expr {$y0 + [$geometry yMax]}]]
    }
  }
  return $boxes
}

# VDDA bumps: the two sites of the bump column over the sensor nearest to it
set bump_pitch [expr {round(40.0 * $dbu)}]
set pad [expr {round(16.0 * $dbu)}]
set sensor_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2}]
set sensor_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2}]
set bump_x [expr {($sensor_x / $bump_pitch) * $bump_pitch + $bump_pitch / 2}]
set bump_low [expr {(($sensor_y - $bump_pitch / 2) / $bump_pitch) * $bump_pitch + $bump_pitch / 2}]
set vdda_bumps [list [list $bump_x $bump_low] [list $bump_x [expr {$bump_low + $bump_pitch}]]]
set column [list [expr {$bump_x - $pad / 2}] [expr {$bump_low - $pad / 2}] \
  [expr {$bump_x + $pad / 2}] [expr {$bump_low + $bump_pitch + $pad / 2}]]
clear_box {VDD VSS} $column {M8 M9}
set column_pins [clear_pin_box {VDD VSS} $column {M8 M9}]
utl::info PDN 906 "sensor: $window_pins supply pins cut at its window, $column_pins at its bump column"

# Each supply pin gets its own local grid over the sensor: M6 stubs across
# the M5 pin every 0.64 um, an M7 strap along it and M8 straps to the feed,
# with two cuts or more at every crossing. A single via stack from M8 to the
# pin left 32 ohm between bump and pin, where 2 mA at 1.4% allows 4.9.
proc pin_grid {swire box} {
  global tech dbu
  lassign $box layer px1 py1 px2 py2
  set cx [expr {($px1 + $px2) / 2}]
  set m7_half [expr {round(0.272 * $dbu)}]
  set stub_half [expr {round(0.144 * $dbu)}]
  set cut_offset [expr {round(0.1 * $dbu)}]
  odb::dbSBox_create $swire [$tech findLayer M7] [expr {$cx - $m7_half}] $py1 [expr {$cx + $m7_half}] $py2 STRIPE
  for {set y [expr {$py1 + round(0.32 * $dbu)}]} {$y < $py2 - round(0.2 * $dbu)} {incr y [expr {round(0.64 * $dbu)}]} {
    odb::dbSBox_create $swire [$tech findLayer M6] $px1 [expr {$y - $stub_half}] $px2 [expr {$y + $stub_half}] STRIPE
    foreach dx [list -$cut_offset $cut_offset] {
      odb::dbSBox_create $swire [$tech findVia VIA56] [expr {$cx + $dx}] $y STRIPE
      odb::dbSBox_create $swire [$tech findVia VIA67] [expr {$cx + $dx}] $y STRIPE
    }
  }
  return $cx
}

# the strap's corners in the order that its callers and dbSBox_create use:
# with x2 and y1 swapped, every strap was drawn from x1 to y1 and from x2 to
# y2, a rectangle across lanes 1 and 3 that shorted VDDA to the VDD and VSS
# M8 straps (run r of the eighth pass)
# (vias to the pin's M7 strap only where it runs: from via_low to via_high)
proc m8_strap {swire cx x1 y1 x2 y2 {via_low ""} {via_high ""}} {
  global tech dbu
  odb::dbSBox_create $swire [$tech findLayer M8] $x1 $y1 $x2 $y2 STRIPE
  set cut [expr {round(0.2 * $dbu)}]
  set cut_offset [expr {round(0.12 * $dbu)}]
  set low [expr {$via_low eq "" ? $y1 + $cut : max($y1 + $cut, $via_low)}]
  set high [expr {$via_high eq "" ? $y2 - $cut : min($y2 - $cut, $via_high)}]
  for {set y $low} {$y <= $high} {incr y $cut} {
    foreach dx [list -$cut_offset $cut_offset] {
      odb::dbSBox_create $swire [$tech findVia VIA78] [expr {$cx + $dx}] $y STRIPE
    }
  }
}

foreach net_name {VDDA VSS} {
  set boxes [pin_boxes $sensor $net_name]
  if {![llength $boxes]} {
    utl::error PDN 901 "u_sensor has no $net_name pin"
  }
  dict set pins $net_name [lindex $boxes 0]
}
set strap_width [expr {round(1.6 * $dbu)}]
set reach [expr {round(0.3 * $dbu)}]

# VDDA: M8 straps west to a wide M9 strap in the bump column, which carries the bump pin
set vdda [odb::dbSWire_create [$block findNet VDDA] ROUTED]
set cx [pin_grid $vdda [dict get $pins VDDA]]
lassign [dict get $pins VDDA] layer px1 py1 px2 py2
# M9 is at most 2 um wide (M9.W.5): the 12 um under the bump column is
# three straps of the grid's M9 width and spacing (1.6 um at a 4 um pitch);
# one 12 um strap broke the rule (run r of the eighth pass)
set m9_half [expr {round(6.0 * $dbu)}]
set m9_x1 [expr {$bump_x - $m9_half}]
set m9_x2 [expr {$bump_x + $m9_half}]
set m9_pitch [expr {round(4.0 * $dbu)}]
set m9_straps {}
# the column's cut ends the VDD and VSS M9 straps at its edges: VDDA keeps
# 1 um clear of them
set m9_y1 [expr {[lindex $column 1] + round(1.0 * $dbu)}]
set m9_y2 [expr {[lindex $column 3] - round(1.0 * $dbu)}]
foreach offset [list -$m9_pitch 0 $m9_pitch] {
  set x1 [expr {$bump_x + $offset - $strap_width / 2}]
  set x2 [expr {$bump_x + $offset + $strap_width / 2}]
  odb::dbSBox_create $vdda [$tech findLayer M9] $x1 $m9_y1 $x2 $m9_y2 STRIPE
  lappend m9_straps [list $x1 $x2]
}
# M8-to-M9 vias every 0.228 um, each with its 40 nm enclosure inside the
# strap on both layers: with the centre only kept below the strap's high
# edge, the last via stood up to 16 nm past it, a sliver under M8's and M9's
# 40 nm minimum length (100 markers, M8.L.1 and M9.L.1, in run u)
set via_cut [expr {round(0.228 * $dbu)}]
set via_keep [expr {round(0.06 * $dbu)}]
set vdda_straps 0
for {set y [expr {$py1 + $strap_width / 2}]} {$y + $strap_width / 2 <= $py2} {incr y [expr {2 * $strap_width}]} {
  set y1 [expr {$y - $strap_width / 2}]
  set y2 [expr {$y + $strap_width / 2}]
  m8_strap $vdda $cx [expr {min($m9_x1, $px1)}] $y1 [expr {$cx + $reach}] $y2
  foreach m9 $m9_straps {
    lassign $m9 sx1 sx2
    for {set x [expr {$sx1 + $via_cut}]} {$x + $via_keep <= $sx2} {incr x $via_cut} {
      for {set via_y [expr {$y1 + $via_cut}]} {$via_y + $via_keep <= $y2} {incr via_y $via_cut} {
        odb::dbSBox_create $vdda [$tech findVia VIA89] $x $via_y STRIPE
      }
    }
  }
  incr vdda_straps
}
set net [$block findNet VDDA]
$net setSpecial
set bterm [$block findBTerm VDDA]
if {$bterm == "NULL"} {
  set bterm [odb::dbBTerm_create $net VDDA]
}
$bterm setSigType POWER
$bterm setIoType INOUT
set bpin [odb::dbBPin_create $bterm]
foreach m9 $m9_straps {
  odb::dbBox_create $bpin [$tech findLayer M9] [lindex $m9 0] $m9_y1 [lindex $m9 1] $m9_y2
}
$bpin setPlacementStatus FIRM

# VSS: M8 straps east, each on a VSS M8 strap of the grid that the window
# cut, so that the pin joins the mesh wherever that strap resumes. A strap
# that meets the pin's M7 strap over 1 um or more counts: with only those
# wholly within the pin's length, the pin took one, and VSS dropped 1.51%
# at the sensor (run u of the ninth pass).
set vss [odb::dbSWire_create [$block findNet VSS] ROUTED]
set cx [pin_grid $vss [dict get $pins VSS]]
lassign [dict get $pins VSS] layer px1 py1 px2 py2
set window_x2 [lindex $window 2]
set vss_straps 0
set vss_rows {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [[$sbox getTechLayer] getName] != "M8"} {
      continue
    }
    if {[$sbox xMin] != $window_x2 || min([$sbox yMax], $py2) - max([$sbox yMin], $py1) < round(1.0 * $dbu)} {
      continue
    }
    lappend vss_rows [list [$sbox yMin] [$sbox yMax]]
  }
}
foreach row [lsort -unique $vss_rows] {
  m8_strap $vss $cx [expr {$cx - $reach}] [lindex $row 0] [expr {$window_x2 + round(1.0 * $dbu)}] [lindex $row 1] \
    [expr {$py1 + round(0.1 * $dbu)}] [expr {$py2 - round(0.1 * $dbu)}]
  incr vss_straps
}
if {$vdda_straps < 2 || $vss_straps < 2} {
  utl::error PDN 902 "sensor supply straps: $vdda_straps on VDDA, $vss_straps on VSS"
}
utl::info PDN 905 "sensor supply straps: $vdda_straps on VDDA, $vss_straps on VSS"

# bump feed points for static IR: every M9 strap of the pad's net under each 16 um pad
set die [$block getDieArea]
set sources {}
for {set bx [expr {$bump_pitch / 2}]} {$bx < [$die xMax]} {incr bx $bump_pitch} {
  for {set by [expr {$bump_pitch / 2}]} {$by < [$die yMax]} {incr by $bump_pitch} {
    set net_name [expr {(($bx / $bump_pitch) + ($by / $bump_pitch)) % 2 ? "VSS" : "VDD"}]
    if {[lsearch -exact $vdda_bumps [list $bx $by]] >= 0} {
      set net_name VDDA
    }
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] != "M9"} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        if {abs($x - $bx) <= $pad / 2 && [$sbox yMin] <= $by && [$sbox yMax] >= $by} {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($by) / $dbu}]]
        }
      }
    }
  }
}
if {[info exists ::env(POWER_SOURCES)]} {
  set sources_file $::env(POWER_SOURCES)
} else {
  set sources_file $::env(RESULTS_DIR)/power_sources.toml
}
set handle [open $sources_file w]
puts $handle "# generated by flow/pdn/cde_top.tcl"
foreach net_name {VDD VSS VDDA} {
  if {![dict exists $sources $net_name]} {
    utl::error PDN 903 "no bump feed point on $net_name"
  }
  puts $handle "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $handle
