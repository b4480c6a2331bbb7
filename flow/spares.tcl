# Spare cell clusters

source $::env(FLOW_DIR)/stitch.tcl

# Cluster contents by role. The control logic has as many O21AI as NOR2
# (scripts/control_histogram.py), so one NOR2 of the plan is an O21AI, which
# with B1 high is a NOR2 itself. Each gate input is tied to the cluster's own
# tie net that the role names here, and the flop's data and reset take the
# values that hold it cleared.
set ::spare_roles {
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  o21ai   sg13g2_o21ai_1
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_1
  mux2    sg13g2_mux2_1
  a21oi   sg13g2_a21oi_1
  buf4    sg13g2_buf_4
  flop    sg13g2_dfrbp_1
  tiehi   sg13g2_tiehi
  tielo   sg13g2_tielo
  diode_0 sg13g2_antennanp
  diode_1 sg13g2_antennanp
}
set ::spare_ties {
  nand2_0 one  nand2_1 one  mux2 one  o21ai one
  nor2_0 zero  inv_0 zero  inv_1 zero  a21oi zero  buf4 zero
}

proc is_function_register {inst} {
  return [expr {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Create one cluster around a site, its cells in three rows, to be legalized
# with the rest
proc create_spare_cluster {number x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tag [format spare_%02d $number]
  set height [dbu 3.78]
  set row_width [dbu 16]

  set one [odb::dbNet_create $block ${tag}_one]
  set zero [odb::dbNet_create $block ${tag}_zero]
  set insts {}
  foreach {role master} $::spare_roles {
    set cell [odb::dbInst_create $block [$db findMaster $master] ${tag}_$role]
    if {$cell eq "NULL"} {
      fail "cannot create ${tag}_$role of $master"
    }
    lappend insts $cell
  }

  # Place the cells row by row from the site's lower left
  set cursor_x [expr {$x - $row_width / 2}]
  set cursor_y [expr {$y - $height * 3 / 2}]
  foreach cell $insts {
    $cell setLocation $cursor_x $cursor_y
    $cell setPlacementStatus PLACED
    incr cursor_x [[$cell getMaster] getWidth]
    if {$cursor_x > $x + $row_width / 2} {
      set cursor_x [expr {$x - $row_width / 2}]
      incr cursor_y $height
    }
  }

  # Tie the inputs
  [[$block findInst ${tag}_tiehi] findITerm L_HI] connect $one
  [[$block findInst ${tag}_tielo] findITerm L_LO] connect $zero
  foreach cell $insts {
    set role [string range [$cell getName] [string length $tag]+1 end]
    if {[dict exists $::spare_ties $role]} {
      set net [expr {[dict get $::spare_ties $role] eq "one" ? $one : $zero}]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }
  }
  set flop [$block findInst ${tag}_flop]
  [$flop findITerm D] connect $zero
  [$flop findITerm RESET_B] connect $one
}

# Mark every spare but the flops, and the tie nets, dont_touch once they are
# on the supplies, since global_connect skips a dont_touch cell. A flop stays
# free because the tree builder cannot move a dont_touch sink (ODB-0370).
proc hold_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^spare_\d+_(one|zero)$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Place the clusters on sites chosen from the placed registers, each register
# within reach of a site and each control register within the closer reach
proc place_spares {reach control_reach control_patterns} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      fail "the database already holds spare cell [$inst getName]"
    }
  }

  # Write the registers, marking the control ones
  set points_file $::build_dir/spare_registers.txt
  set points [open $points_file w]
  set count 0
  foreach inst [$block getInsts] {
    if {![is_function_register $inst]} continue
    set control 0
    foreach pattern $control_patterns {
      if {[regexp -- $pattern [$inst getName]]} {
        set control 1
        break
      }
    }
    lassign [inst_centre $inst] x y
    puts $points [format "%.3f %.3f %d" [um $x] [um $y] $control]
    incr count
  }
  close $points
  if {$count == 0} {
    fail "no registers to place spares by"
  }

  # Choose the sites
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set sites_file $::build_dir/spare_sites.txt
  if {[catch {exec $python $::env(FLOW_DIR)/spare_sites.py $points_file $sites_file \
      --reach $reach --control-reach $control_reach} log]} {
    fail "spare sites: $log"
  }
  puts [lindex [split $log "\n"] end]

  set sites [open $sites_file]
  set number 0
  foreach line [split [string trim [read $sites]] "\n"] {
    lassign $line x y
    create_spare_cluster $number [dbu $x] [dbu $y]
    incr number
  }
  close $sites
  puts "spares: $number clusters placed"
}

