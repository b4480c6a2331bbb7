# Nets, tracks and cells along the arms of the cross

# Arms from the partitions' places
proc cross_arms {} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend xs [list [$box xMin] [$box xMax]]
    lappend ys [list [$box yMin] [$box yMax]]
  }
  if {[llength $xs] != 4} {
    fail "the cross needs four partitions, the design has [llength $xs]"
  }
  set west [tcl::mathfunc::min {*}[lmap span $xs {lindex $span 1}]]
  set east [tcl::mathfunc::max {*}[lmap span $xs {lindex $span 0}]]
  set south [tcl::mathfunc::min {*}[lmap span $ys {lindex $span 1}]]
  set north [tcl::mathfunc::max {*}[lmap span $ys {lindex $span 0}]]
  return [list $west $east $south $north]
}

# Place of every terminal of a net, pins of the partitions and the die included
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      lappend points [$inst getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Tracks that cross a cut of the given length, on the layers that run across it
proc cut_tracks {length direction} {
  global routing_adjustments
  set tech [ord::get_db_tech]
  set total 0.0
  set raw 0
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getDirection] ne $direction} continue
    set pitch [expr {$layer eq "TopMetal1" ? 2.28 : 0.48}]
    set tracks [expr {int([um $length] / $pitch)}]
    set adjustment 0.0
    foreach {layers value} $routing_adjustments {
      if {$layers eq $layer || ([string match *-* $layers] && $layer in {Metal4 Metal5 TopMetal1})} {
        set adjustment $value
      }
    }
    incr raw $tracks
    set total [expr {$total + $tracks * (1.0 - $adjustment)}]
  }
  return [list $raw [expr {int($total)}]]
}

# Tracks that the supply straps along the vertical arm take: every track of a
# vertical layer under a TopMetal1 strap, since its via stack down to the
# Metal1 rails lands at every rail
proc strap_tracks {west east} {
  global routing_adjustments
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
        if {[$sbox xMin] < $west || [$sbox xMax] > $east || [$sbox getDY] <= [$sbox getDX]} continue
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set widths [lmap strap [lsort -unique $straps] {expr {[lindex $strap 1] - [lindex $strap 0]}}]
  set taken 0.0
  foreach layer {Metal2 Metal4 TopMetal1} {
    set pitch [expr {$layer eq "TopMetal1" ? 2.28 : 0.48}]
    set adjustment 0.0
    foreach {layers value} $routing_adjustments {
      if {$layers eq $layer || ([string match *-* $layers] && $layer in {Metal4 Metal5 TopMetal1})} {
        set adjustment $value
      }
    }
    foreach width [lsort -unique $widths] {
      set count [llength [lsearch -all $widths $width]]
      set taken [expr {$taken + $count * ceil([um $width] / $pitch + 1) * (1.0 - $adjustment)}]
    }
  }
  return [list [llength $widths] [expr {int($taken)}]]
}

# Count, at cuts across each arm, the nets whose terminals lie on both sides,
# and with global routes the nets whose guides cross the cut inside the arm
proc report_arm_cuts {{step 50.0}} {
  set block [ord::get_db_block]
  lassign [cross_arms] west east south north
  set core [$block getCoreArea]
  set step [dbu $step]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set points [net_points $net]
    if {[llength $points] < 2} continue
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend nets [list $net [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  lassign [cut_tracks [expr {$east - $west}] VERTICAL] vertical_raw vertical_free
  lassign [cut_tracks [expr {$north - $south}] HORIZONTAL] horizontal_raw horizontal_free
  lassign [strap_tracks $west $east] straps strap_taken
  set vertical_free [expr {$vertical_free - $strap_taken}]
  puts [format "arm cuts: vertical arm %.2f um, %d tracks across it, %d after adjustment and %d TopMetal1 straps" \
    [um [expr {$east - $west}]] $vertical_raw $vertical_free $straps]
  puts [format "arm cuts: horizontal arm %.2f um, %d tracks across it, %d after adjustment" [um [expr {$north - $south}]] $horizontal_raw $horizontal_free]
  foreach {axis low high arm_low arm_high} [list y [$core yMin] [$core yMax] $west $east x [$core xMin] [$core xMax] $south $north] {
    for {set cut [expr {$low + $step / 2}]} {$cut < $high} {incr cut $step} {
      if {$axis eq "y" && $cut > $south && $cut < $north} continue
      if {$axis eq "x" && $cut > $west && $cut < $east} continue
      set crossing 0
      set guided 0
      foreach entry $nets {
        lassign $entry net x0 x1 y0 y1
        set spans [expr {$axis eq "y" ? ($y0 < $cut && $y1 > $cut) : ($x0 < $cut && $x1 > $cut)}]
        if {!$spans} continue
        incr crossing
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          if {$axis eq "y"} {
            set hit [expr {[$box yMin] < $cut && [$box yMax] > $cut && [$box xMax] > $arm_low && [$box xMin] < $arm_high}]
          } else {
            set hit [expr {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] > $arm_low && [$box yMin] < $arm_high}]
          }
          if {$hit} {
            incr guided
            break
          }
        }
      }
      set free [expr {$axis eq "y" ? $vertical_free : $horizontal_free}]
      puts [format "arm cuts: %s = %7.1f um: %4d nets cross, %4d routed across inside the arm, %4d tracks" $axis [um $cut] $crossing $guided $free]
    }
  }
}

# Cell area in each stretch of the vertical arm against its rows at the placement density
proc report_arm_area {density {step 100.0}} {
  set block [ord::get_db_block]
  lassign [cross_arms] west east south north
  set core [$block getCoreArea]
  set step [dbu $step]
  for {set low [$core yMin]} {$low < [$core yMax]} {incr low $step} {
    set high [expr {min($low + $step, [$core yMax])}]
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} continue
      lassign [$inst getLocation] x y
      if {$y < $low || $y >= $high || $x < $west || $x >= $east} continue
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
    set rows 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $low || [$box yMin] >= $high} continue
      set x0 [expr {max([$box xMin], $west)}]
      set x1 [expr {min([$box xMax], $east)}]
      if {$x1 > $x0} {
        set rows [expr {$rows + double($x1 - $x0) * [$box dy]}]
      }
    }
    set scale [expr {pow([$block getDefUnits], 2)}]
    puts [format "arm area: y %7.1f to %7.1f um: cells %7.0f um2, rows %7.0f um2, budget at %.2f %7.0f um2, %5.1f%%" \
      [um $low] [um $high] [expr {$cells / $scale}] [expr {$rows / $scale}] $density [expr {$rows * $density / $scale}] \
      [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
  }
}
