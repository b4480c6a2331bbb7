# Block timing models with derated arcs

# Measure the checks at these transitions (ns) at the clock pin and the
# inputs, which span what the top's tree and port nets deliver
set model_clock_slews {0.02 0.05 0.1 0.2}
set model_input_slews {0.02 0.05 0.1 0.2 0.3 0.45 0.6 0.8 1.0 1.25 1.5 2.0}

# Measure the top's checks and clock-to-output arcs up to 0.4 ns at its clock
# ports, since the constraints let a clock path reach 0.38 ns. The arcs of
# both levels take loads (pF) closer together than write_timing_model's,
# whose first step from 0.001 to 0.094 pF read the delay at 0.02 pF about
# 0.03 ns late.
set top_clock_slews {0.02 0.05 0.1 0.2 0.3 0.4}
set top_loads {0.001 0.01 0.02 0.04 0.07 0.1 0.16 0.26 0.43 0.72 1.2}

# Divide the measured late delays by the derate of the level above, which
# applies it to the model's delay arcs again
set model_late_derate 1.05

proc finite {value} {
  return [expr {$value ne "" && abs($value) < 1e6}]
}

# Time from which each input's setup requirement counts back: the capturing
# clock's period, or the bound of a port that set_max_delay alone times
proc setup_references {inputs} {
  set references {}
  foreach port $inputs {
    set worst ""
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst ne "" && $slack >= $worst} continue
      set worst $slack
      if {[$path is_path_delay]} {
        set reference [sta::time_sta_ui [expr {[$path data_required_time] + [$path margin]}]]
      } else {
        set reference [get_property [get_property $path endpoint_clock] period]
      }
    }
    if {$worst ne ""} {
      dict set references [get_full_name $port] $reference
    }
  }
  return $references
}

# Setup and hold values of every input at each clock and input transition,
# with derates on and without uncertainty
proc measure_input_checks {inputs clock_ports clock_slews} {
  global model_input_slews
  set references [setup_references $inputs]
  set checks {}
  set counts {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    set rows {}
    foreach slew $model_input_slews {
      set_input_transition $slew $inputs
      foreach port $inputs {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        foreach edge {rise fall} {
          set setup_slack [get_property $pin slack_max_$edge]
          set hold_slack [get_property $pin slack_min_$edge]
          if {[finite $setup_slack] && [dict exists $references $name]} {
            set setup [expr {[dict get $references $name] - $setup_slack - [get_property $pin arrival_max_$edge]}]
            dict lappend rows [list $name setup_rising $edge] [format %.5f $setup]
          }
          if {[finite $hold_slack]} {
            set hold [expr {[get_property $pin arrival_min_$edge] - $hold_slack}]
            dict lappend rows [list $name hold_rising $edge] [format %.5f $hold]
          }
        }
      }
    }
    dict for {key row} $rows {
      dict lappend checks $key "\"[join $row {, }]\""
      dict lappend counts $key [llength $row]
    }
  }

  # Keep the checks measured at every transition, since a port under case
  # analysis can read a finite slack at some transitions only
  dict for {key count} $counts {
    if {$count ne [lrepeat [llength $clock_slews] [llength $model_input_slews]]} {
      dict unset checks $key
    }
  }
  return $checks
}

# Late clock-to-output delay, less the derate of the level above, and output
# transition of every output at each clock transition and load outside the port
proc measure_output_tables {clock_ports clock_slews loads} {
  global model_late_derate
  set constraint_loads [lmap port [all_outputs] {expr {[sta::port_ext_pin_cap $port max] * 1e12}}]
  set tables {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    set rows {}
    foreach load $loads {
      set_load $load [all_outputs]
      foreach port [all_outputs] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        foreach edge {rise fall} {
          set delay [get_property $pin arrival_max_$edge]
          if {![finite $delay]} continue
          dict lappend rows [list $name cell_$edge] [format %.5f [expr {$delay / $model_late_derate}]]
          dict lappend rows [list $name ${edge}_transition] [format %.5f [get_property $pin slew_max_$edge]]
        }
      }
    }
    dict for {key row} $rows {
      dict lappend tables $key "\"[join $row {, }]\""
    }
  }
  foreach port [all_outputs] load $constraint_loads {
    set_load $load $port
  }
  return $tables
}

