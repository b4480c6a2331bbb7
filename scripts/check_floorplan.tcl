# Floorplan and scan check of a placed level

# Read the inputs
foreach name {DESIGN ODB FLOW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: environment variable $name is not set"
    exit 1
  }
}
set design $::env(DESIGN)
set settings $::env(FLOW_DIR)/$design/settings.tcl
foreach path [list $::env(ODB) $settings] {
  if {![file exists $path]} {
    puts "FAIL: missing input $path"
    exit 1
  }
}
source $settings
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "FAIL: $::env(ODB) holds [$block getName], not $design"
  exit 1
}
puts "check: $design from $::env(ODB)"

set failures 0
set scale [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "check: $name PASS ($detail)"
  } else {
    puts "check: $name FAIL ($detail)"
    incr failures
  }
}

proc um {value} {
  global scale
  return [expr {$value / $scale}]
}

proc overlaps {a b margin} {
  return [expr {[$a xMin] < [$b xMax] + $margin && [$b xMin] < [$a xMax] + $margin &&
                [$a yMin] < [$b yMax] + $margin && [$b yMin] < [$a yMax] + $margin}]
}

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0 && [llength $cells] > 0}] "[llength $cells] cells, $unplaced not placed"

# Row utilization
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
if {$row_area <= 0} {
  result utilization 0 "no rows"
} else {
  set placed_utilization [expr {$cell_area / $row_area}]
  set projected [expr {$placed_utilization * $final_growth}]
  set core_utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
  set detail [format "cells %.0f um2 over rows %.0f um2 = %.1f%%, %.1f%% projected with growth %.2f, target %.0f%% +- %.0f, core with macros %.1f%%" \
    $cell_area $row_area [expr {100 * $placed_utilization}] [expr {100 * $projected}] $final_growth \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}] $core_utilization]
  if {$utilization_rule eq "ceiling"} {
    result utilization [expr {$projected <= $target_utilization + $utilization_tolerance}] "$detail, as a ceiling"
  } else {
    result utilization [expr {abs($projected - $target_utilization) <= $utilization_tolerance}] $detail
  }
}

# Macros: fixed, inside the core, on the grid, in their orientation, apart
set errors {}
set site [expr {round(0.48 * $scale)}]
set row_height [expr {round(3.78 * $scale)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend errors "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend errors "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend errors "$name off the site grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox] 0]} {
      lappend errors "$name overlaps [$other getName]"
    }
  }
}
result macros [expr {[llength $errors] == 0 && [llength $macros] > 0}] "[llength $macros] macros[expr {[llength $errors] ? ": [join $errors {, }]" : ""}]"

# Orientation of each macro by role
if {[info exists macro_roles]} {
  set expected {}
  foreach {role master_name pattern orient} $macro_roles {
    set found {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      lappend expected "$role matches [llength $found]"
    } elseif {[[lindex $found 0] getOrient] ne $orient} {
      lappend expected "$role is [[lindex $found 0] getOrient], not $orient"
    }
    set role_inst($role) [lindex $found 0]
  }
} else {
  set expected {}
  foreach {name quadrant orient} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend expected "$name missing"
    } elseif {[$inst getOrient] ne $orient} {
      lappend expected "$name is [$inst getOrient], not $orient"
    }
  }
}
result orientation [expr {[llength $expected] == 0}] [expr {[llength $expected] ? [join $expected {, }] : "every macro as planned"}]

