# Decap insertion

# Small-signal capacitance between VDD and VSS at 1.2 V, typical corner, in
# fF, from verify/decap_cap.cir
set ::decap_cells {sg13g2_decap_8 35.47 sg13g2_decap_4 17.92}

# Place the kit's decap cells in the rows' free space, at first in the gaps
# nearest the grid's worst drop, connect them, and fill what is left. Call it where
# fill is out and before the detailed route, because the kit's decap cells
# are spacer cells that remove_fillers takes out with the fill. The target is
# more than the rows can hold, so the gaps decide how many fit.
proc place_decap {fill_cells} {
  set largest [[ord::get_db] findMaster [lindex $::decap_cells 0]]
  set target [expr {[row_area] / ([um [$largest getWidth]] * [um [$largest getHeight]]) * [lindex $::decap_cells 1]}]

  # Check first, which also has the placer read the rows as they are now
  check_placement

  # Run insert_decap once a session. In the partition's ECO, a second run
  # after an antenna round filled only half the gaps that the first did
  # (14,593 cells against 29,733), and a third put 7 cells over the cells
  # that the round had moved.
  if {![info exists ::decap_inserted]} {
    analyze_power_grid -net VDD -corner slow
    insert_decap -target_cap $target -cells $::decap_cells -net VDD
    set ::decap_inserted 1
  }

  # Give every gap that is left a decap cell where one fits, and the
  # narrower fill cells the rest. Check the placement before filling,
  # because filler_placement otherwise reuses the placer's grid from before
  # the insertion and puts cells over it.
  set narrowest [tcl::mathfunc::min {*}[lmap {master capacitance} $::decap_cells {[[ord::get_db] findMaster $master] getWidth}]]
  set narrow_fill [lmap master $fill_cells {
    expr {[[[ord::get_db] findMaster $master] getWidth] < $narrowest ? $master : [continue]}
  }]
  check_placement
  filler_placement [concat [dict keys $::decap_cells] $narrow_fill]
  global_connect
  check_placement
  set counts [decap_counts]
  puts "decap: [join [lmap {master count} $counts {format "%d %s" $count $master}] {, }],\
    [format %.3f [decap_nf $counts]] nF"
  return $counts
}

proc decap_counts {} {
  set counts {}
  foreach {master capacitance} $::decap_cells {
    dict set counts $master 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $counts $master]} {
      dict incr counts $master
    }
  }
  return $counts
}

proc decap_nf {counts} {
  set total 0.0
  dict for {master count} $counts {
    set total [expr {$total + $count * [dict get $::decap_cells $master] * 1e-6}]
  }
  return $total
}

# Record every decap cell, to put the same cells back where a stage removed
# the fill and then left the routes as they were
proc record_decap {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::decap_cells $master]} {
      lappend cells [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

proc restore_decap {cells} {
  set block [ord::get_db_block]
  foreach cell $cells {
    lassign $cell name master x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement
  puts "decap: [llength $cells] cells put back in place"
}