proc liberty_table {indent name template index_1 index_2 rows} {
  return [join [list "$indent$name\($template) \{" \
    "$indent  index_1(\"$index_1\");" \
    "$indent  index_2(\"$index_2\");" \
    "$indent  values([join $rows ", \\\n$indent         "]);"] "\n"]
}

# Write a block's Liberty model
#
# write_timing_model leaves out set_timing_derate and the transition at the
# ports. The level above derates the model's delay arcs but no check arc, so
# its checks would miss the 5% on the block's data path and clock tree. Every
# check is therefore replaced by one measured here with the derates on, as a
# table against the clock and the input transition, and every measured check
# gets both data edges.
#
# Every clock-to-output table is measured as well, against the clock
# transition and the load outside the port. write_timing_model's own tables
# step from 0.001 to 0.094 pF, and a partition view whose tables were only
# shifted to the delay at the constraint load read the scan outputs up to
# 0.038 ns early under the top's wires. One arc serves the early analysis
# too, so the level above derates the model's arcs early by more than its own
# cells (0.93 against 0.95).
#
# OpenSTA keeps only the first of two timing groups with the same pins and
# type, so an early arc of its own cannot be added beside the late one.
proc write_block_model {design corner path clock_slews} {
  global model_input_slews top_loads
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_ports [get_full_name $source]]
    }
  }
  set_input_transition [lindex $clock_slews 0] $clock_ports
  write_timing_model -library_name ${design}_$corner -cell_name $design $path.model
  set input [open $path.model]
  set lines [split [read $input] "\n"]
  close $input
  set outputs [measure_output_tables $clock_ports $clock_slews $top_loads]
  set measured "[llength [lsort -unique [lmap key [dict keys $outputs] {lindex $key 0}]]] outputs against\
    clock transitions of $clock_slews ns and loads of $top_loads pF"

  # Measure the checks without uncertainty, which the level above adds
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  set clock_names [lmap port $clock_ports {get_full_name $port}]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_names} {
      lappend inputs $port
    }
  }
  set checks [measure_input_checks $inputs $clock_ports $clock_slews]
  puts "model: measured $measured, and the checks of [llength $inputs] inputs against [join $clock_names {, }]"

  # Rewrite the model
  set output [open $path w]
  set pin ""
  set direction ""
  set type ""
  set edge ""
  set replaced {}
  set arcs_shifted 0
  set group ""
  set clock_index [join $clock_slews ", "]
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
      puts $output "  lu_table_template(arc_template) \{"
      puts $output "    variable_1 : input_net_transition;"
      puts $output "    variable_2 : total_output_net_capacitance;"
      puts $output "    index_1(\"$clock_index\");"
      puts $output "    index_2(\"[join $top_loads {, }]\");"
      puts $output "  \}"
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*direction : (\w+);} $line -> direction
    regexp {^\s*timing_type : (\w+);} $line -> type

    # Take no output capacitance, since the arcs count the load outside the
    # port only and a timer adds the pin's own to it
    if {$direction eq "output" && [regexp {^(\s*)capacitance : } $line -> indent]} {
      puts $output "${indent}capacitance : 0.0000;"
      continue
    }

    regexp {^(\s*)timing\(\) \{} $line -> group

    # Replace a scalar check by its table
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge] && [dict exists $checks [list $pin $type $edge]]} {
      set key [list $pin $type $edge]
      if {[dict exists $replaced $key]} {
        fail "$path.model: $pin has $type checks against two clocks, which one measurement cannot tell apart"
      }
      dict set replaced $key 1
      puts $output [liberty_table $indent ${edge}_constraint check_template $clock_index $input_index [dict get $checks $key]]
      incr i
      continue
    }

    # Replace each table of a clock-to-output arc by the measured one
    if {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(template_1\)} $line -> indent kind] \
          && [dict exists $outputs [list $pin $kind]]} {
      puts $output [liberty_table $indent $kind arc_template $clock_index [join $top_loads ", "] [dict get $outputs [list $pin $kind]]]
      if {[string match cell_* $kind]} {
        incr arcs_shifted
      }
      incr i 2
      continue
    }

    # Close a check's timing group with any data edge that it lacks
    if {$group ne "" && $line eq "$group\}" && $type in {setup_rising hold_rising}} {
      foreach edge {rise fall} {
        set key [list $pin $type $edge]
        if {[dict exists $checks $key] && ![dict exists $replaced $key]} {
          dict set replaced $key 1
          puts $output [liberty_table "$group  " ${edge}_constraint check_template $clock_index $input_index [dict get $checks $key]]
          puts $output "$group  \}"
        }
      }
    }
    puts $output $line
  }
  close $output
  file delete $path.model
  set checks_replaced [dict size $replaced]
  if {$checks_replaced == 0 || $arcs_shifted == 0} {
    fail "$path: $checks_replaced checks replaced and $arcs_shifted arcs shifted"
  }
  puts "model: wrote $path with $checks_replaced derated checks and $arcs_shifted measured arcs"
}

