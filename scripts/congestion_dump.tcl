# Routing demand of a globally routed level by gcell, for a congestion map
# (scripts/congestion_image.py). Demand is the number of route guides that
# cover a gcell on each routing layer; capacity is the layer's tracks across
# the gcell, less the flow's global-route adjustment, and none where a macro's
# obstruction covers the gcell's centre. Power straps are not subtracted, so
# the map is an estimate beside the router's own overflow figures.

foreach name {DESIGN ODB DUMP FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: environment variable $name is not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "FAIL: missing input $::env(ODB)"
  exit 1
}
source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDefUnits]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "FAIL: $::env(ODB) has no gcell grid: it is not globally routed"
  exit 1
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
set nx [llength $xs]
set ny [llength $ys]
set x0 [lindex $xs 0]
set y0 [lindex $ys 0]

# Routing layers and their adjustments
set first [[$tech findLayer $min_routing_layer] getRoutingLevel]
set last [[$tech findLayer $max_routing_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level < $first || $level > $last} continue
  lappend layers [$layer getName]
  set adjustment([$layer getName]) 0.0
  set direction([$layer getName]) [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
  set pitch([$layer getName]) [$layer getPitch]
}
foreach {range value} $routing_adjustments {
  set names [split $range -]
  set lo [[$tech findLayer [lindex $names 0]] getRoutingLevel]
  set hi [[$tech findLayer [lindex $names end]] getRoutingLevel]
  foreach name $layers {
    set level [[$tech findLayer $name] getRoutingLevel]
    if {$level >= $lo && $level <= $hi} {
      set adjustment($name) $value
    }
  }
}

proc cell_index {value origin count} {
  global step
  return [expr {max(0, min($count - 1, ($value - $origin) / $step))}]
}

# Blocked gcells: a macro obstruction over the gcell's centre
set out [open $::env(DUMP) w]
puts $out "grid $nx $ny [expr {double($step) / $scale}] [expr {double($x0) / $scale}] [expr {double($y0) / $scale}]"
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    puts "FAIL: macro [$inst getName] in orientation $orient"
    exit 1
  }
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [lsearch -exact $layers [$layer getName]] < 0} continue
    set ox0 [$obstruction xMin]
    set ox1 [$obstruction xMax]
    set oy0 [$obstruction yMin]
    set oy1 [$obstruction yMax]
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $ox1}] [expr {$width - $ox0}]] ox0 ox1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $oy1}] [expr {$height - $oy0}]] oy0 oy1
    }
    set rect [list [expr {[$box xMin] + $ox0}] [expr {[$box yMin] + $oy0}] [expr {[$box xMin] + $ox1}] [expr {[$box yMin] + $oy1}]]
    for {set i [cell_index [lindex $rect 0] $x0 $nx]} {$i <= [cell_index [expr {[lindex $rect 2] - 1}] $x0 $nx]} {incr i} {
      set cx [expr {$x0 + $i * $step + $step / 2}]
      if {$cx < [lindex $rect 0] || $cx > [lindex $rect 2]} continue
      for {set j [cell_index [lindex $rect 1] $y0 $ny]} {$j <= [cell_index [expr {[lindex $rect 3] - 1}] $y0 $ny]} {incr j} {
        set cy [expr {$y0 + $j * $step + $step / 2}]
        if {$cy < [lindex $rect 1] || $cy > [lindex $rect 3]} continue
        set blocked([$layer getName],$i,$j) 1
      }
    }
  }
}

# Demand: every guide covers the gcells under it on its layer
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {[lsearch -exact $layers $layer] < 0} continue
    set box [$guide getBox]
    incr guides
    for {set i [cell_index [$box xMin] $x0 $nx]} {$i <= [cell_index [expr {[$box xMax] - 1}] $x0 $nx]} {incr i} {
      for {set j [cell_index [$box yMin] $y0 $ny]} {$j <= [cell_index [expr {[$box yMax] - 1}] $y0 $ny]} {incr j} {
        incr demand($layer,$i,$j)
      }
    }
  }
}
if {$guides == 0} {
  puts "FAIL: $::env(ODB) has no route guides"
  exit 1
}

# One line per gcell with demand or a block: layer, demand and capacity
foreach layer $layers {
  set capacity [expr {double($step) / $pitch($layer) * (1 - $adjustment($layer))}]
  puts $out "layer $layer $direction($layer) [format %.2f $capacity]"
}
set lines 0
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    set fields {}
    set any 0
    foreach layer $layers {
      set d [expr {[info exists demand($layer,$i,$j)] ? $demand($layer,$i,$j) : 0}]
      set b [info exists blocked($layer,$i,$j)]
      lappend fields "$d/$b"
      if {$d > 0 || $b} {
        set any 1
      }
    }
    if {$any} {
      puts $out "g $i $j [join $fields { }]"
      incr lines
    }
  }
}
close $out
puts "congestion: $guides guides on [llength $layers] layers over $nx x $ny gcells of [expr {double($step) / $scale}] um, $lines gcells written to $::env(DUMP)"
