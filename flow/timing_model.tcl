# Partition timing model with derated arcs

# Measure the checks at these transitions (ns) at the clock pin and the
# inputs, which span what the top's tree and port nets deliver
set model_clock_slews {0.02 0.05 0.1 0.2}
set model_input_slews {0.02 0.05 0.1 0.2 0.3 0.45 0.6 0.8 1.0 1.25 1.5 2.0}

# Write the clock-to-output arcs at the largest transition that the top's
# tree delivers at a partition clock pin
set clock_pin_slew {slow 0.09 typ 0.07 fast 0.05}

# Divide the measured late delays by the top's derate, which the top applies
# to the model's delay arcs again
set top_late_derate 1.05

# Setup and hold values of every input at each clock and input transition,
# with derates on and without uncertainty
proc measure_input_checks {inputs} {
  global model_clock_slews model_input_slews
  set clock [get_clocks clk]
  set period [get_property $clock period]
  set checks {}
  foreach clock_slew $model_clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    set rows {}
    foreach slew $model_input_slews {
      set_input_transition $slew $inputs
      foreach port $inputs {
        set pin [sta::get_port_pin $port]
        foreach edge {rise fall} {
          set setup_slack [get_property $pin slack_max_$edge]
          set hold_slack [get_property $pin slack_min_$edge]
          if {$setup_slack eq "" || abs($setup_slack) > 1e6 || $hold_slack eq "" || abs($hold_slack) > 1e6} continue
          set name [get_full_name $port]
          set setup [expr {$period - $setup_slack - [get_property $pin arrival_max_$edge]}]
          set hold [expr {[get_property $pin arrival_min_$edge] - $hold_slack}]
          dict lappend rows [list $name setup_rising $edge] [format %.5f $setup]
          dict lappend rows [list $name hold_rising $edge] [format %.5f $hold]
        }
      }
    }
    dict for {key row} $rows {
      dict lappend checks $key "\"[join $row {, }]\""
    }
  }
  return $checks
}

proc interpolate {index values x} {
  set n [llength $index]
  for {set i 1} {$i < $n - 1 && $x > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc numbers {line} {
  regexp {\("([^"]*)"\)} $line -> text
  return [lmap word [split $text ,] {string trim $word}]
}

# Clock-to-output delay tables of the written model, by pin and edge
proc read_output_arcs {lines} {
  set arcs {}
  set pin ""
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*cell_(rise|fall)\(template_1\)} $line -> edge]} {
      dict set arcs $pin $edge [list [numbers [lindex $lines $i+1]] [numbers [lindex $lines $i+2]]]
    }
  }
  return $arcs
}

# Offset of every output's late clock-to-output delay at its constraint load,
# less the top's derate, from the written arc at that load
proc measure_output_offsets {arcs} {
  global top_late_derate
  set offsets {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      if {$late eq "" || abs($late) > 1e6 || ![dict exists $arcs $name $edge]} continue
      lassign [dict get $arcs $name $edge] index values
      dict set offsets $name $edge [expr {$late / $top_late_derate - [interpolate $index $values $load]}]
    }
  }
  return $offsets
}

# Write the partition's Liberty model
#
# write_timing_model leaves out set_timing_derate and the transition at the
# ports. The top derates the model's delay arcs but no check arc, so its checks
# would miss the 5% on the partition's data path and clock tree. Each
# clock-to-output arc is therefore shifted to the measured late delay, and each
# check is replaced by one measured here as a table against both transitions.
proc write_partition_model {design corner path} {
  global model_clock_slews model_input_slews clock_pin_slew
  set clock_port [get_ports clk]
  set_input_transition [dict get $clock_pin_slew $corner] $clock_port
  write_timing_model -library_name ${design}_$corner -cell_name $design $path.model
  set input [open $path.model]
  set lines [split [read $input] "\n"]
  close $input
  set offsets [measure_output_offsets [read_output_arcs $lines]]

  # Measure the checks without uncertainty, which the top adds
  set clock [get_clocks clk]
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  set inputs {}
  foreach port [all_inputs] {
    if {$port ne $clock_port} {
      lappend inputs $port
    }
  }
  set checks [measure_input_checks $inputs]
  puts "model: measured [dict size $offsets] outputs and the checks of [llength $inputs] inputs"

  # Rewrite the model
  set output [open $path w]
  set pin ""
  set type ""
  set edge ""
  set checks_replaced 0
  set arcs_shifted 0
  set clock_index [join $model_clock_slews ", "]
  set input_index [join $model_input_slews ", "]
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
      puts $output "  lu_table_template(check_template) \{"
      puts $output "    variable_1 : related_pin_transition;"
      puts $output "    variable_2 : constrained_pin_transition;"
      puts $output "    index_1(\"$clock_index\");"
      puts $output "    index_2(\"$input_index\");"
      puts $output "  \}"
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*timing_type : (\w+);} $line -> type

    # Replace a scalar check by its table
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge] && [dict exists $checks [list $pin $type $edge]]} {
      puts $output "$indent${edge}_constraint(check_template) \{"
      puts $output "$indent  index_1(\"$clock_index\");"
      puts $output "$indent  index_2(\"$input_index\");"
      puts $output "$indent  values([join [dict get $checks [list $pin $type $edge]] ", \\\n$indent         "]);"
      incr i
      incr checks_replaced
      continue
    }

    # Shift a clock-to-output delay table to the measured delay
    if {[regexp {^\s*cell_(rise|fall)\(template_1\)} $line -> edge] && [dict exists $offsets $pin $edge]} {
      set shift [dict get $offsets $pin $edge]
      puts $output $line
      puts $output [lindex $lines [incr i]]
      regexp {^(\s*values\(")[^"]*("\);)} [lindex $lines [incr i]] -> head tail
      set values [lmap value [numbers [lindex $lines $i]] {format %.5f [expr {$value + $shift}]}]
      puts $output "$head[join $values ,]$tail"
      incr arcs_shifted
      continue
    }
    puts $output $line
  }
  close $output
  file delete $path.model
  if {$checks_replaced == 0 || $arcs_shifted == 0} {
    fail "$path: $checks_replaced checks replaced and $arcs_shifted arcs shifted"
  }
  puts "model: wrote $path with $checks_replaced derated checks and $arcs_shifted measured arcs"
}
