# Slew at every clock-tree pin against the SDC's clock-path limit

source [file join [file dirname [info script]] .. flow flat_load.tcl]
require_env {MODE SDC LIMIT_NS LIMIT_CLOCKS CLOCK_TREE_BUILT REPORT}

require_file $::env(SDC)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
set limit $::env(LIMIT_NS)

# Pins of the clock network: buffers, gates, muxes and clock pins
set network {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    lappend network $pin
  }
}
if {[llength $network] == 0} {
  fail "no clock network pins found"
}

# Keep the pins of the limited clocks: those in the fanout of each clock's sources
if {$::env(LIMIT_CLOCKS) eq "*"} {
  set limited $network
} else {
  array set reached {}
  foreach name $::env(LIMIT_CLOCKS) {
    set clock [get_clocks -quiet $name]
    if {[llength $clock] == 0} {
      fail "the limit names clock $name, which $::env(SDC) does not create"
    }
    foreach pin [get_fanout -from [get_property $clock sources] -flat -trace_arcs all] {
      set reached([get_full_name $pin]) 1
    }
  }
  set limited {}
  foreach pin $network {
    if {[info exists reached([get_full_name $pin])]} {
      lappend limited $pin
    }
  }
}

# Sort the pins by class: SRAM clock pins, flop clock pins, the clock pins of
# clock gates (cells other than buffers that pass the clock on), buffer and
# inverter pins, and the rest
array set flop_clock {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set flop_clock([get_full_name $pin]) 1
}
array set kind_of_cell {}
proc pin_class {pin} {
  global flop_clock kind_of_cell
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]
  if {![info exists kind_of_cell($cell)]} {
    set lib_cell [get_lib_cells -quiet */$cell]
    if {[llength $lib_cell] == 1 && [get_property $lib_cell is_memory]} {
      set kind_of_cell($cell) sram
    } elseif {[llength $lib_cell] == 1 && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      set kind_of_cell($cell) buffer
    } else {
      set kind_of_cell($cell) other
    }
  }
  set kind $kind_of_cell($cell)
  if {$kind ne "other"} {
    return $kind
  }
  if {[info exists flop_clock([get_full_name $pin])]} {
    return flop
  }
  if {[get_property $pin direction] eq "input"} {
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        return gate
      }
    }
  }
  return other
}

# Read the worst slew at each pin and compare, and keep the worst of each class
set report [open $::env(REPORT) w]
set worst 0.0
set worst_pin ""
set over 0
set classes {}
set count {}
foreach pin $limited {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    puts $report [format "%.3f %s" $slew [get_full_name $pin]]
  }
  set class [pin_class $pin]
  dict incr count $class
  if {![dict exists $classes $class] || $slew > [lindex [dict get $classes $class] 0]} {
    dict set classes $class [list $slew [get_full_name $pin]]
  }
}
close $report
puts [format "slew: RESULT %s %s %d pins, worst %.3f ns at %s, limit %.3f ns, %d over" \
  $::env(MODE) $::env(CORNER) [llength $limited] $worst $worst_pin $limit $over]
foreach class {sram flop gate buffer other} {
  if {[dict exists $classes $class]} {
    lassign [dict get $classes $class] slew name
    puts [format "slew: CLASS %s %s %s %d pins, worst %.3f ns at %s" $::env(MODE) $::env(CORNER) $class \
      [dict get $count $class] $slew $name]
  }
}
