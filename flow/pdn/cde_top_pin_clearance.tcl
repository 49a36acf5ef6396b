# A partition pin that a top M5 strap covers has no access point (the
# mirrored lanes' clock pins land under one), so such a strap stops 0.8 um
# short of the partition's edge. At 2 um the cut took the rail vias of the
# channel's row beside the partition (rows start 1.08 um from it) under
# every node field, and the crossing buffers there hung on rails fed from
# beyond the field: 46 mV of VDD drop under lane 1 (run p of the eighth
# pass).
source $::env(PROJECT_DIR)/flow/pdn/strap_edit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set margin [expr {round(0.1 * $dbu)}]
set reach [expr {round(0.8 * $dbu)}]
set cleared 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "droop_thermal_sensor"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set on_m5 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M5"} {
          set on_m5 1
        }
      }
    }
    if {!$on_m5} {
      continue
    }
    set pin [$iterm getBBox]
    set box [list [expr {[$pin xMin] - $margin}] [expr {[$pin yMin] - $reach}] \
      [expr {[$pin xMax] + $margin}] [expr {[$pin yMax] + $reach}]]
    foreach strap $straps {
      if {[overlaps $strap $box]} {
        clear_box {VDD VSS} $box {M5}
        incr cleared
        break
      }
    }
  }
}
puts "post_pdn: $cleared partition pins cleared of M5 straps"
