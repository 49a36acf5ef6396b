proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc clear_box {net_names box layers} {
  set block [ord::get_db_block]
  foreach name $net_names {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        set shape [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {![overlaps $shape $box]} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via == "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {$layers == "all" || [lsearch $layers [[$via getTopLayer] getName]] >= 0
              || [lsearch $layers [[$via getBottomLayer] getName]] >= 0} {
            odb::dbSBox_destroy $sbox
          }
          continue
        }
        set layer [$sbox getTechLayer]
        if {$layers != "all" && [lsearch $layers [$layer getName]] < 0} {
          continue
        }
        set type [$sbox getWireShapeType]
        lassign $shape x1 y1 x2 y2
        lassign $box bx1 by1 bx2 by2
        odb::dbSBox_destroy $sbox
        # keep what lies outside the box on either side along the wire
        if {$x2 - $x1 >= $y2 - $y1} {
          if {$x1 < $bx1} { odb::dbSBox_create $swire $layer $x1 $y1 $bx1 $y2 $type }
          if {$x2 > $bx2} { odb::dbSBox_create $swire $layer $bx2 $y1 $x2 $y2 $type }
        } else {
          if {$y1 < $by1} { odb::dbSBox_create $swire $layer $x1 $y1 $x2 $by1 $type }
          if {$y2 > $by2} { odb::dbSBox_create $swire $layer $x1 $by2 $x2 $y2 $type }
        }
      }
    }
  }
}

# The grid's M9 pins (define_pdn_grid -pins M9) run the straps' full length
# and are not straps, so clear_box leaves them: the VDD and VSS pins crossed
# the sensor's bump column over its VDDA straps (2 shorts on M9 in run t of
# the ninth pass). Each pin that meets the box is drawn again without the
# part inside it; returns the number of pins trimmed.
proc clear_pin_box {net_names box layers} {
  set block [ord::get_db_block]
  lassign $box bx1 by1 bx2 by2
  set trimmed 0
  foreach name $net_names {
    foreach bterm [[$block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set keep {}
        set cut 0
        foreach box_shape [$bpin getBoxes] {
          set layer [$box_shape getTechLayer]
          set shape [list [$box_shape xMin] [$box_shape yMin] [$box_shape xMax] [$box_shape yMax]]
          if {($layers != "all" && [lsearch $layers [$layer getName]] < 0) || ![overlaps $shape $box]} {
            lappend keep [list $layer {*}$shape]
            continue
          }
          set cut 1
          lassign $shape x1 y1 x2 y2
          if {$x2 - $x1 >= $y2 - $y1} {
            if {$x1 < $bx1} { lappend keep [list $layer $x1 $y1 $bx1 $y2] }
            if {$x2 > $bx2} { lappend keep [list $layer $bx2 $y1 $x2 $y2] }
          } else {
            if {$y1 < $by1} { lappend keep [list $layer $x1 $y1 $x2 $by1] }
            if {$y2 > $by2} { lappend keep [list $layer $x1 $by2 $x2 $y2] }
          }
        }
        if {!$cut} {
          continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach piece $keep {
          lassign $piece layer x1 y1 x2 y2
          odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
        }
        $pin setPlacementStatus $status
        incr trimmed
      }
    }
  }
  return $trimmed
}
