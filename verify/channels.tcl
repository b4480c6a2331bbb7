# Plain channel widths between the partitions

foreach name {ODB LIMIT SLICE} {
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
set limit [expr {round($::env(LIMIT) * $scale)}]
set slice [expr {round($::env(SLICE) * $scale)}]
puts "channels: [$block getName] from $::env(ODB), limit $::env(LIMIT) um of channel without top logic, in slices of $::env(SLICE) um"

proc um {value} {
  global scale
  return [format %.1f [expr {$value / $scale}]]
}

# Partitions and the top's own logic (fill, decap and taps are no logic)
set partitions {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst isPlaced] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    lappend logic [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partitions] < 2} {
  puts "FAIL: [$block getName] has [llength $partitions] partitions, so no channel between them"
  exit 1
}
puts "channels: [llength $partitions] partitions, [llength $logic] top cells"

# Cut the core into slices across one axis. In each slice the gaps between
# consecutive partitions along the other axis are channel cross-sections; a
# slice that meets no partition (the centre of a cross) takes every partition's
# extent. Return the widest stretch of each cross-section that no cell covers.
# Axis 0 slices along y and measures in x (the vertical channels), axis 1 the reverse.
proc cross_sections {axis} {
  global block partitions logic slice
  set core [$block getCoreArea]
  set along [expr {$axis ? [list [$core xMin] [$core xMax]] : [list [$core yMin] [$core yMax]]}]
  set results {}
  for {set start [lindex $along 0]} {$start < [lindex $along 1]} {incr start $slice} {
    set end [expr {min($start + $slice, [lindex $along 1])}]
    set extents {}
    set centre 0
    foreach partition $partitions {
      lassign $partition name x0 y0 x1 y1
      set low [expr {$axis ? $x0 : $y0}]
      set high [expr {$axis ? $x1 : $y1}]
      if {$low < $end && $high > $start} {
        lappend extents [list [expr {$axis ? $y0 : $x0}] [expr {$axis ? $y1 : $x1}] $name]
      }
    }
    if {[llength $extents] == 0} {
      set centre 1
      foreach partition $partitions {
        lassign $partition name x0 y0 x1 y1
        lappend extents [list [expr {$axis ? $y0 : $x0}] [expr {$axis ? $y1 : $x1}] $name]
      }
    }
    set extents [lsort -integer -index 0 $extents]
    for {set k 1} {$k < [llength $extents]} {incr k} {
      set gap_low [tcl::mathfunc::max {*}[lmap extent [lrange $extents 0 [expr {$k - 1}]] {lindex $extent 1}]]
      set gap_high [lindex $extents $k 0]
      if {$gap_high <= $gap_low} continue

      # Cells in this slice of the channel
      set spans {}
      foreach cell $logic {
        lassign $cell x0 y0 x1 y1
        set low [expr {$axis ? $x0 : $y0}]
        set high [expr {$axis ? $x1 : $y1}]
        if {$low >= $end || $high <= $start} continue
        set across_low [expr {$axis ? $y0 : $x0}]
        set across_high [expr {$axis ? $y1 : $x1}]
        if {$across_high <= $gap_low || $across_low >= $gap_high} continue
        lappend spans [list $across_low $across_high]
      }
      set empty 0
      set reach $gap_low
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        set empty [expr {max($empty, $low - $reach)}]
        set reach [expr {max($reach, $high)}]
      }
      set empty [expr {max($empty, $gap_high - $reach)}]
      set pair [expr {$centre ? "centre" : "[lindex $extents $k-1 2]|[lindex $extents $k 2]"}]
      lappend results [list $pair $start $end [expr {$gap_high - $gap_low}] $empty]
    }
  }
  return $results
}

# Judge every cross-section, and summarise each channel by the partitions
# that bound it, with each run of failing slices
set failures 0
set keys {}
foreach axis {0 1} {
  set kind [expr {$axis ? "horizontal" : "vertical"}]
  foreach section [cross_sections $axis] {
    lassign $section pair start end width empty
    set key "$kind $pair"
    if {[lsearch -exact $keys $key] < 0} {
      set widest($key) 0
      set worst($key) {0 0 0}
      set slices($key) 0
      set over($key) 0
      set runs($key) {}
      lappend keys $key
    }
    set widest($key) [expr {max($widest($key), $width)}]
    incr slices($key)
    if {$empty > [lindex $worst($key) 0]} {
      set worst($key) [list $empty $start $end]
    }
    if {$empty > $limit} {
      incr over($key)
      incr failures
      set last [lindex $runs($key) end]
      if {$last ne "" && [lindex $last 1] == $start} {
        lset runs($key) end [list [lindex $last 0] $end [expr {max([lindex $last 2], $empty)}]]
      } else {
        lappend runs($key) [list $start $end $empty]
      }
    }
  }
}
foreach key $keys {
  lassign $worst($key) empty start end
  puts [format "channels: %-28s up to %6s um wide, widest plain stretch %5s um (at %s to %s um), %d of %d slices over" \
    $key [um $widest($key)] [um $empty] [um $start] [um $end] $over($key) $slices($key)]
  set axis [expr {[string match vertical* $key] ? "y" : "x"}]
  foreach run $runs($key) {
    lassign $run start end empty
    puts "channels:   $axis [um $start] to [um $end] um: up to [um $empty] um without top logic"
  }
}
if {$failures > 0} {
  puts "FAIL: $failures channel slices hold more than $::env(LIMIT) um without top logic"
  exit 1
}
puts "channels: PASS, no channel slice holds more than $::env(LIMIT) um without top logic"
