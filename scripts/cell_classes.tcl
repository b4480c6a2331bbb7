# Placed cells of a level by class, from a saved database (make cell-classes-pipe,
# cell-classes-core). Fill, decap and tap cells are left out.
#
#   spares        the spare clusters' cells (spare_*)
#   ties          tie-high and tie-low cells outside the spare clusters
#   flops         flip-flops and latches
#   clock tree    buffers and inverters that drive a clock net
#   hold cells    cells that hold repair added (hold*)
#   repair        other buffers and delay cells: port buffers, the floorplan's
#                 ring port cells and the repairs of slew, load and setup
#   diodes        antenna diodes outside the spare clusters
#   logic         every other cell: the synthesized gates and clock gates

foreach name {ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: environment variable $name is not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "FAIL: missing input $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]
set classes {logic flops ties clock_tree repair hold spares diodes}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  set leaf [lindex [split $name /] end]
  set clock_output 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_output 1
    }
  }
  if {[string match spare_* $name]} {
    set class spares
  } elseif {$cell in {sg13g2_tiehi sg13g2_tielo}} {
    set class ties
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    set class diodes
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} {
    set class flops
  } elseif {[regexp {^hold[0-9]+$} $leaf]} {
    set class hold
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell] && $clock_output} {
    set class clock_tree
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
    set class repair
  } else {
    set class logic
  }
  incr count($class)
  set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / ($scale * $scale)}]
}
set total 0
set total_area 0.0
foreach class $classes {
  puts [format "cells: %-10s %6d cells %9.0f um2" $class $count($class) $area($class)]
  incr total $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
puts [format "cells: %-10s %6d cells %9.0f um2" total $total $total_area]
