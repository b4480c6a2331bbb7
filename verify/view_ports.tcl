# Top's Liberty views against flat timing at its ports

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "environment variable $name is not set"
    }
  }
}

proc require_file {path} {
  if {![file exists $path]} {
    fail "missing input $path"
  }
}

require_env {SIDE CORNER}
sta::set_thread_count 1
set corner $::env(CORNER)

# Compare at these clock and input transitions (ns) and output loads (pF),
# which fall between the table points of the views
set points {{0.08 0.15 0.03} {0.25 0.70 0.08}}

# Derate the views' delay arcs late by 5%, as the chip's constraints do, and
# early by 7%, as the top reads the partition views, since one arc carries the
# late delay for both analyses. Let a view be this much (ns) more optimistic
# than flat timing.
set late_derate 1.05
set early_derate 0.93
set tolerance 0.005

proc finite {value} {
  return [expr {$value ne "" && abs($value) < 1e6}]
}

# Each input's clock, and the time from which its setup requirement counts
# back, from its worst path of each kind (min, max). A port that set_max_delay
# alone times counts back from the bound. A port without a path of a kind gets
# no requirement of that kind, since a port under case analysis can read a
# finite slack.
proc port_references {inputs} {
  set references {}
  foreach port $inputs {
    foreach side {min max} {
      set worst ""
      foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst ne "" && $slack >= $worst} continue
        set worst $slack
        set capture [get_property $path endpoint_clock]
        set launch [get_property $path startpoint_clock]
        set clock [sta::get_name [expr {$launch eq "NULL" ? $capture : $launch}]]
        if {$side eq "min"} {
          set reference ""
        } elseif {[$path is_path_delay]} {
          set reference [sta::time_sta_ui [expr {[$path data_required_time] + [$path margin]}]]
        } else {
          set reference [get_property $capture period]
        }
      }
      if {$worst ne ""} {
        dict set references [get_full_name $port] $side [list $reference $clock]
      }
    }
  }
  return $references
}

proc output_clocks {} {
  set clocks {}
  foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1] {
      set launch [get_property $path startpoint_clock]
      if {$launch ne "NULL"} {
        dict set clocks [get_full_name $port] [sta::get_name $launch]
      }
    }
  }
  return $clocks
}

# Setup and hold requirement at every input and the late and early
# clock-to-output delay at every output, at one point
proc measure_ports {clock_ports inputs references point} {
  lassign $point clock_slew input_slew load
  set_input_transition $clock_slew $clock_ports
  set_input_transition $input_slew $inputs
  set_load $load [all_outputs]
  set found {}
  foreach port $inputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set setup_slack [get_property $pin slack_max_$edge]
      if {[finite $setup_slack] && [dict exists $references $name max]} {
        set reference [lindex [dict get $references $name max] 0]
        dict set found [list $name setup $edge] [expr {$reference - $setup_slack - [get_property $pin arrival_max_$edge]}]
      }
      set hold_slack [get_property $pin slack_min_$edge]
      if {[finite $hold_slack] && [dict exists $references $name min]} {
        dict set found [list $name hold $edge] [expr {[get_property $pin arrival_min_$edge] - $hold_slack}]
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      foreach {check property} {late arrival_max early arrival_min} {
        set arrival [get_property $pin ${property}_$edge]
        if {[finite $arrival]} {
          dict set found [list $name $check $edge] $arrival
        }
      }
    }
  }
  return $found
}

proc data_inputs {clock_names} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_names} {
      lappend inputs $port
    }
  }
  return $inputs
}

