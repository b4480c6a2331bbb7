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

  # Rewrite the pin layer's obstruction as the gaps between the stripes
  set input [open $abstract.full]
  set text [read $input]
  close $input
  set output [open $abstract w]
  set skipping 0
  set in_obstruction 0
  set replaced 0
  foreach line [split [string trimright $text "\n"] "\n"] {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstruction 1
    }
    if {$in_obstruction && [regexp {^LAYER (\S+) ;} $words -> name]} {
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
  puts "views: wrote $abstract, $supply_pin_layer open over [llength $stripes] supply stripes"
}
