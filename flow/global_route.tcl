# Global routing, antenna repair and timing at global route

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/backend.tcl
source $::env(FLOW_DIR)/reset_tree.tcl

load_built_stage $build_dir/4_cts.odb -placement
set_dont_use $dont_use_cells

# Route with the level's layers and capacity adjustments, and stop on any
# overflow
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
global_route -congestion_report_file $build_dir/5_groute_congestion.rpt -verbose

# Check timing on the global routes, and repair what the routes broke
estimate_parasitics -global_routing
report_stage_timing "global route" $build_dir/5_groute_before
set setup_worst [worst_slack slow max]
if {$setup_worst < $global_route_setup_limit} {
  fail "setup at global route is $setup_worst ns, under $global_route_setup_limit ns: see the path reports"
}
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
# Hold repair keeps the setup margin, as at the tree stage
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_groute_repair_congestion.rpt

# Protect gates on long wires with diodes
repair_antennas_around_reset_tree $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {DPL-0[0-9]+.*(violation|overlap|not placed)} $log]} {
  fail "placement is not legal after antenna repair"
}
check_antennas -report_file $build_dir/5_groute_antennas.rpt
global_connect
check_supply_pins

# Report the routed estimate
estimate_parasitics -global_routing
report_stage_timing "global route, repaired" $build_dir/5_groute
set added [count_named {hold ANTENNA rebuffer split}]
puts "groute: cells by name [join [lmap {prefix count} $added {format "%s %d" $prefix $count}] {, }]"
puts [format "groute: cell area %.0f um2, row utilization %.1f%%" [cell_area] [expr {100.0 * [cell_area] / [row_area]}]]

save_stage $build_dir/5_groute.odb
