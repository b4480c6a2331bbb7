# Detailed routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/backend.tcl

require_file $build_dir/5_groute.odb
read_libraries
read_db $build_dir/5_groute.odb

# Fill the rows before routing, with plain fill cells only: the kit's decap
# cells break the Metal1 spacing rule M1.b
filler_placement $fill_cells
check_placement

# Route
set route_options [list -output_drc $build_dir/5_route_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1]
detailed_route {*}$route_options

# Repair antennas that the routes made, and route again, until none is left
# or the rounds run out
for {set round 1} {$round <= $antenna_iterations} {incr round} {
  if {[check_antennas -report_file $build_dir/5_route_antennas.rpt] == 0} break
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  filler_placement $fill_cells
  check_placement
  detailed_route {*}$route_options
}
global_connect
check_supply_pins

# Report what is left
set antennas [check_antennas -report_file $build_dir/5_route_antennas.rpt]
set markers [detailed_route_num_drvs]
puts "route: $markers router violations, $antennas antenna violations"
report_design_area

save_stage $build_dir/5_route.odb

# Extract the routed layout for the repair after routing, once the database
# is written, because extraction drops the router's patches
write_corner_spefs $build_dir/5_route {slow fast}
