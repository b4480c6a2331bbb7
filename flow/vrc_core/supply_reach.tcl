# Keep the clock slew repeaters near the points where their rails are fed
#
# The cross's Metal1 rails reach TopMetal1 only through the via stacks where
# a strap crosses them: down the middle of the vertical arm, and every 120 um
# across the horizontal arm. The slew repair puts a repeater halfway to the
# far loads of a net, which at the top often lies over a partition, and the
# legalizer then moves it to the nearest row, at the arm's edge: the point of
# the rails farthest from the stacks. The rails are 0.44 um wide, so a
# repeater of drive 16 there drops several mV more than its neighbours. Each
# cell named by the patterns is moved along its row to midway between the
# nearest VDD and VSS via stacks on the rails within a row height of it,
# where those lie farther than the reach, and is legalized by the next
# detailed placement.

# Points where a supply net's rails reach its straps: the centre of each
# Metal1-to-Metal2 via of its grid, as x and y
proc rail_feeds {net_name} {
  set feeds {}
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
      lappend feeds [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $feeds] == 0} {
    fail "no via from the Metal1 rails of $net_name"
  }
  return $feeds
}

# Nearest feed in x to x among those on the rails of a cell between y0 and
# y1, or an empty string
proc nearest_feed {feeds x y0 y1} {
  set best ""
  foreach feed $feeds {
    lassign $feed fx fy
    if {$fy < $y0 || $fy > $y1} continue
    if {$best eq "" || abs($fx - $x) < abs($best - $x)} {
      set best $fx
    }
  }
  return $best
}

proc place_near_rail_feeds {patterns reach} {
  set block [ord::get_db_block]
  set vdd [rail_feeds VDD]
  set vss [rail_feeds VSS]
  set margin [dbu 4.0]
  set limit [dbu $reach]
  set moved 0
  set checked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || ![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    incr checked
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set vdd_x [nearest_feed $vdd $x $y0 $y1]
    set vss_x [nearest_feed $vss $x $y0 $y1]
    if {$vdd_x eq "" || $vss_x eq ""} continue
    if {max(abs($vdd_x - $x), abs($vss_x - $x)) <= $limit} continue
    set target [expr {($vdd_x + $vss_x) / 2 - [$box getDX] / 2}]
    puts [format "supply reach: %s (%s) from x %.1f to %.1f um, rail feeds at %.1f and %.1f um" \
      [$inst getName] [[$inst getMaster] getName] [um $x] [um [expr {$target + [$box getDX] / 2}]] [um $vdd_x] [um $vss_x]]
    $inst setLocation $target [$box yMin]
    incr moved
  }
  puts "supply reach: $moved of $checked cells named [join $patterns {, }] moved within $reach um of both rail feeds"
  return $moved
}
