# PIN FIT
# Whether a cell of another master may take a placed and routed cell's place with no change of
# wiring: the swap stage uses it to make a routed buffer the kit's hold buffer of the same outline.
# Coordinates are database units, rectangles {x0 y0 x1 y1}.

# M1 rectangles of a master's pin, or of its obstructions (pin ""), placed as the instance is
proc placed_rects {db_inst master pin_name} {
  set box [$db_inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$db_inst getOrient]
  set boxes {}
  if {$pin_name eq ""} {
    set boxes [$master getObstructions]
  } else {
    set mterm [$master findMTerm $pin_name]
    if {$mterm eq "NULL"} { return {} }
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set rects {}
  foreach b $boxes {
    set layer [$b getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
    set xa [$b xMin]; set xb [$b xMax]; set ya [$b yMin]; set yb [$b yMax]
    switch $orient {
      R0 { set r [list [expr {$x0 + $xa}] [expr {$y0 + $ya}] [expr {$x0 + $xb}] [expr {$y0 + $yb}]] }
      MX { set r [list [expr {$x0 + $xa}] [expr {$y0 + $height - $yb}] [expr {$x0 + $xb}] [expr {$y0 + $height - $ya}]] }
      MY { set r [list [expr {$x0 + $width - $xb}] [expr {$y0 + $ya}] [expr {$x0 + $width - $xa}] [expr {$y0 + $yb}]] }
      R180 { set r [list [expr {$x0 + $width - $xb}] [expr {$y0 + $height - $yb}] [expr {$x0 + $width - $xa}] [expr {$y0 + $height - $ya}]] }
      default { return -code error "orientation $orient" }
    }
    lappend rects $r
  }
  return $rects
}

proc rects_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Area of rectangle a that the union of rects covers, on the grid of their edges
proc covered_area {a rects} {
  lassign $a ax0 ay0 ax1 ay1
  set xs [list $ax0 $ax1]
  set ys [list $ay0 $ay1]
  foreach r $rects {
    lassign $r x0 y0 x1 y1
    foreach x [list $x0 $x1] { if {$x > $ax0 && $x < $ax1} { lappend xs $x } }
    foreach y [list $y0 $y1] { if {$y > $ay0 && $y < $ay1} { lappend ys $y } }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set xa [lindex $xs $i]; set xb [lindex $xs [expr {$i + 1}]]
      set ya [lindex $ys $j]; set yb [lindex $ys [expr {$j + 1}]]
      set cx [expr {($xa + $xb) / 2.0}]
      set cy [expr {($ya + $yb) / 2.0}]
      foreach r $rects {
        lassign $r x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          incr area [expr {($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Distance between two rectangles, zero where they meet
proc rects_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {hypot($dx, $dy)}]
}

# First-metal shapes of a net's routed wire inside a box: {pin|wire rect}
proc net_m1_shapes {net box} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $last] && $layer eq "M1"} {
        lappend shapes [list wire [list {*}$last {*}$point]]
      }
      set last [lrange $point 0 1]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set point [$decoder getPoint]
      lassign $point px py
      set via [$decoder getTechVia]
      foreach b [$via getBoxes] {
        set l [$b getTechLayer]
        if {$l ne "NULL" && [$l getName] eq "M1"} {
          lappend shapes [list via [list [expr {$px + [$b xMin]}] [expr {$py + [$b yMin]}] [expr {$px + [$b xMax]}] [expr {$py + [$b yMax]}]]]
        }
      }
      set layer [[$via getTopLayer] getName]
      set last [list $px $py]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set point [$decoder getPoint]
      lassign $point px py
      set via [$decoder getVia]
      foreach b [$via getBoxes] {
        set l [$b getTechLayer]
        if {$l ne "NULL" && [$l getName] eq "M1"} {
          lappend shapes [list via [list [expr {$px + [$b xMin]}] [expr {$py + [$b yMin]}] [expr {$px + [$b xMax]}] [expr {$py + [$b yMax]}]]]
        }
      }
      set layer [[$via getTopLayer] getName]
      set last [list $px $py]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$layer eq "M1"} { lappend shapes [list wire rect] }
    }
  }
  set inside {}
  set bb [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach shape $shapes {
    lassign $shape kind rect
    if {$rect eq "rect" || [rects_overlap $rect $bb]} { lappend inside $shape }
  }
  return $inside
}

# May the master named candidate take the instance's place without a change of wiring? The two must
# have one outline and the same signal pins; the routed nets may touch the cell's first metal only
# with via landings, and each landing must meet the candidate's pin over at least the area that it
# met the present one's, and keep the first metal's spacing (um) from the candidate's obstructions.
proc pin_fit {db_inst candidate spacing} {
  set spacing [expr {$spacing * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set old [$db_inst getMaster]
  set new [[ord::get_db] findMaster $candidate]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} { return 0 }
  set box [$db_inst getBBox]
  set obstructions [placed_rects $db_inst $new ""]
  foreach iterm [$db_inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$new findMTerm [$mterm getName]] eq "NULL"} { return 0 }
    if {$net eq "NULL"} continue
    set pins [placed_rects $db_inst $new [$mterm getName]]
    set present [placed_rects $db_inst $old [$mterm getName]]
    set landings 0
    set shapes [net_m1_shapes $net $box]
    if {$shapes eq ""} { return 0 }
    foreach shape $shapes {
      lassign $shape kind rect
      if {$kind ne "via"} { return 0 }
      set area [covered_area $rect $pins]
      if {$area == 0 || $area < [covered_area $rect $present]} { return 0 }
      foreach o $obstructions {
        if {[rects_distance $rect $o] < $spacing} { return 0 }
      }
      incr landings
    }
    if {!$landings} { return 0 }
  }
  return 1
}
