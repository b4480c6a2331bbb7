# Partition reset network

proc reset_tree_is_buffer {inst} {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  return [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}]
}

proc reset_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The first driver behind the buffers: a cell's output pin, a port, or "" for a
# tie cell or an undriven net
proc reset_tree_source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [lindex $bterms 0]
    }
    set driver [reset_tree_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![reset_tree_is_buffer $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          return $driver
        }
      }
      return ""
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  fail "reset tree: more than 64 buffers in a row behind [$net getName]"
}

proc reset_tree_source_name {source} {
  if {[string match *dbBTerm $source]} {
    return "port [$source getName]"
  }
  return "[[$source getInst] getName]/[[$source getMTerm] getName]"
}

# Find the reset network by query: the source that drives the most RESET_B
# pins through buffers, and its buffers (with depth) and sinks
proc reset_tree_network {} {
  set block [ord::get_db_block]
  set sources {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set source [reset_tree_source_of [$iterm getNet]]
    if {$source ne ""} {
      dict incr sources $source
    }
  }
  if {[dict size $sources] == 0} {
    fail "reset tree: no RESET_B pin is driven from a port or a cell with inputs"
  }
  set source ""
  dict for {candidate count} $sources {
    if {$source eq "" || $count > [dict get $sources $source]} {
      set source $candidate
    }
  }

  # Walk forward from the source through its buffers
  set root_net [$source getNet]
  set buffers {}
  set sinks {}
  set front [list $root_net]
  for {set depth 1} {[llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[reset_tree_is_buffer $inst]} {
          lappend buffers [list $inst $depth]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set front $next
  }
  return [dict create source $source root_net $root_net buffers $buffers sinks $sinks \
    other_sources [expr {[dict size $sources] - 1}]]
}

# The bypass logic behind the source cell, up to the registers and ports:
# every cell that drives only this logic, as the release register's output
# passes a test-mode mux that synthesis may build from gates. Returns the
# release register's output pin and the logic's cells, the source's first.
proc reset_tree_release_cone {source} {
  if {[string match *dbBTerm $source]} {
    return [list "" {}]
  }
  set register ""
  set cells [list [$source getInst]]
  for {set index 0} {$index < [llength $cells] && $index < 16} {incr index} {
    foreach iterm [[lindex $cells $index] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set driver [reset_tree_driver $net]
      if {$driver eq "" || [llength [$net getBTerms]] > 0} continue
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        set register $driver
      } elseif {[llength [$net getITerms]] == 2 && [reset_tree_source_of $net] ne "" && $inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  return [list $register $cells]
}

proc reset_tree_release_register {source} {
  return [lindex [reset_tree_release_cone $source] 0]
}

proc reset_tree_centre {iterms} {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  return [list [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]]
}

# A point for a new cell near (x, y): the point itself, or the nearest load's
# pin when the point lies on a macro or within its halo
proc reset_tree_site {x y iterms} {
  set margin [dbu $::macro_halo]
  foreach macro [block_macros] {
    set box [$macro getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      set best ""
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set point [list $px $py]
        }
      }
      return $point
    }
  }
  return [list $x $y]
}

# Split pins into groups of at most max_loads by recursive bisection along
# the wider side
proc reset_tree_split {iterms max_loads} {
  set count [llength $iterms]
  if {$count <= $max_loads} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {concat [lrange [$iterm getAvgXY] 1 2] $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set groups [expr {($count + $max_loads - 1) / $max_loads}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [reset_tree_split [lrange $sorted 0 $cut-1] $max_loads] \
    [reset_tree_split [lrange $sorted $cut end] $max_loads]]
}

# A buffer at the centre of its loads, its input left for the level above
proc reset_tree_buffer {master name iterms} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  lassign [reset_tree_centre $iterms] x y
  lassign [reset_tree_site $x $y $iterms] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Move a cell, giving each constant input a tie of its own beside it, since a
# shared tie would be left far from the moved pin
proc reset_tree_move {inst x y} {
  set block [ord::get_db_block]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [reset_tree_driver [$iterm getNet]]
    if {$driver eq "" || [reset_tree_source_of [$iterm getNet]] ne ""} continue
    set tie [$driver getInst]
    if {[llength [[$iterm getNet] getITerms]] == 2 && ![$tie isDoNotTouch]} {
      $tie setLocation [expr {round($x)}] [expr {round($y)}]
      $tie setPlacementStatus PLACED
      continue
    }
    set name reset_tree_tie_[incr ::reset_tree_ties]
    set new [odb::dbInst_create $block [$tie getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$new findITerm [[$driver getMTerm] getName]] connect $net
    $iterm disconnect
    $iterm connect $net
    $new setLocation [expr {round($x)}] [expr {round($y)}]
    $new setPlacementStatus PLACED
  }
}

# The tree's nets and buffers, marked or freed for the repairs
proc reset_tree_hold {flag} {
  set network [reset_tree_network]
  set nets [list [dict get $network root_net]]
  foreach entry [dict get $network buffers] {
    set inst [lindex $entry 0]
    $inst setDoNotTouch $flag
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  lassign [reset_tree_release_cone [dict get $network source]] register cells
  if {$register ne ""} {
    lappend nets [$register getNet]
  }
  foreach cell [lrange $cells 1 end] {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net $nets {
    $net setDoNotTouch $flag
  }
  return [llength $nets]
}

proc reset_tree_sink_group {iterm groups} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  foreach {group prefixes} $groups {
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        return $group
      }
    }
  }
  return ""
}

proc reset_tree_summary {network} {
  set resets 0
  foreach iterm [dict get $network sinks] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  set sizes {}
  foreach entry [dict get $network buffers] {
    lassign $entry inst depth
    dict incr sizes "depth $depth [[$inst getMaster] getName]"
  }
  puts "reset tree: source [reset_tree_source_name [dict get $network source]],\
    $resets RESET_B pins and [expr {[llength [dict get $network sinks]] - $resets}] other loads,\
    [llength [dict get $network buffers]] buffers"
  foreach key [lsort -dictionary [dict keys $sizes]] {
    puts "reset tree:   $key: [dict get $sizes $key]"
  }
  return $resets
}

# Replace the buffers that repair built on the reset network with a tree:
# a root buffer at the centre of every load, a branch per unit region at the
# centre of its loads, and leaves of at most max_fanout loads, with a level
# between branch and leaves where a region has more leaves than that
proc build_reset_tree {} {
  global reset_tree_groups reset_tree_root_buffer reset_tree_branch_buffer
  global reset_tree_middle_buffer reset_tree_leaf_buffer reset_tree_max_fanout
  set block [ord::get_db_block]

  # Find the network as repair left it
  set network [reset_tree_network]
  puts "reset tree: as found"
  reset_tree_summary $network
  set source [dict get $network source]
  set root_net [dict get $network root_net]
  set sinks [dict get $network sinks]

  # Group the loads by unit
  set grouped {}
  foreach iterm $sinks {
    set group [reset_tree_sink_group $iterm $reset_tree_groups]
    if {$group eq ""} {
      fail "reset tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is in no group of reset_tree_groups"
    }
    dict lappend grouped $group $iterm
  }
  if {[dict size $grouped] > $reset_tree_max_fanout} {
    fail "reset tree: [dict size $grouped] groups, more than the root can drive"
  }

  # Remove the buffers, freeing the nets for the edit
  $root_net setDoNotTouch 0
  foreach iterm $sinks {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  set removed {}
  foreach entry [dict get $network buffers] {
    set inst [lindex $entry 0]
    dict incr removed [[$inst getMaster] getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $nets {
      $net setDoNotTouch 0
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "reset tree: removed [join [lmap {master count} $removed {format "%d %s" $count $master}] {, }]"

  # Place the source cell and the release register at the centre of the loads
  lassign [reset_tree_centre $sinks] x y
  lassign [reset_tree_site $x $y $sinks] x y
  if {[string match *dbBTerm $source]} {
    puts "reset tree: source is port [$source getName], left at the edge"
  } else {
    lassign [reset_tree_release_cone $source] register cells
    foreach cell $cells {
      reset_tree_move $cell $x $y
    }
    if {$register ne ""} {
      reset_tree_move [$register getInst] $x $y
    }
    puts [format "reset tree: %d bypass cells from %s%s placed at (%.0f, %.0f) um" [llength $cells] [[$source getInst] getName] \
      [expr {$register eq "" ? ", with no register behind them," : " and release register [[$register getInst] getName]"}] \
      [um $x] [um $y]]
  }

  # Build the leaves and branches of each group, then the root
  set count 0
  set branches {}
  dict for {group iterms} $grouped {
    set level {}
    foreach cluster [reset_tree_split $iterms $reset_tree_max_fanout] {
      set leaf [reset_tree_buffer $reset_tree_leaf_buffer reset_tree_${group}_leaf_$count $cluster]
      lappend level [$leaf findITerm A]
      incr count
    }
    set leaves [llength $level]
    while {[llength $level] > $reset_tree_max_fanout} {
      set upper {}
      foreach cluster [reset_tree_split $level $reset_tree_max_fanout] {
        set middle [reset_tree_buffer $reset_tree_middle_buffer reset_tree_${group}_middle_$count $cluster]
        lappend upper [$middle findITerm A]
        incr count
      }
      set level $upper
    }
    set branch [reset_tree_buffer $reset_tree_branch_buffer reset_tree_${group}_branch $level]
    lappend branches [$branch findITerm A]
    lassign [reset_tree_centre $iterms] x y
    puts [format "reset tree: %-12s %3d loads, %2d leaves, branch at (%.0f, %.0f) um" $group [llength $iterms] $leaves [um $x] [um $y]]
  }
  set root [reset_tree_buffer $reset_tree_root_buffer reset_tree_root $branches]
  lassign [reset_tree_centre $sinks] x y
  lassign [reset_tree_site $x $y $sinks] x y
  $root setLocation [expr {round($x)}] [expr {round($y)}]
  [$root findITerm A] connect $root_net

  # Supply the new cells, then keep the repairs off the tree's nets and buffers
  global_connect
  puts "reset tree: [reset_tree_hold 1] nets and their buffers marked dont_touch"
  puts "reset tree: as built"
  reset_tree_summary [reset_tree_network]
}

# Insertion from the release register's output (the source port without one)
# to the earliest and latest RESET_B, late paths for the latest and early ones
# for the earliest, and the worst recovery and removal slack
proc report_reset_tree {label} {
  set network [reset_tree_network]
  set source [dict get $network source]
  set register [reset_tree_release_register $source]
  if {$register ne ""} {
    set start [get_pins [[$register getInst] getName]/[[$register getMTerm] getName]]
  } elseif {[string match *dbBTerm $source]} {
    set start [get_ports [$source getName]]
  } else {
    set start [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
  }
  set pins {}
  foreach iterm [dict get $network sinks] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend pins [get_pins [[$iterm getInst] getName]/RESET_B]
    }
  }
  if {[llength $pins] == 0} {
    fail "reset tree: no RESET_B pin on the network of [reset_tree_source_name $source]"
  }
  set start_name [get_full_name $start]
  puts "reset tree, $label: [llength $pins] RESET_B pins from $start_name"
  foreach corner {slow fast} {
    foreach {kind side} {max latest min earliest} {
      set paths [find_timing_paths -through $start -to $pins -path_delay $kind -scenes $corner \
                   -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
      set delays {}
      foreach path $paths {
        set points [get_property $path points]
        set begin ""
        foreach point $points {
          if {[get_full_name [get_property $point pin]] eq $start_name} {
            set begin [get_property $point arrival]
          }
        }
        if {$begin eq ""} continue
        lappend delays [list [expr {[get_property [lindex $points end] arrival] - $begin}] \
          [get_full_name [get_property [lindex $points end] pin]]]
      }
      if {[llength $delays] < [llength $pins]} {
        fail "reset tree: $corner $kind paths reach [llength $delays] of [llength $pins] RESET_B pins from $start_name"
      }
      set delays [lsort -real -index 0 $delays]
      set pick [expr {$side eq "latest" ? [lindex $delays end] : [lindex $delays 0]}]
      set insertion($corner,$side) [lindex $pick 0]
      set endpoint($corner,$side) [lindex $pick 1]
    }
    puts [format "reset tree, %s: %s insertion %.3f ns (%s) to %.3f ns (%s)" $label $corner \
      $insertion($corner,earliest) $endpoint($corner,earliest) $insertion($corner,latest) $endpoint($corner,latest)]
  }
  foreach corner {slow fast} {
    puts "reset tree, $label: $corner recovery [worst_slack $corner max -to $pins] ns, removal [worst_slack $corner min -to $pins] ns"
  }

  # Compare the tree's drivers with their limits, since a repair that finds
  # one over its limit fails on the dont_touch net
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -max_count 100000
  set log [sta::redirect_string_end]
  set worst ""
  foreach {line pin limit value} [regexp -all -inline -line {^(reset_tree_\S+/X)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:VIOLATED|MET)\)} $log] {
    if {$limit == 0} continue
    set share [expr {100.0 * $value / $limit}]
    if {$worst eq "" || $share > $worst} {
      set worst $share
      set worst_pin $pin
    }
  }
  set built [llength [lsearch -all -glob [lmap entry [dict get $network buffers] {[lindex $entry 0] getName}] reset_tree_*]]
  if {$worst eq "" && $built == 0} {
    puts "reset tree, $label: no buffer of a built tree, drivers not compared"
    return
  }
  if {$worst eq ""} {
    fail "reset tree: no tree driver in the slew and capacitance report"
  }
  puts [format "reset tree, %s: worst driver %s at %.0f%% of its slew or capacitance limit" $label $worst_pin $worst]
}

# Repair antennas with the reset tree opened, because a diode cannot be
# connected to a dont_touch net
proc repair_antennas_around_reset_tree {args} {
  global reset_tree_groups
  set held [expr {[info exists reset_tree_groups] && [llength $reset_tree_groups] > 0}]
  if {$held} {
    reset_tree_hold 0
  }
  repair_antennas {*}$args
  if {$held} {
    reset_tree_hold 1
  }
}
