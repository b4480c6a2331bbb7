# Back-end timing helpers

# Read the constraints with scan_en left free. The SDC holds it at 0, which
# would leave every shift path (flop to flop through SCD) without hold repair.
proc read_flow_constraints {} {
  read_constraints
  free_scan_enable
}

proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  puts "constraints: scan_en left free for hold repair of the shift paths"
}

# Worst slack of a kind (max, min) at one corner, over the given paths
proc worst_slack {corner kind args} {
  set paths [find_timing_paths {*}$args -path_delay $kind -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.3f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

# Endpoints that fail a check of a kind at one corner, and their total slack
proc failing_endpoints {corner kind} {
  set paths [find_timing_paths -path_delay $kind -scenes $corner -slack_max 0 \
               -group_path_count 100000 -endpoint_path_count 1]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [llength $paths] [format %.3f $total]]
}

# Print setup and hold at both corners on one line each, and write the
# worst paths of each to the stage's reports
proc report_stage_timing {label report_prefix} {
  foreach corner {slow fast} {
    set line "timing: $label $corner"
    foreach {kind name} {max setup min hold} {
      lassign [failing_endpoints $corner $kind] count total
      append line [format "  %s WNS %s TNS %s (%d failing)" $name [worst_slack $corner $kind] $total $count]
      report_checks -path_delay $kind -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -format end > ${report_prefix}_${name}_${corner}_end.rpt
      report_checks -path_delay $kind -scenes $corner -group_path_count 5 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > ${report_prefix}_${name}_${corner}.rpt
    }
    puts $line
  }
}

# Count instances whose leaf names begin with each of the given prefixes
proc count_named {prefixes} {
  set counts {}
  foreach prefix $prefixes {
    dict set counts $prefix 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [lindex [split [$inst getName] /] end]
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        dict incr counts $prefix
      }
    }
  }
  return $counts
}

# Clock arrival of a pin at the slow corner (late) and the fast corner (early)
proc clock_arrival {pin} {
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Load a database that has its clock tree, with parasitics estimated before the
# constraints are read, so that port delays count from the registers' mean
# clock arrival as routed
proc load_built_stage {odb estimate} {
  require_file $odb
  read_libraries
  read_db $odb
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics $estimate
  set ::clock_tree_built 1
  read_flow_constraints
}

# Extract the routed block with the flow's nominal rules and write one SPEF a
# corner, with the capacitance scaled by the corner's factor
proc write_corner_spefs {prefix corners} {
  global extraction_rules capacitance_scale
  require_file $extraction_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $prefix.nominal.spef
  set input [open $prefix.nominal.spef]
  set text [read $input]
  close $input
  file delete $prefix.nominal.spef
  foreach corner $corners {
    set scale [dict get $capacitance_scale $corner]
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
      fail "extraction wrote no capacitance unit of 1 PF"
    }
    set output [open ${prefix}_$corner.spef w]
    puts -nonewline $output [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $output
    puts "extract: wrote ${prefix}_$corner.spef, capacitance times $scale"
  }
}

# Clock-path transition limit that the constraints set, in ns
proc clock_slew_limit {} {
  set file [open $::env(SDC_FILE)]
  set sdc [read $file]
  close $file
  if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]} $sdc -> limit]} {
    fail "$::env(SDC_FILE) sets no clock-path transition limit on all clocks"
  }
  return $limit
}

