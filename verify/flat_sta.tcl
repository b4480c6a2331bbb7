# Flat timing of one mode and corner

source [file join [file dirname [info script]] .. flow flat_load.tcl]
require_env {MODE SDC CLOCK_TREE_BUILT REPORT}

# Read the mode's constraints as sign-off does: after the tree, clocks are
# propagated, and the analysis is on-chip variation with recovery, removal and
# clock-gating checks
require_file $::env(SDC)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
} else {
  puts "flat: ideal clocks, since the level has no clock tree yet"
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Every loaded net annotated once parasitics are read. The tree's dummy loads
# and unused SRAM read ports drive no net, so a driver without parasitics only
# counts where some load hangs on it.
proc has_load {pin} {
  set connected [$pin connected_pin_iterator]
  set loaded 0
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load]} {
      set loaded 1
    }
  }
  $connected finish
  return $loaded
}

if {$parasitics} {
  set listing $::env(REPORT).unannotated.rpt
  report_parasitic_annotation -report_unannotated > $listing
  set section ""
  set unloaded 0
  set missing {}
  set partial {}
  set stream [open $listing]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section missing
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[string trim $line] eq ""} {
      continue
    } elseif {$section eq ""} {
      fail "unparsed line in $listing: $line"
    } else {
      set name [string trim $line]
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      if {[llength $pin] != 1} {
        fail "driver $name from $listing is not found again"
      }
      if {$section eq "partial"} {
        lappend partial $name
      } elseif {[has_load $pin]} {
        lappend missing $name
      } else {
        incr unloaded
      }
    }
  }
  close $stream
  if {$section ne "partial"} {
    fail "unparsed annotation report $listing"
  }
  puts "flat: [llength $missing] loaded drivers without parasitics, [llength $partial] partially annotated, $unloaded unloaded outputs passed over"
  if {[llength $missing] + [llength $partial] > 0} {
    fail "drivers without full parasitics: [join [lrange [concat $missing $partial] 0 9] {, }] (all in $listing)"
  }
}

# Worst slack and violations, setup and hold
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $::env(REPORT).setup.rpt
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 3 >> $::env(REPORT).setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $::env(REPORT).hold.rpt
report_checks -path_delay min -sort_by_slack -fields {slew cap fanout} -digits 3 >> $::env(REPORT).hold.rpt

# Sort the failing endpoints by the cell that they end on
foreach check {max min} {
  if {[sta::endpoint_violation_count $check] == 0} continue
  set listing $::env(REPORT).$check.failing.rpt
  report_checks -path_delay $check -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end > $listing
  array unset ends
  set stream [open $listing]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\S+ \((\S+)\)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> cell]} {
      incr ends([expr {[string match RM_IHPSG13_* $cell] ? "SRAM pins" : $cell}])
    }
  }
  close $stream
  set counts {}
  foreach cell [lsort [array names ends]] {
    lappend counts "$ends($cell) at $cell"
  }
  puts "flat: $level $::env(MODE) $::env(CORNER) [expr {$check eq "max" ? "setup" : "hold"}] failing endpoints: [join $counts {, }]"
}

# Worst paths across the partition edge, with the partitions' own clock trees
set boundary_setup ""
set boundary_hold ""
if {[llength $partitions] > 0} {
  set edge [get_pins [lmap partition $partitions {string cat $partition /*}]]
  foreach check {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $check -through $edge -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      fail "no [expr {$check eq "max" ? "setup" : "hold"}] path crosses the partition edge"
    }
    report_checks -path_delay $check -through $edge -group_path_count 5 -format end > $::env(REPORT).boundary.$check.rpt
    report_checks -path_delay $check -through $edge -format full_clock_expanded -fields {slew cap} -digits 3 \
      >> $::env(REPORT).boundary.$check.rpt
    set boundary_[expr {$check eq "max" ? "setup" : "hold"}] [format %.3f $worst]
  }
}

# Stop where nothing is timed, since the worst slack would then read as infinite
if {abs($setup) > 1e-3 || abs($hold) > 1e-3} {
  fail "no constrained path (worst setup $setup s, hold $hold s)"
}

puts [format "flat: RESULT level=%s mode=%s corner=%s setup=%.3f setup_failing=%d setup_tns=%.3f hold=%.3f hold_failing=%d hold_tns=%.3f boundary_setup=%s boundary_hold=%s" \
  $level $::env(MODE) $::env(CORNER) [expr {$setup * 1e9}] $setup_failing [expr {$setup_tns * 1e9}] \
  [expr {$hold * 1e9}] $hold_failing [expr {$hold_tns * 1e9}] \
  [expr {$boundary_setup eq "" ? "none" : $boundary_setup}] [expr {$boundary_hold eq "" ? "none" : $boundary_hold}]]
