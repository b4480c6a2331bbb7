# Tie cells shared by their loads
#
# The installed repair_tie_fanout parses -max_fanout and ignores it, so the
# floorplan gives every tied pin a tie cell of its own. After global placement
# every such tie lies beside its load, and these procedures share them: the
# loads of each value are grouped by class (logic or macro pins), by unit and
# by placed location, at most tie_max_loads to a group and no wider than the
# class's span, and one tie per group is moved to the row nearest the group's
# centre. The settings name the ties that stay as they are: the spare
# clusters' ties, the metal revision's and the pipe_id ties, which a
# metal-only change rewires one at a time.

set ::tie_masters {sg13g2_tiehi sg13g2_tielo}

# The unit of a load: its hierarchy, at most two levels deep. Synthesis keeps
# the hierarchy in the names of the flattened cells.
proc tie_load_unit {inst} {
  set parts [split [string map {\\ {}} [$inst getName]] /]
  set path [lrange $parts 0 end-1]
  if {[llength $path] == 0} {
    return top
  }
  return [join [lrange $path 0 1] /]
}

# The class of a tie: excluded by name, macro when a load is a macro's or a
# partition's pin, logic otherwise
proc tie_class {tie loads} {
  set name [string map {\\ {}} [$tie getName]]
  foreach pattern $::tie_exclude_insts {
    if {[string match $pattern $name]} {
      return excluded
    }
  }
  set net [[tie_output $tie] getNet]
  if {[llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
    return excluded
  }
  set class logic
  foreach iterm $loads {
    set inst [$iterm getInst]
    set pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    foreach pattern $::tie_exclude_pins {
      if {[string match $pattern $pin]} {
        return excluded
      }
    }
    if {[[$inst getMaster] isBlock]} {
      set class macro
    }
  }
  return $class
}

proc tie_output {tie} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tie_loads {tie} {
  set output [tie_output $tie]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The location of a pin in database units
proc tie_pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Every tie by class, with its loads: a dict of class -> list of {tie loads}
proc tie_census {} {
  set census [dict create logic {} macro {} excluded {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::tie_masters} continue
    set loads [tie_loads $inst]
    dict lappend census [tie_class $inst $loads] [list $inst $loads]
  }
  return $census
}

# Half-perimeter of a tie net, in um
proc tie_net_length {tie loads} {
  set points [list [tie_pin_xy [tie_output $tie]]]
  foreach iterm $loads {
    lappend points [tie_pin_xy $iterm]
  }
  return [um [points_span $points]]
}

proc points_span {points} {
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Report the ties by class: count, loads, most loads on one tie and the
# longest net
proc report_ties {stage} {
  set census [tie_census]
  foreach class {logic macro excluded} {
    set ties [dict get $census $class]
    set loads 0
    set most 0
    set longest 0.0
    set longest_name -
    foreach entry $ties {
      lassign $entry tie tie_loads
      incr loads [llength $tie_loads]
      set most [expr {max($most, [llength $tie_loads])}]
      if {[llength $tie_loads] == 0} continue
      set length [tie_net_length $tie $tie_loads]
      if {$length > $longest} {
        set longest $length
        set longest_name [[[tie_output $tie] getNet] getName]
      }
    }
    puts [format "%s: ties %-8s %5d ties, %5d loads, at most %2d on one, longest net %.1f um (%s)" \
      $stage $class [llength $ties] $loads $most $longest $longest_name]
  }
}

# Split a group of loads, each {x y iterm}, until each part holds at most
# max_loads and spans at most span (dbu), cutting across the longer side at a
# multiple of max_loads so that the parts stay full
proc split_loads {points max_loads span} {
  set count [llength $points]
  if {$count <= 1 || ($count <= $max_loads && [points_span $points] <= $span)} {
    return [list $points]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {($count + $max_loads - 1) / $max_loads}]
  if {$groups >= 2} {
    set cut [expr {$max_loads * ($groups / 2)}]
  } else {
    set cut [expr {$count / 2}]
  }
  return [concat [split_loads [lrange $sorted 0 $cut-1] $max_loads $span] [split_loads [lrange $sorted $cut end] $max_loads $span]]
}

# The point in the nearest row to (x, y), with room for the cell
proc nearest_row_point {x y width} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs(($py + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set site [[$row getSite] getWidth]
      set point [list [expr {[$box xMin] + (($px - [$box xMin]) / $site) * $site}] $py [$row getOrient]]
    }
  }
  return $point
}

# Share the ties of the logic and macro classes
proc merge_ties {stage} {
  set block [ord::get_db_block]
  set census [tie_census]
  set before_ties 0
  set after_ties 0
  foreach class {logic macro} {
    set span [dbu [dict get $::tie_group_span $class]]

    # Group the loads by value and unit, each with the tie that drives it
    set groups [dict create]
    set unused [dict create]
    foreach entry [dict get $census $class] {
      lassign $entry tie loads
      set value [[$tie getMaster] getName]
      dict set unused $tie 1
      incr before_ties
      foreach iterm $loads {
        set inst [$iterm getInst]
        set unit [expr {[[$inst getMaster] isBlock] ? [string map {\\ {}} [$inst getName]] : [tie_load_unit $inst]}]
        dict lappend groups [list $value $unit] [concat [tie_pin_xy $iterm] [list $iterm $tie]]
      }
    }

    # One tie for each part of each group: the first unused tie among the
    # part's own, so that it stays in its loads' unit and placement region.
    # The ties left unused are removed with their nets.
    set made 0
    foreach key [lsort [dict keys $groups]] {
      lassign $key value unit
      foreach part [split_loads [dict get $groups $key] $::tie_max_loads $span] {
        set tie ""
        foreach point $part {
          if {[dict exists $unused [lindex $point 3]]} {
            set tie [lindex $point 3]
            break
          }
        }
        if {$tie eq ""} {
          fail "no unused tie among the loads of a group of [llength $part] in $unit"
        }
        dict unset unused $tie
        set net [[tie_output $tie] getNet]
        set sum_x 0
        set sum_y 0
        foreach point $part {
          lassign $point x y iterm
          incr sum_x $x
          incr sum_y $y
          if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        set width [[$tie getMaster] getWidth]
        set height [[$tie getMaster] getHeight]
        lassign [nearest_row_point [expr {$sum_x / [llength $part] - $width / 2}] [expr {$sum_y / [llength $part]}] $width] x y orient
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr made
      }
    }
    set removed 0
    foreach tie [dict keys $unused] {
      set net [[tie_output $tie] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $tie} {
          fail "tie [$tie getName] left with load [[$iterm getInst] getName]"
        }
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
    incr after_ties $made
    puts [format "%s: %s ties %d to %d (%d removed), at most %d loads within %.1f um each" \
      $stage $class [llength [dict get $census $class]] $made $removed $::tie_max_loads [dict get $::tie_group_span $class]]
  }
  puts "$stage: [expr {$before_ties - $after_ties}] tie cells removed"
}

# The floorplan's estimate counts one tie per tie_max_loads pins of each value
# and class, where the floorplan has just given every pin a tie of its own.
# Returns the area (um2) that sharing gives back, and the ties that it shares.
proc tie_sharing_estimate {} {
  set census [tie_census]
  set saving 0.0
  set shared {}
  foreach class {logic macro} {
    set pins [dict create]
    set ties [dict create]
    foreach entry [dict get $census $class] {
      lassign $entry tie loads
      set master [$tie getMaster]
      dict incr pins $master [llength $loads]
      dict incr ties $master
      lappend shared $tie
    }
    dict for {master count} $ties {
      set kept [expr {([dict get $pins $master] + $::tie_max_loads - 1) / $::tie_max_loads}]
      set area [expr {[$master getWidth] * double([$master getHeight]) / pow([[ord::get_db_block] getDefUnits], 2)}]
      set saving [expr {$saving + ($count - $kept) * $area}]
      puts [format "floorplan: %s %s, %d ties on %d pins, counted as %d" $class [$master getName] $count [dict get $pins $master] $kept]
    }
  }
  return [list $saving $shared]
}