if {$::env(SIDE) eq "flat"} {
  require_env {TABLE PIPE_NETLIST CORE_NETLIST PIPE_SPEF CORE_SPEF SDC}

  # Read the corner's cell and SRAM libraries. flat_load.tcl knows the slow
  # and fast corners only, so the flat design is read here at all three.
  set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set cell_lib {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
  set sram_lib {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  if {![dict exists $cell_lib $corner]} {
    fail "unknown corner $corner"
  }
  set libraries [list $cell_dir/[dict get $cell_lib $corner].lib]
  foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend libraries $sram_dir/${master}_[dict get $sram_lib $corner].lib
  }
  foreach path $libraries {
    require_file $path
    read_liberty $path
  }

  # Link the top with every partition's own netlist
  require_file $::env(PIPE_NETLIST)
  require_file $::env(CORE_NETLIST)
  read_verilog $::env(PIPE_NETLIST)
  read_verilog $::env(CORE_NETLIST)
  if {![link_design vrc_core]} {
    fail "vrc_core does not link"
  }
  set partitions {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
  foreach partition $partitions {
    if {[llength [get_cells -quiet $partition/*]] == 0} {
      fail "$partition is a black box, not the partition's netlist"
    }
  }
  puts "ports: linked vrc_core with [llength [get_cells -hierarchical -quiet *]] instances at the $corner corner"

  # Read the top's parasitics and each partition's own under its instance,
  # from copies with '/' as divider, and stop at any name left unmatched
  foreach {path instance} [concat [list $::env(CORE_SPEF) ""] [concat {*}[lmap partition $partitions {list $::env(PIPE_SPEF) $partition}]]] {
    require_file $path
    sta::redirect_string_begin
    if {$instance eq ""} {
      set status [catch {read_spef $path} message]
    } else {
      set status [catch {read_spef -path $instance $path} message]
    }
    set log [sta::redirect_string_end]
    if {$status || [regexp -line {^(Warning|Error)|not found} $log]} {
      puts -nonewline $log
      fail "$path does not read cleanly[expr {$instance eq "" ? "" : " under $instance"}]: $message"
    }
  }
  puts "ports: parasitics from $::env(CORE_SPEF) and, in every partition, $::env(PIPE_SPEF)"

  # Read the constraints as the views session does: no port drivers, scan
  # inputs' setup kept, clocks propagated and no uncertainty
  require_file $::env(SDC)
  set input [open $::env(SDC)]
  set sdc_copy $::env(TABLE).sdc
  set output [open $sdc_copy w]
  while {[gets $input line] >= 0} {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $output $line
    }
  }
  close $input
  close $output
  set ::flow_session 1
  set ::clock_tree_built 1
  read_sdc $sdc_copy
  foreach clock [all_clocks] {
    set_propagated_clock $clock
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  sta::set_analysis_type_cmd on_chip_variation

  # Write the clocks, the ports and the requirement at every point
  set clock_names {}
  set table [open $::env(TABLE) w]
  foreach clock [all_clocks] {
    lappend clock_names [get_full_name [get_property $clock sources]]
    puts $table "clock [get_full_name [get_property $clock sources]] [get_property $clock period]"
  }
  set clock_ports [get_ports $clock_names]
  set inputs [data_inputs $clock_names]
  set references [port_references $inputs]
  set outputs [output_clocks]
  foreach port $inputs {
    set name [get_full_name $port]
    set clock -
    foreach side {min max} {
      if {[dict exists $references $name $side]} {
        set clock [lindex [dict get $references $name $side] 1]
      }
    }
    puts $table "input $name $clock"
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    puts $table "output $name [expr {[dict exists $outputs $name] ? [dict get $outputs $name] : "-"}]"
  }
  set index 0
  foreach point $points {
    set found [measure_ports $clock_ports $inputs $references $point]
    dict for {key value} $found {
      puts $table [format "value %d %s %s %s %.5f" $index {*}$key $value]
    }
    puts "ports: flat timing at point $index ([join $point {, }]): [dict size $found] values"
    incr index
  }
  close $table
  puts "ports: RESULT flat $corner [llength $inputs] inputs [dict size $outputs] outputs"
  exit 0
}

if {$::env(SIDE) ni {read view}} {
  fail "SIDE must be flat, read or view"
}
require_env VIEW

# Read the view, and refuse any warning about it
require_file $::env(VIEW)
sta::redirect_string_begin
set status [catch {read_liberty $::env(VIEW)} message]
set log [sta::redirect_string_end]
if {$status || [regexp -line {^(Warning|Error)} $log]} {
  puts -nonewline $log
  fail "$::env(VIEW) does not read cleanly: $message"
}
if {[llength [get_lib_cells -quiet */vrc_core]] != 1} {
  fail "$::env(VIEW) has no cell vrc_core"
}
puts "ports: read $::env(VIEW)"
if {$::env(SIDE) eq "read"} {
  exit 0
}
require_env {TABLE REPORT}

# Read flat timing's clocks, ports and values
require_file $::env(TABLE)
set input [open $::env(TABLE)]
set clocks {}
set port_clock {}
set directions {}
set flat {}
while {[gets $input line] >= 0} {
  if {[regexp {^clock (\S+) ([0-9.]+)$} $line -> name period]} {
    dict set clocks $name $period
  } elseif {[regexp {^(input|output) (\S+) (\S+)$} $line -> direction name clock]} {
    dict set directions $name $direction
    dict set port_clock $name $clock
  } elseif {[regexp {^value (\d+) (\S+) (setup|hold|late|early) (rise|fall) (-?[0-9.]+)$} $line -> index name check edge value]} {
    dict set flat [list $index $name $check $edge] $value
  } else {
    fail "unparsed line in $::env(TABLE): $line"
  }
}
close $input
if {[dict size $clocks] == 0 || [dict size $flat] == 0} {
  fail "$::env(TABLE) holds no clocks or no values"
}

# Instantiate the view under a wrapper with the same ports
set buses {}
foreach name [concat [dict keys $clocks] [dict keys $directions]] {
  set direction [expr {[dict exists $directions $name] ? [dict get $directions $name] : "input"}]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit + 1) : $bit + 1}]
    dict set buses $base [list $direction $width]
  } elseif {[regexp {^\w+$} $name]} {
    dict set buses $name [list $direction 0]
  } else {
    fail "unexpected port name $name in $::env(TABLE)"
  }
}
set wrapper [open $::env(REPORT).wrapper.v w]
puts $wrapper "module view_ports_top ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
  lassign $shape direction width
  puts $wrapper "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $wrapper "  vrc_core u_view ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(REPORT).wrapper.v
