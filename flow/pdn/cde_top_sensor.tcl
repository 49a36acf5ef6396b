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

# sensor supplies: an M8 strap over each supply pin, stacked vias down to the pin
set strap_width [expr {round(1.6 * $dbu)}]
set landing [expr {round(0.15 * $dbu)}]
set via_step [expr {round(1.0 * $dbu)}]
set via_stack {VIA78 VIA67 VIA56 VIA45 VIA34 VIA23 VIA12}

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

proc drop_to_pin {swire x y pin_layer} {
  global tech via_stack landing
  foreach via_name $via_stack {
    set via [$tech findVia $via_name]
    odb::dbSBox_create $swire $via $x $y STRIPE
    set bottom [[$via getBottomLayer] getName]
    if {$bottom == $pin_layer} {
      return
    }
    odb::dbSBox_create $swire [$via getBottomLayer] [expr {$x - $landing}] [expr {$y - $landing}] \
      [expr {$x + $landing}] [expr {$y + $landing}] STRIPE
  }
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

# the first VSS M9 strap east of the VDDA column
set vss_tap {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [[$sbox getTechLayer] getName] != "M9"} {
      continue
    }
    if {[$sbox yMin] <= $sensor_y && [$sbox yMax] >= $sensor_y && [$sbox xMin] > [lindex $column 2]
        && ($vss_tap == "" || [$sbox xMin] < [lindex $vss_tap 0])} {
      set vss_tap [list [$sbox xMin] [$sbox xMax]]
    }
  }
}
if {$vss_tap == ""} {
  utl::error PDN 902 "no VSS M9 strap east of the sensor window"
}

# one M8 strap a supply pin, from the pin to its M9 strap
set cut [expr {round(0.228 * $dbu)}]
dict set m9_span VDDA [list [expr {$bump_x - $strap_width / 2}] [expr {$bump_x + $strap_width / 2}]]
dict set m9_span VSS $vss_tap
foreach net_name {VDDA VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set boxes [pin_boxes $sensor $net_name]
  if {![llength $boxes]} {
    utl::error PDN 901 "u_sensor has no $net_name pin"
  }
  lassign [lindex $boxes [expr {[llength $boxes] / 2}]] pin_layer px1 py1 px2 py2
  set y [expr {($py1 + $py2) / 2}]
  lassign [dict get $m9_span $net_name] m9_x1 m9_x2
  # the M9 strap can lie on either side of the pin
  set strap_x1 [expr {min($px1, $m9_x1)}]
  set strap_x2 [expr {max($px2, $m9_x2)}]
  odb::dbSBox_create $swire [$tech findLayer M8] $strap_x1 [expr {$y - $strap_width / 2}] $strap_x2 [expr {$y + $strap_width / 2}] STRIPE
  for {set x [expr {$px1 + $via_step / 2}]} {$x < $px2} {incr x $via_step} {
    drop_to_pin $swire $x $y $pin_layer
  }
  for {set x [expr {$m9_x1 + $cut}]} {$x < $m9_x2} {incr x $cut} {
    for {set via_y [expr {$y - $strap_width / 2 + $cut}]} {$via_y < $y + $strap_width / 2} {incr via_y $cut} {
      odb::dbSBox_create $swire [$tech findVia VIA89] $x $via_y STRIPE
    }
  }
  if {$net_name == "VDDA"} {
    odb::dbSBox_create $swire [$tech findLayer M9] $m9_x1 [lindex $column 1] $m9_x2 [lindex $column 3] STRIPE
    set net [$block findNet VDDA]
    $net setSpecial
    set bterm [$block findBTerm VDDA]
    if {$bterm == "NULL"} {
      set bterm [odb::dbBTerm_create $net VDDA]
    }
    $bterm setSigType POWER
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer M9] $m9_x1 [lindex $column 1] $m9_x2 [lindex $column 3]
    $bpin setPlacementStatus FIRM
  }
}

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