# Partition model, over the transitions that the top's tree delivers at a
# partition clock pin
proc write_partition_model {design corner path} {
  global model_clock_slews
  write_block_model $design $corner $path $model_clock_slews
}

# Top model, whose clock ports the chip can drive at any transition up to the limit
proc write_top_model {design corner path} {
  global top_clock_slews
  write_block_model $design $corner $path $top_clock_slews
}

# Transition (ns) at the partition's inputs at which the test-mode reset
# delay beside the views is measured, at every corner. The top drives the four
# reset pins from one sg13g2_buf_8 across the die (flow/vrc_core/cts.tcl), at
# 0.17 ns at the slow corner in release 1.6's first run, whose sign-off on the
# views then read the reset pins 0.056 to 0.060 ns earlier than flat timing:
# the delay had been measured behind the partition's sg13g2_buf_4 driving cell
# at 0.044 ns, and the pin's input buffer alone is 0.07 ns slower at 0.17 ns.
# At 0.30 ns the delay is 0.117 ns longer at the slow corner on that run's
# layout. A top that drove the pins slower would read more slack through the
# views than flat, which verify-views-flat refuses.
set reset_pin_transition 0.30

# Write the test-mode reset delay beside a view at one corner
#
# In scan shift rst_n reaches every RESET_B through the bypass, while the view,
# timed with test_mode at 0, checks the pin against the release register only.
# The top's shift constraints bound the partition's reset pin by the delay,
# and add back the view's own check on the pin, which the timer subtracts from
# that bound again. Both are rounded to the safe side, and the delay is taken
# at the pin transition above.
proc write_shift_reset {views design corner} {
  global reset_pin_transition
  set reset [dict get [shift_reset_paths [list $corner] "" $reset_pin_transition] $corner]
  set check [view_check_minimum $views/${design}_$corner.lib rst_n setup_rising]
  if {$check eq ""} {
    fail "$views/${design}_$corner.lib has no setup check on rst_n, so the top could not bound the pin"
  }
  set output [open $views/${design}_reset_$corner.txt w]
  puts $output "# $design at the $corner corner, in ns: rst_n to the farthest RESET_B in scan shift with recovery,"
  puts $output "# at a pin transition of $reset_pin_transition ns, and the smallest setup check on rst_n in ${design}_$corner.lib"
  puts $output [format "delay %.3f" [expr {ceil([dict get $reset delay] * 1000.0) / 1000.0}]]
  puts $output [format "check %.3f" [expr {floor($check * 1000.0) / 1000.0}]]
  puts $output "endpoint [dict get $reset endpoint]"
  close $output
  puts [format "views: wrote %s, rst_n to %s in %.3f ns with recovery, view check from %.3f ns" \
    $views/${design}_reset_$corner.txt [dict get $reset endpoint] [dict get $reset delay] $check]
}
