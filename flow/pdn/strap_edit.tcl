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