# Each macro's signal pins face rows beyond its halo
set pin_halo [expr {[info exists macro_pin_halo] ? $macro_pin_halo : $macro_halo}]
set blind {}
foreach inst $macros {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    lappend blind "[$inst getName] has no connected pins"
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set side [lsearch -real [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]] \
    [tcl::mathfunc::min [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]]
  set middle_x [expr {round(([$box xMin] + [$box xMax]) / 2)}]
  set middle_y [expr {round(([$box yMin] + [$box yMax]) / 2)}]
  set facing 0
  foreach distance {2 6 10 14 18} {
    set step [expr {round(($pin_halo + $distance) * $scale)}]
    switch $side {
      0 {set probe [list [expr {[$box xMin] - $step}] $middle_y]}
      1 {set probe [list [expr {[$box xMax] + $step}] $middle_y]}
      2 {set probe [list $middle_x [expr {[$box yMin] - $step}]]}
      3 {set probe [list $middle_x [expr {[$box yMax] + $step}]]}
    }
    lassign $probe px py
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {$px >= [$rbox xMin] && $px <= [$rbox xMax] && $py >= [$rbox yMin] && $py <= [$rbox yMax]} {
        set facing 1
        break
      }
    }
  }
  if {!$facing} {
    lappend blind "[$inst getName] pins face no rows"
  }
  set pin_side([$inst getName]) $side
}
result pins_face_logic [expr {[llength $blind] == 0}] [expr {[llength $blind] ? [join $blind {, }] : "every macro's pin edge faces rows"}]

# Keep-outs: no cell and no row within a macro's halo, which is wider on the
# pin edge where the settings say so
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  set grow [list [expr {round($macro_halo * $scale)}] [expr {round($macro_halo * $scale)}] \
    [expr {round($macro_halo * $scale)}] [expr {round($macro_halo * $scale)}]]
  if {[info exists pin_side([$macro getName])]} {
    lset grow $pin_side([$macro getName]) [expr {round($pin_halo * $scale)}]
  }
  lassign $grow west east south north
  lappend keepouts [list [expr {[$box xMin] - $west + 1}] [expr {[$box yMin] - $south + 1}] \
    [expr {[$box xMax] + $east - 1}] [expr {[$box yMax] + $north - 1}]]
}
proc inside_any {box keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}
set intruders 0
foreach inst $cells {
  incr intruders [inside_any [$inst getBBox] $keepouts]
}
set bad_rows 0
foreach row [$block getRows] {
  incr bad_rows [inside_any [$row getBBox] $keepouts]
}
result keepout [expr {$intruders == 0 && $bad_rows == 0}] "halo $macro_halo um, $pin_halo um on pin edges: $intruders cells and $bad_rows rows inside"

# Signal pins on their edges
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side none
  }
  lappend ports [list [$bterm getName] $side $box]
}
set misplaced {}
if {![info exists partitions]} {
  set band_low(east) 1e18
  set band_high(east) -1e18
  set band_low(south) 1e18
  set band_high(south) -1e18
  set ring_top -1e18
  set other_bottom 1e18
  foreach port $ports {
    lassign $port name side box
    set wanted ""
    foreach {edge layer pitch patterns} $pin_sides {
      foreach pattern $patterns {
        if {$wanted eq "" && [string match $pattern $name]} {
          set wanted $edge
        }
      }
    }
    if {$side ne $wanted || $side ni {east south}} {
      lappend misplaced "$name on $side, not $wanted"
      continue
    }
    if {$side eq "east"} {
      set band_low(east) [expr {min($band_low(east), [$box yMin])}]
      set band_high(east) [expr {max($band_high(east), [$box yMax])}]
      if {[string match ring_* $name]} {
        set ring_top [expr {max($ring_top, [$box yMax])}]
      } else {
        set other_bottom [expr {min($other_bottom, [$box yMin])}]
      }
    } else {
      set band_low(south) [expr {min($band_low(south), [$box xMin])}]
      set band_high(south) [expr {max($band_high(south), [$box xMax])}]
    }
  }
  if {$ring_top > $other_bottom} {
    lappend misplaced "ring pins are not nearest the corner"
  }
  set front_x [expr {[$die xMax] - $pin_band_depth * $scale}]
  set front_y [expr {[$die yMin] + $pin_band_depth * $scale}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMax] > $front_x && [$box yMin] < $band_high(east) + $macro_halo * $scale && [$box yMax] > $band_low(east) - $macro_halo * $scale} {
      lappend misplaced "[$macro getName] in front of the east pin band"
    }
    if {[$box yMin] < $front_y && [$box xMin] < $band_high(south) + $macro_halo * $scale && [$box xMax] > $band_low(south) - $macro_halo * $scale} {
      lappend misplaced "[$macro getName] in front of the south pin band"
    }
  }
  set detail [format "%d pins, east from %.1f to %.1f um and south from %.1f to %.1f um, nothing within %.0f um in front" \
    [llength $ports] [um $band_low(east)] [um $band_high(east)] [um $band_low(south)] [um $band_high(south)] $pin_band_depth]
} else {
  foreach {name quadrant orient} $partitions {
    set quadrant_box($quadrant) [[$block findInst $name] getBBox]
  }
  set arm_x0 [$quadrant_box(north_west) xMax]
  set arm_x1 [$quadrant_box(north_east) xMin]
  set arm_y0 [$quadrant_box(south_west) yMax]
  set arm_y1 [$quadrant_box(north_west) yMin]
  set vertical_arm [um [expr {$arm_x1 - $arm_x0}]]
  set horizontal_arm [um [expr {$arm_y1 - $arm_y0}]]
  foreach port $ports {
    lassign $port name side box
    set wanted ""
    foreach {edge layers pitch patterns} $pin_sides {
      foreach pattern $patterns {
        if {$wanted eq "" && [string match $pattern $name]} {
          set wanted $edge
        }
      }
    }
    if {$side ne $wanted} {
      lappend misplaced "$name on $side, not $wanted"
    } elseif {$side in {north south} && ([$box xMin] < $arm_x0 || [$box xMax] > $arm_x1)} {
      lappend misplaced "$name outside the vertical arm"
    } elseif {$side in {east west} && ([$box yMin] < $arm_y0 || [$box yMax] > $arm_y1)} {
      lappend misplaced "$name outside the horizontal arm"
    }
  }
  set detail "[llength $ports] pins on the arms' ends"
}
result pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : $detail}]

