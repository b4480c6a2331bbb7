# Flat timing of one mode and corner

source [file join [file dirname [info script]] flat_load.tcl]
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

# Every driven net annotated once parasitics are read
if {$parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
    fail "unparsed annotation report: $annotation"
  }
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  puts "flat: $missing drivers without parasitics, [expr {[info exists partial] ? $partial : {?}}] partially annotated"
  if {$missing > 0} {
    report_parasitic_annotation -report_unannotated > $::env(REPORT).unannotated.rpt
    fail "$missing drivers have no parasitics (see $::env(REPORT).unannotated.rpt)"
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
  puts "flat: $::env(MODE) $::env(CORNER) [expr {$check eq "max" ? "setup" : "hold"}] failing endpoints: [join $counts {, }]"
}

puts [format "flat: RESULT %s %s setup %.3f ns (%d failing, TNS %.3f) hold %.3f ns (%d failing, TNS %.3f)" \
  $::env(MODE) $::env(CORNER) [expr {$setup * 1e9}] $setup_failing [expr {$setup_tns * 1e9}] \
  [expr {$hold * 1e9}] $hold_failing [expr {$hold_tns * 1e9}]]