if {![link_design view_ports_top]} {
  fail "the view does not link under the wrapper"
}

# Time the view as the chip would after its tree, with every port constrained
# against its own clock
#
# The clocks are propagated, though the wrapper has no tree. With ideal clocks
# OpenSTA takes the view's min and max clock tree paths off every arc and check
# of the view, as if its registers were clocked ideally too.
dict for {name period} $clocks {
  create_clock -name $name -period $period [get_ports $name]
  set_propagated_clock [get_clocks $name]
}
set_timing_derate -late $late_derate -cell_delay
set_timing_derate -early $early_derate -cell_delay
sta::set_analysis_type_cmd on_chip_variation
dict for {name clock} $port_clock {
  if {$clock eq "-"} continue
  if {[dict get $directions $name] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}
set clock_ports [get_ports [dict keys $clocks]]
set inputs [data_inputs [dict keys $clocks]]
set references [port_references $inputs]

# Compare every value at every point, and keep the worst excess of each check
set report [open $::env(REPORT) w]
puts $report [format "%-5s %-16s %-6s %-5s %10s %10s %10s" point port check edge view flat excess]
set worst {}
set counts {}
set missing 0
set over 0
set index 0
foreach point $points {
  set view [measure_ports $clock_ports $inputs $references $point]
  set keys [lsort -unique [concat [dict keys $view] [lmap key [dict keys $flat] {
    if {[lindex $key 0] != $index} continue
    lrange $key 1 end
  }]]]
  foreach key $keys {
    lassign $key name check edge
    if {![dict exists $view $key] || ![dict exists $flat [list $index {*}$key]]} {
      puts "ports: $name $check $edge at point $index is [expr {[dict exists $view $key] ? "missing from flat timing" : "missing from the view"}]"
      incr missing
      continue
    }
    set flat_value [dict get $flat [list $index {*}$key]]
    set view_value [dict get $view $key]
    set excess [expr {$check eq "early" ? $view_value - $flat_value : $flat_value - $view_value}]
    puts $report [format "%-5d %-16s %-6s %-5s %10.5f %10.5f %+10.5f" $index $name $check $edge $view_value $flat_value $excess]
    if {$excess > $tolerance} {
      incr over
    }
    if {![dict exists $worst $check] || $excess > [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $excess $name $edge $index $view_value $flat_value]
    }
    dict incr counts $check
  }
  incr index
}
close $report

foreach check {setup hold late early} {
  if {![dict exists $worst $check]} {
    fail "no $check value compared"
  }
  lassign [dict get $worst $check] excess name edge index view_value flat_value
  puts [format "ports: RESULT corner=%s check=%s compared=%d worst=%+.3f port=%s edge=%s point=%d view=%.3f flat=%.3f" \
    $corner $check [dict get $counts $check] $excess $name $edge $index $view_value $flat_value]
}
puts [format "ports: RESULT corner=%s over=%d missing=%d tolerance=%.3f" $corner $over $missing $tolerance]
