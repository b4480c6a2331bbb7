# Global-route overflow estimate of the placed design

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

load_stage $build_dir/3_place.odb

# Route with the level's capacity adjustments
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/3_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end

# Nets and cells along the arms, on a level with partitions
if {[llength [block_macros]] > 0 && [[[lindex [block_macros] 0] getMaster] isBlock]} {
  source $::env(FLOW_DIR)/arm_cuts.tcl
  report_arm_cuts
  report_arm_area $placement_density
}
