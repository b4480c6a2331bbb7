# Partition reset in scan shift

# Time rst_n under the scan shift constraints, where test mode bypasses the
# release register, and return for each corner the delay from the pin to the
# farthest RESET_B with its recovery time, the bound, the slack and the
# endpoint. The shift mode's exceptions on rst_n are dropped again, so the
# caller only needs to read its own constraints once more.
#
# A session that read the functional constraints first keeps the input delay
# that they give rst_n, since an input delay with a reference pin can be
# neither replaced nor unset. The delay therefore counts from the arrival at
# the pin, ahead of its driving cell, which is zero in the shift mode alone.
#
# With a transition (ns), every input is timed at that transition instead of
# behind the constraints' driving cell, which a session that writes the views
# leaves out, and rst_n must then show it. Without it such a session would
# keep the last transitions that the model's measurement set: test_mode held
# at 1 but at 2.0 ns slows the bypass gate by 0.06 ns at the slow corner.
proc shift_reset_paths {corners {report_prefix ""} {transition ""}} {
  set functional $::env(SDC_FILE)
  set ::env(SDC_FILE) [file dirname $functional]/$::design.shift.sdc
  read_constraints
  set sdc $::env(SDC_FILE)
  set ::env(SDC_FILE) $functional

  set port [get_ports rst_n]
  if {$transition ne ""} {
    set_input_transition $transition [all_inputs]
  }
  set results {}
  foreach corner $corners {
    set path [lindex [find_timing_paths -from $port -path_delay max -scenes $corner -group_path_count 1] 0]
    if {$path eq "" || ![$path is_path_delay]} {
      fail "$sdc bounds no path from rst_n at the $corner corner"
    }
    set points [get_property $path points]
    if {$transition ne ""} {
      set slew [get_property [sta::get_port_pin $port] slew_max]
      if {abs($slew - $transition) > 0.0005} {
        fail "rst_n starts at a transition of $slew ns at the $corner corner, not the $transition ns asked for"
      }
    }
    set start [get_property [lindex $points 0] arrival]
    set recovery [sta::time_sta_ui [$path margin]]
    set delay [expr {[get_property [lindex $points end] arrival] - $start + $recovery}]
    set bound [sta::time_sta_ui [expr {[$path data_required_time] + [$path margin]}]]
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set results $corner [list delay $delay bound $bound slack [expr {$bound - $delay}] endpoint $endpoint]

    # List the path from the pin
    if {$report_prefix ne ""} {
      set report [open ${report_prefix}_reset_shift_$corner.rpt w]
      puts $report [format "rst_n to %s at the %s corner, from the pin\n" $endpoint $corner]
      foreach point $points {
        set pin [get_property $point pin]
        set cell [expr {[$pin is_top_level_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
        puts $report [format "%8.3f  %s (%s)" [expr {[get_property $point arrival] - $start}] [get_full_name $pin] $cell]
      }
      puts $report [format "%8.3f  recovery\n%8.3f  delay with recovery\n%8.3f  bound\n%8.3f  slack" \
        $recovery $delay $bound [expr {$bound - $delay}]]
      close $report
    }
  }

  # Drop the shift mode's bound and hold cut on rst_n
  unset_path_exceptions -from $port
  return $results
}

# Smallest value of a pin's check of one type in a Liberty view, or "" where
# the view has no such check
proc view_check_minimum {path pin type} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return ""
  }
  set next [string first "pin(\"" $text [expr {$start + 1}]]
  set block [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
  set minimum ""
  foreach group [lrange [split [string map [list "timing()" \x01] $block] \x01] 1 end] {
    if {![regexp "timing_type : $type;" $group]} continue
    foreach {- values} [regexp -all -inline {values\(([^;]*)\);} $group] {
      foreach value [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $values] {
        if {$minimum eq "" || $value < $minimum} {
          set minimum $value
        }
      }
    }
  }
  return $minimum
}
