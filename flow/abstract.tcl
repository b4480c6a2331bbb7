# Abstract of a hardened block with its supply stripes open

# Block every routing layer that the block uses, but leave its supply stripes
# on the pin layer open, with the layer's spacing around them, so that the top
# can lay its own straps over them shape for shape
proc write_open_abstract {abstract supply_pin_layer} {
  write_abstract_lef -bloat_occupied_layers $abstract.full
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $supply_pin_layer]
  set spacing [$layer getSpacing]
  set stripes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend stripes [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
  }
  if {[llength $stripes] == 0} {
    fail "no supply pins on $supply_pin_layer"
  }
  set stripes [lsort -integer -index 0 $stripes]
  set die [$block getDieArea]
  set gaps {}
  set left [$die xMin]
  foreach stripe $stripes {
    lassign $stripe x0 x1
    if {$x0 - $spacing > $left} {
      lappend gaps [list $left [expr {$x0 - $spacing}]]
    }
    set left [expr {max($left, $x1 + $spacing)}]
  }
  if {[$die xMax] > $left} {
    lappend gaps [list $left [$die xMax]]
  }

  # Bound Metal1, which holds no pin, by the block's own rails and cells and
  # the layer's spacing. The writer bloats every layer to the extent of all
  # of them, so pins on the south edge would carry the obstruction onto the
  # outline, where the top's boundary rail lies along it.
  set metal1 [[ord::get_db_tech] findLayer Metal1]
  set extent [$block getCoreArea]
  set low_x [$extent xMin]
  set low_y [$extent yMin]
  set high_x [$extent xMax]
  set high_y [$extent yMax]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $metal1} continue
        set low_x [expr {min($low_x, [$box xMin])}]
        set low_y [expr {min($low_y, [$box yMin])}]
        set high_x [expr {max($high_x, [$box xMax])}]
        set high_y [expr {max($high_y, [$box yMax])}]
      }
    }
  }
  set metal1_spacing [$metal1 getSpacing]
  set metal1_box [list [expr {$low_x - $metal1_spacing}] [expr {$low_y - $metal1_spacing}] \
    [expr {$high_x + $metal1_spacing}] [expr {$high_y + $metal1_spacing}]]

  # Rewrite the pin layer's obstruction as the gaps between the stripes
  set input [open $abstract.full]
  set text [read $input]
  close $input
  set output [open $abstract w]
  set skipping 0
  set clipping 0
  set in_obstruction 0
  set replaced 0
  set clipped 0
  foreach line [split [string trimright $text "\n"] "\n"] {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstruction 1
    }
    if {$in_obstruction && [regexp {^LAYER (\S+) ;} $words -> name]} {
      set clipping [expr {$name eq "Metal1"}]
      set skipping [expr {$name eq $supply_pin_layer}]
      if {$skipping} {
        puts $output "    LAYER $name ;"
        foreach gap $gaps {
          lassign $gap x0 x1
          puts $output [format "     RECT %.3f %.3f %.3f %.3f ;" [um $x0] [um [$die yMin]] [um $x1] [um [$die yMax]]]
        }
        incr replaced
        continue
      }
    }
    if {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
      set skipping 0
      set clipping 0
    }
    if {$in_obstruction && $clipping && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $words -> x0 y0 x1 y1]} {
      lassign $metal1_box bx0 by0 bx1 by1
      set x0 [expr {max($x0, [um $bx0])}]
      set y0 [expr {max($y0, [um $by0])}]
      set x1 [expr {min($x1, [um $bx1])}]
      set y1 [expr {min($y1, [um $by1])}]
      puts $output [format "     RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
      incr clipped
      continue
    }
    if {!$skipping} {
      puts $output $line
    }
  }
  close $output
  file delete $abstract.full
  if {$replaced != 1} {
    fail "the abstract has $replaced obstructions on $supply_pin_layer, expected one"
  }
  if {$clipped == 0} {
    fail "the abstract has no Metal1 obstruction to bound"
  }
  puts "views: wrote $abstract, $supply_pin_layer open over [llength $stripes] supply stripes"
}