# Routing layers
set tech [ord::get_db_tech]
set min_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set layer_errors {}
if {[$block getMinRoutingLayer] != $min_level || [$block getMaxRoutingLayer] != $max_level} {
  lappend layer_errors "block routes levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not $min_level to $max_level"
}
foreach port $ports {
  lassign $port name side box
  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
        lappend layer_errors "$name on [[$shape getTechLayer] getName]"
      }
    }
  }
}
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wires
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
      lappend layer_errors "[$net getName] routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
result routing_layers [expr {[llength $layer_errors] == 0}] [expr {[llength $layer_errors] ? [join [lrange $layer_errors 0 9] {, }] : "$min_routing_layer to $max_routing_layer, $wires routed nets checked"}]

# Scan: every flop replaced, every chain traced from its input to its output
# Find the next scan input on a net, through repair buffers, or else the
# chain's output port
proc scan_successor {net out {depth 0}} {
  if {$depth > 32} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {$bterm eq $out} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach next [[$iterm getInst] getITerms] {
      if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
        set found [scan_successor [$next getNet] $out [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Count scan and plain flops, spare flops apart since they stay out of the chains
set scan_flops {}
set plain 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* $master] && ![string match spare_* [$inst getName]]} {
    incr plain
  }
}
result scan_replaced [expr {$plain == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, $plain plain flops"

set chain_count 0
dict for {clock count} $scan_chains {
  incr chain_count $count
}
set chain_errors {}
set visited 0
array set seen {}
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [expr {$scan_first_chain + $k}]
  set in [$block findBTerm scan_in\[$chain\]]
  set out [$block findBTerm scan_out\[$chain\]]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} {
    lappend chain_errors "chain $chain has no ports or is not stitched"
    continue
  }
  set net [$in getNet]
  set length 0
  set ended 0
  set last ""
  for {set step 0} {$step <= [llength $scan_flops]} {incr step} {
    set next [scan_successor $net $out]
    if {$next eq ""} {
      lappend chain_errors "chain $chain breaks after $length flops"
      break
    }
    if {[string match *dbBTerm $next]} {
      if {$next ne $out} {
        lappend chain_errors "chain $chain ends at [$next getName]"
      }
      set ended 1
      break
    }
    set inst [$next getInst]
    if {[info exists seen([$inst getId])]} {
      lappend chain_errors "chain $chain revisits [$inst getName]"
      break
    }
    set seen([$inst getId]) $chain
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_errors "chain $chain: [$inst getName] drives nothing"
      break
    }
  }
  if {$ended && $last ne "" && [info exists scan_never_last]} {
    foreach pattern $scan_never_last {
      if {[regexp -- $pattern [$last getName]]} {
        lappend chain_errors "chain $chain ends on [$last getName]"
      }
    }
  }
  incr visited $length
  lappend lengths $length
}
if {$visited != [llength $scan_flops]} {
  lappend chain_errors "chains hold $visited of [llength $scan_flops] scan flops"
}
set enable_errors 0
set scan_enable [$block findBTerm scan_en]
foreach inst $scan_flops {
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  set reached 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[lsearch [$net getBTerms] $scan_enable] >= 0} {
      set reached 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {!$reached} {
    incr enable_errors
  }
}
if {$enable_errors > 0} {
  lappend chain_errors "$enable_errors scan enables not on scan_en"
}
result scan_chains [expr {[llength $chain_errors] == 0}] [expr {[llength $chain_errors] ? [join [lrange $chain_errors 0 9] {, }] : "$chain_count chains, lengths [join $lengths { }]"}]

