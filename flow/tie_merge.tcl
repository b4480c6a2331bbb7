# Shared ties: each tie now lies beside its one load, so group the loads and
# keep one tie per group (flow/ties.tcl)

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/ties.tcl

load_stage $build_dir/3_gplace.odb
set cells_before [cell_area]
report_ties ties_before
merge_ties ties
report_ties ties_after
puts [format "ties: cell area %.0f um2 to %.0f um2, rows %.0f um2, row utilization %.1f%% to %.1f%%" \
  $cells_before [cell_area] [row_area] [expr {100.0 * $cells_before / [row_area]}] [expr {100.0 * [cell_area] / [row_area]}]]
check_supply_pins

save_stage $build_dir/3_ties.odb