# Fail where legalization took a register out of the limit's reach of every
# cluster, measured from the centre of the cluster's cells
proc check_spare_coverage {limit} {
  set block [ord::get_db_block]
  array set box {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> tag]} continue
    set bbox [$inst getBBox]
    if {![info exists box($tag)]} {
      set box($tag) [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    lassign $box($tag) x0 y0 x1 y1
    set box($tag) [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
      [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
  }
  set centres {}
  foreach tag [array names box] {
    lassign $box($tag) x0 y0 x1 y1
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![is_function_register $inst]} continue
    lassign [inst_centre $inst] x y
    set nearest ""
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  puts [format "spares: every register within %.1f um of a cluster, the farthest %s" [um $worst] $worst_name]
  if {[um $worst] > $limit} {
    fail [format "register %s lies %.1f um from every spare cluster, over %s um" $worst_name [um $worst] $limit]
  }
}

# Put a spare tie of the other value beside each bit's tie cell of the metal
# revision, so that a metal change can set any revision
proc place_revision_spares {pattern bits} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $pattern [$inst getName]] || ![string match sg13g2_tie* $master]} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> bit] || $bit >= $bits || [dict exists $found $bit]} {
      fail "cannot read a single revision bit from [$inst getName]"
    }
    dict set found $bit $inst
  }
  if {[dict size $found] != $bits} {
    fail "found [dict size $found] tie cells of the metal revision under $pattern, not $bits"
  }
  foreach bit [lsort -integer [dict keys $found]] {
    set tie [dict get $found $bit]
    set master [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set spare [odb::dbInst_create $block [$db findMaster $master] spare_rev_$bit]
    lassign [$tie getLocation] x y
    $spare setLocation [expr {$x + [[$tie getMaster] getWidth]}] $y
    $spare setPlacementStatus PLACED
  }
  puts "spares: $bits revision ties of the other value beside [string trimright $pattern *]"
}

# Centre of a spare cluster's bounding box, the point from which the spare
# check measures the nearest register
proc spare_cluster_centre {block number} {
  set x0 ""
  foreach inst [$block getInsts] {
    if {![string match spare_${number}_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Function registers, nearest first, from a point
proc registers_by_distance {registers x y} {
  set rows {}
  foreach inst $registers {
    lassign [inst_centre $inst] rx ry
    lappend rows [list [expr {hypot($rx - $x, $ry - $y)}] $inst]
  }
  return [lmap row [lsort -real -index 0 $rows] {lindex $row 1}]
}

proc function_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[is_function_register $inst]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc spare_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_flop$} [$inst getName] -> number]} {
      lappend flops $number $inst
    }
  }
  if {[llength $flops] == 0} {
    fail "no spare flop to join to a clock"
  }
  return $flops
}

# Join each spare flop to the clock port that clocks the register nearest to
# its cluster's centre, ahead of the tree, so that the tree balances it
proc join_spare_clocks {} {
  set block [ord::get_db_block]
  set registers [function_registers $block]
  set joined {}
  foreach {number flop} [spare_flops $block] {
    lassign [spare_cluster_centre $block $number] x y
    set nearest [lindex [registers_by_distance $registers $x $y] 0]
    set port [clock_root [$nearest findITerm CLK]]
    if {$port eq ""} {
      fail "cannot trace the clock of [$nearest getName], nearest to [$flop getName]"
    }
    set clock [$block findBTerm $port]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect [$clock getNet]
    dict incr joined $port
  }
  puts "spares: flops joined to [join [lmap {port count} $joined {format "%s %d" $port $count}] {, }]"
}

# After the tree stage's last legalization, which can move a cluster's cells
# and so its centre, move any spare flop whose nearest register now has
# another clock onto a leaf net of that clock: the leaf of the nearest
# register of that clock that drives fewer than max_sinks clock pins
proc rejoin_spare_clocks {max_sinks} {
  set block [ord::get_db_block]
  set registers [function_registers $block]
  set moved 0
  foreach {number flop} [spare_flops $block] {
    lassign [spare_cluster_centre $block $number] x y
    set by_distance [registers_by_distance $registers $x $y]
    set port [clock_root [[lindex $by_distance 0] findITerm CLK]]
    set own [clock_root [$flop findITerm CLK]]
    if {$port eq "" || $own eq ""} {
      fail "cannot trace the clock of [$flop getName] or of its nearest register"
    }
    if {$port eq $own} continue
    set leaf ""
    foreach inst $by_distance {
      set net [[$inst findITerm CLK] getNet]
      if {[clock_root [$inst findITerm CLK]] ne $port || [llength [$net getBTerms]] > 0} continue
      set sinks [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
      if {$sinks < $max_sinks} {
        set leaf $net
        break
      }
    }
    if {$leaf eq ""} {
      fail "no leaf net of $port with room for [$flop getName]"
    }
    set old [[$flop findITerm CLK] getNet]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $leaf
    puts "spares: [$flop getName] moved from $own ([$old getName]) to $port ([$leaf getName])"
    incr moved
  }
  puts "spares: $moved flops joined again after the tree's legalization"
}

# Count the spares apart from the function's cells
proc report_spares {stage} {
  set block [ord::get_db_block]
  set clusters {}
  set cells 0
  set area 0.0
  set revision 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    incr cells
    if {[regexp {^spare_(\d+)_} $name -> number]} {
      dict set clusters $number 1
    } else {
      incr revision
    }
  }
  set area [expr {$area / pow([$block getDefUnits], 2)}]
  set total [cell_area]
  puts [format "%s: spares %d clusters, %d revision ties, %d cells, %.0f um2 (%.2f%% of rows); function cells %.0f um2, row utilization %.1f%% with spares, %.1f%% without" \
    $stage [dict size $clusters] $revision $cells $area [expr {100.0 * $area / [row_area]}] [expr {$total - $area}] \
    [expr {100.0 * $total / [row_area]}] [expr {100.0 * ($total - $area) / [row_area]}]]
}
