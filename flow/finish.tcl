# Final database, netlist, parasitics and extracted timing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/backend.tcl
source $::env(FLOW_DIR)/split_wires.tcl

set source_odb [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "$build_dir/5_route.odb"}]
require_file $source_odb
read_libraries
read_db $source_odb
global_connect
check_supply_pins

# Rewrite the wires that extraction would split, in case the source stage
# left one
repair_split_wires $build_dir/6_final.wires.odb

# Write the database and the DEF before extraction, which drops the
# router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# Extract every corner
write_corner_spefs $build_dir/6_final {slow typ fast}

# Fail on a net that the extraction split
set split [split_nets]
if {[llength $split] > 0} {
  fail "[llength $split] nets extracted in parts: [join $split {, }]"
}
puts "finish: every routed net extracted whole"

# Time the extracted layout at the slow and fast corners, with the
# constraints read after the parasitics as at sign-off
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
set ::clock_tree_built 1
read_flow_constraints
report_stage_timing "extracted" $build_dir/6_final
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/6_final_electrical.rpt
set added [count_named {hold ANTENNA}]
puts "finish: hold cells [dict get $added hold], antenna diodes [dict get $added ANTENNA]"
puts [format "finish: cell area %.0f um2, row utilization %.1f%%" [cell_area] [expr {100.0 * [cell_area] / [row_area]}]]
puts "stage: finished in [expr {[clock seconds] - $stage_start}] s"
