# Partition row utilization

foreach name {ODB TARGET TOLERANCE} {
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
puts "util: [$block getName] from $::env(ODB)"

proc area_um2 {dx dy} {
  global scale
  return [expr {$dx / $scale * $dy / $scale}]
}

# Standard cells, taps, tree and repair buffers included, fill and decap
# (both of class CORE SPACER) left out; macros apart
set cell_area 0.0
set tap_area 0.0
set spacer_area 0.0
set macro_area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isFiller] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set spacer_area [expr {$spacer_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    }
  }
}

# Obstacles to placement: each macro with its halo, and every hard placement blockage
set obstacles {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr hard
}

# Row area less what the obstacles cover of each row
set row_area 0.0
set covered 0.0
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  incr rows
  set row_area [expr {$row_area + [area_um2 [$box dx] [$box dy]]}]
  set spans {}
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy1 <= [$box yMin] || $oy0 >= [$box yMax] || $ox1 <= $x0 || $ox0 >= $x1} continue
    lappend spans [list [expr {max($ox0, $x0)}] [expr {min($ox1, $x1)}]]
  }
  set reach $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    set start [expr {max($start, $reach)}]
    if {$end > $start} {
      set covered [expr {$covered + [area_um2 [expr {$end - $start}] [$box dy]]}]
      set reach $end
    }
  }
}
if {$rows == 0} {
  puts "FAIL: the database has no placement rows"
  exit 1
}
set placement_area [expr {$row_area - $covered}]
set core [$block getCoreArea]
set core_area [area_um2 [$core dx] [$core dy]]

# Row utilization beside sign-off's figure
set utilization [expr {100.0 * $cell_area / $placement_area}]
set signoff [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "util: %d cells, %.0f um2 (taps %.0f um2), fill and decap %.0f um2 left out" $cells $cell_area $tap_area $spacer_area]
puts [format "util: %d rows, %.0f um2, less %.0f um2 under %d macros with halos and %d hard blockages: %.0f um2" \
  $rows $row_area $covered [llength $macros] $hard $placement_area]
puts [format "util: core %.0f um2, macros %.0f um2" $core_area $macro_area]
puts [format "util: row utilization %.1f%% (cells over placement rows), target %s%% +- %s" $utilization $::env(TARGET) $::env(TOLERANCE)]
puts [format "util: sign-off's utilisation_pct would read %.1f%% (cells, taps and macros over the whole core)" $signoff]
if {abs($utilization - $::env(TARGET)) > $::env(TOLERANCE)} {
  puts [format "FAIL: row utilization %.1f%% is outside %s%% +- %s" $utilization $::env(TARGET) $::env(TOLERANCE)]
  exit 1
}
puts "util: PASS"
