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