# Clock-network pins whose slew is over a limit, worst first, as {slew pin}
# pairs. The slew is the worst of the loaded corners.
proc clock_pins_over {limit} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend over [list $slew $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# Worst clock-network pin slew, as {slew name}
proc worst_clock_slew {} {
  lassign [lindex [clock_pins_over 0.0] 0] slew pin
  return [list $slew [get_full_name $pin]]
}

# Repair the clock nets that have a pin over the slew target. A clock buffer
# under the largest size is upsized. A clock gate or a port gets a buffer
# beside it, and the largest buffer gets a repeater halfway to its far loads.
proc repair_clock_slew {target buffers estimate} {
  set block [ord::get_db_block]
  set largest [lindex $buffers end]
  set resized 0
  set inserted 0
  for {set round 1} {$round <= 6} {incr round} {
    set nets {}
    foreach row [clock_pins_over $target] {
      set pin [lindex $row 1]
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1} {
        dict set nets [get_full_name $net] 1
      }
    }
    if {[dict size $nets] == 0} break
    set changed 0
    foreach name [dict keys $nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        set port [lindex [$net getBTerms] 0]
        if {$port eq ""} continue
        lassign [$port getFirstPinLocation] found driver_x driver_y
        set master ""
      } else {
        lassign [$driver getAvgXY] found driver_x driver_y
        set master [[$driver getInst] getMaster]
      }

      # Upsize a clock buffer
      set size [expr {$master eq "" ? -1 : [lsearch $buffers [$master getName]]}]
      if {$size >= 0 && [$master getName] ne $largest} {
        replace_cell [[$driver getInst] getName] [lindex $buffers [expr {$size + 1}]]
        estimate_parasitics $estimate
        puts "clock slew: $name, driver [[$driver getInst] getName] upsized to [lindex $buffers [expr {$size + 1}]]"
        incr resized
        incr changed
        continue
      }

      # Put a repeater halfway to the far loads of the largest buffer
      set loads {}
      set far 0
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set far [expr {max($far, $distance)}]
        lappend loads [list $distance $x $y $iterm]
      }
      if {[llength $loads] == 0} continue
      set location [list [um $driver_x] [um $driver_y]]
      set pins {}
      if {$size >= 0} {
        set x_sum 0
        set y_sum 0
        foreach load $loads {
          lassign $load distance x y iterm
          if {$distance < $far / 2} continue
          lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
        }
        set location [list [um [expr {($driver_x + $x_sum / [llength $pins]) / 2}]] \
          [um [expr {($driver_y + $y_sum / [llength $pins]) / 2}]]]
      }

      # Buffer the net beside its gate or port, or the far loads at the repeater
      set core [$block getCoreArea]
      lassign $location x y
      set x [expr {min(max($x, [um [$core xMin]]), [um [$core xMax]] - 10.0)}]
      set y [expr {min(max($y, [um [$core yMin]]), [um [$core yMax]] - 10.0)}]
      if {[llength $pins] > 0} {
        insert_buffer -buffer_cell $largest -load_pins $pins -buffer_name clkslew_$inserted \
          -net_name clknet_slew_$inserted -location [list $x $y]
      } else {
        insert_buffer -buffer_cell $largest -net $name -buffer_name clkslew_$inserted \
          -net_name clknet_slew_$inserted -location [list $x $y]
      }
      puts [format "clock slew: %s, %s at (%.0f, %.0f) um driving %s" $name clkslew_$inserted $x $y \
        [expr {[llength $pins] > 0 ? "[llength $pins] far loads" : "every load"}]]
      incr inserted
      incr changed
    }
    if {$changed == 0} break
    estimate_parasitics $estimate
  }
  lassign [worst_clock_slew] worst pin
  puts [format "clock slew: %d buffers upsized, %d inserted, worst %.3f ns at %s against a target of %.3f ns" \
    $resized $inserted $worst $pin $target]
}

# Split each clock net that the tree builder left over the fanout limit into
# groups by position, each behind its own buffer. The builder repeats a trunk
# by distance only, so a compact subtree can drive all its branch buffers from
# its root.
proc split_clock_fanout {max_fanout buffer} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $max_fanout} continue
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set pins {}
      set x_sum 0
      set y_sum 0
      foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
        lassign $load x y iterm
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
      }
      insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name clksplit_$split \
        -net_name clknet_split_$split -location [list [um [expr {$x_sum / [llength $pins]}]] [um [expr {$y_sum / [llength $pins]}]]]
      incr split
    }
  }
  return $split
}
