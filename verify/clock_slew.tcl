# Slew at every clock-tree pin against the SDC's clock-path limit

source [file join [file dirname [info script]] flat_load.tcl]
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

# Read the worst slew at each pin and compare
set report [open $::env(REPORT) w]
set worst 0.0
set worst_pin ""
set over 0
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
}
close $report
puts [format "slew: RESULT %s %s %d pins, worst %.3f ns at %s, limit %.3f ns, %d over" \
  $::env(MODE) $::env(CORNER) [llength $limited] $worst $worst_pin $limit $over]
