# Detailed routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/backend.tcl
source $::env(FLOW_DIR)/reset_tree.tcl
source $::env(FLOW_DIR)/decap.tcl
source $::env(FLOW_DIR)/split_wires.tcl

require_file $build_dir/5_groute.odb
read_libraries
read_db $build_dir/5_groute.odb
set ::clock_tree_built 1
read_flow_constraints

# Fill the rows before routing, decap first, so that the router keeps its
# vias clear of the decap cells' Metal1
place_decap $fill_cells

# Route
set route_options [list -output_drc $build_dir/5_route_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1]
detailed_route {*}$route_options

# Repair antennas that the routes made, and route again, until none is left
# or the rounds run out
for {set round 1} {$round <= $antenna_iterations} {incr round} {
  if {[check_antennas -report_file $build_dir/5_route_antennas.rpt] == 0} break
  remove_fillers
  repair_antennas_around_reset_tree $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  place_decap $fill_cells
  detailed_route {*}$route_options
}
global_connect
check_supply_pins

# Report what is left
set antennas [check_antennas -report_file $build_dir/5_route_antennas.rpt]
set markers [detailed_route_num_drvs]
puts "route: $markers router violations, $antennas antenna violations"
set decap [decap_counts]
puts "route: [dict get $decap sg13g2_decap_8] sg13g2_decap_8, [dict get $decap sg13g2_decap_4] sg13g2_decap_4, [format %.3f [decap_nf $decap]] nF"
report_design_area

# Rewrite the wires that extraction would split
repair_split_wires $build_dir/5_route.wires.odb

save_stage $build_dir/5_route.odb

# Extract the routed layout for the repair after routing, once the database
# is written, because extraction drops the router's patches
write_corner_spefs $build_dir/5_route {slow fast}