# Top: every stretch of an arm wider than the limit holds top logic, and
# each unit sits where the floorplan puts it
if {[info exists partitions]} {
  set vertical_x0 [um $arm_x0]
  set vertical_x1 [um $arm_x1]
  set horizontal_y0 [um $arm_y0]
  set horizontal_y1 [um $arm_y1]
  set bins {}
  foreach inst $cells {
    set name [$inst getName]
    if {![string match u_* $name]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set unit [lindex [split $name /] 0]
    lappend unit_x($unit) $x
    lappend unit_y($unit) $y
    if {$x >= $vertical_x0 && $x <= $vertical_x1} {
      set bin [expr {int(($y - [um [$core yMin]]) / $arm_gap_limit)}]
      set filled($bin) 1
    }
  }
  set gaps {}
  if {$vertical_arm > $arm_gap_limit} {
    set count [expr {int(ceil([um [$core dy]] / $arm_gap_limit))}]
    for {set bin 0} {$bin < $count} {incr bin} {
      if {![info exists filled($bin)]} {
        lappend gaps [format "vertical arm %.0f-%.0f um" [expr {$bin * $arm_gap_limit}] [expr {($bin + 1) * $arm_gap_limit}]]
      }
    }
  }
  if {$horizontal_arm > $arm_gap_limit} {
    lappend gaps "horizontal arm is [format %.1f $horizontal_arm] um wide"
  }
  result arm_gaps [expr {[llength $gaps] == 0}] [expr {[llength $gaps] ? [join $gaps {, }] : "no stretch without top logic wider than $arm_gap_limit um"}]

  set centre_x [expr {($vertical_x0 + $vertical_x1) / 2}]
  set centre_y [expr {($horizontal_y0 + $horizontal_y1) / 2}]
  set misplaced_units {}
  set where {}
  foreach {unit place} $unit_places {
    if {![info exists unit_x($unit)]} {
      lappend misplaced_units "$unit has no cells"
      continue
    }
    set n [llength $unit_x($unit)]
    set x [expr {[tcl::mathop::+ {*}$unit_x($unit)] / $n - $centre_x}]
    set y [expr {[tcl::mathop::+ {*}$unit_y($unit)] / $n - $centre_y}]
    lappend where [format "%s at (%+.0f, %+.0f)" $unit $x $y]
    switch $place {
      north {set ok [expr {$y > $horizontal_arm && abs($x) <= $vertical_arm}]}
      south {set ok [expr {$y < -$horizontal_arm && abs($x) <= $vertical_arm}]}
      west {set ok [expr {$x < -$vertical_arm && abs($y) <= $horizontal_arm}]}
      centre {set ok [expr {hypot($x, $y) <= $centre_radius}]}
      centre_west {set ok [expr {$x < -$vertical_arm / 2 && $x >= -$vertical_arm / 2 - $side_reach && abs($y) <= $horizontal_arm}]}
      centre_east {set ok [expr {$x > $vertical_arm / 2 && $x <= $vertical_arm / 2 + $side_reach && abs($y) <= $horizontal_arm}]}
      default {set ok 0}
    }
    if {!$ok} {
      lappend misplaced_units "$unit not $place"
    }
  }
  result unit_places [expr {[llength $misplaced_units] == 0}] "[join $where {, }][expr {[llength $misplaced_units] ? "; [join $misplaced_units {, }]" : ""}]"
}

# Ties: every tie cell outside the classes that the settings leave out by
# name drives at most tie_max_loads pins, and its net's half-perimeter stays
# within the limit of its class, logic or macro (a load on a macro's or a
# partition's pin). The timer holds a tie's net constant and sign-off's
# electrical check does not count its loads, so this is the rule's only check.
set tie_errors {}
foreach name {tie_max_loads tie_length_limit tie_exclude_insts tie_exclude_pins} {
  if {![info exists $name]} {
    lappend tie_errors "setting $name missing"
  }
}
proc tie_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
set tie_stats [dict create]
foreach class {logic macro excluded} {
  dict set tie_stats $class [dict create ties 0 loads 0 most 0 longest 0.0 name -]
}
if {[llength $tie_errors] == 0} {
  foreach inst $cells {
    if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} continue
    set name [string map {\\ {}} [$inst getName]]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set class logic
    foreach pattern $tie_exclude_insts {
      if {[string match $pattern $name]} {
        set class excluded
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      if {$class eq "excluded"} {
        dict set tie_stats excluded ties [expr {[dict get $tie_stats excluded ties] + 1}]
        continue
      }
      lappend tie_errors "$name drives no net"
      continue
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      lappend loads $iterm
      set load_inst [$iterm getInst]
      set pin "[string map {\\ {}} [$load_inst getName]]/[[$iterm getMTerm] getName]"
      foreach pattern $tie_exclude_pins {
        if {[string match $pattern $pin]} {
          set class excluded
        }
      }
      if {$class eq "logic" && [[$load_inst getMaster] isBlock]} {
        set class macro
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set class excluded
    }
    set xs {}
    set ys {}
    foreach iterm [concat [list $output] $loads] {
      lassign [tie_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set length [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set stats [dict get $tie_stats $class]
    dict incr stats ties
    dict incr stats loads [llength $loads]
    dict set stats most [expr {max([dict get $stats most], [llength $loads])}]
    if {$length > [dict get $stats longest]} {
      dict set stats longest $length
      dict set stats name [$net getName]
    }
    dict set tie_stats $class $stats
    if {$class eq "excluded"} continue
    if {[llength $loads] == 0} {
      lappend tie_errors "$name drives no load"
    } elseif {[llength $loads] > $tie_max_loads} {
      lappend tie_errors "$name drives [llength $loads] loads"
    }
    if {$length > [dict get $tie_length_limit $class]} {
      lappend tie_errors [format "%s net %s is %.1f um long" $name [$net getName] $length]
    }
  }
  if {[dict get $tie_stats logic ties] + [dict get $tie_stats macro ties] == 0} {
    lappend tie_errors "no shared tie cells found"
  }
}
set tie_detail {}
dict for {class stats} $tie_stats {
  set limit "no limit"
  if {$class ne "excluded" && [info exists tie_length_limit]} {
    set limit [format "limit %.0f um" [dict get $tie_length_limit $class]]
  }
  lappend tie_detail [format "%s %d ties, %d loads, at most %d on one, longest net %.1f um (%s, %s)" $class \
    [dict get $stats ties] [dict get $stats loads] [dict get $stats most] [dict get $stats longest] [dict get $stats name] $limit]
}
if {[info exists tie_max_loads]} {
  lappend tie_detail "at most $tie_max_loads loads"
}
result ties [expr {[llength $tie_errors] == 0}] [expr {[llength $tie_errors] ? "[llength $tie_errors] errors: [join [lrange $tie_errors 0 9] {, }]" : [join $tie_detail {; }]}]

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
