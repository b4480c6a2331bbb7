# Detailed placement and placed timing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/spares.tcl

load_stage $build_dir/3_ties.odb

# Place the spare clusters by the placed registers, and at the top the spare
# ties beside the metal revision, before the legalizer places everything
place_spares $spare_reach $spare_control_reach $spare_control_patterns
if {[info exists spare_revision_pattern]} {
  place_revision_spares $spare_revision_pattern 8
}
global_connect
hold_spares

# Join the spare flops to their clock now, ahead of the tree, which then
# balances them. A flop left unclocked until the tree fails the early
# sign-off run on the placed database.
join_spare_clocks

# Build the reset network in place of the buffers that placement repair put
# on it, ahead of the legalizer. Its nets are dont_touch from here, so that the
# tree stage's repairs leave them alone.
if {[info exists reset_tree_groups]} {
  source $::env(FLOW_DIR)/reset_tree.tcl
  build_reset_tree
}

# Give the nearest region's group every buffer and tie cell that belongs to
# none, moving it into the region if it lies outside (port buffers sit at the
# pins, and long-wire buffers can land on a partition), because the legalizer
# keeps every other cell out of a region
set block [ord::get_db_block]
set regions [$block getRegions]
foreach inst [$block getInsts] {
  if {[llength $regions] == 0} break
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set nearest ""
  foreach region $regions {
    foreach box [$region getBoundaries] {
      set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
      set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
      set distance [expr {abs($inside_x - $x) + abs($inside_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $region
        set best $distance
        set target [list $inside_x $inside_y]
      }
    }
  }
  if {$best > 0} {
    $inst setLocation {*}$target
    incr moved
  }
  [lindex [$nearest getGroups] 0] addInst $inst
  incr joined([$nearest getName])
}
foreach name [lsort [array names joined]] {
  puts "place: $name takes $joined($name) cells placed outside every region"
}
if {[info exists moved]} {
  puts "place: $moved of them moved into their region"
}

# Legalize
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {DPL-0[0-9]+.*(violation|overlap|not placed)} $log]} {
  fail "placement is not legal"
}
check_spare_coverage $spare_limit

# Every cell now sits on a rail
check_supply_pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

# Report utilization and timing at the slow corner
set cells [cell_area]
set rows [row_area]
puts [format "place: cell area %.0f um2, rows %.0f um2, row utilization %.1f%%" $cells $rows [expr {100.0 * $cells / $rows}]]
report_spares place
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end > $build_dir/3_place_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $build_dir/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format end > $build_dir/3_place_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -scenes slow -sort_by_slack -fields {slew cap fanout} -digits 3

save_stage $build_dir/3_place.odb
