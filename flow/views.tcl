# Hand-off views of a routed block at one corner

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/timing_model.tcl
source $::env(FLOW_DIR)/reset_shift.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/backend.tcl

set corner $::env(CORNER)
set views $build_dir/views
file mkdir $views

# Load one corner only, because a session with several gives every view the
# slow corner's clock-to-output
require_file $build_dir/final.odb
read_libraries [list $corner]
read_db $build_dir/final.odb

# Extract this corner as sign-off does
#
# The top is signed off on these views against parasitics scaled by 1.12 at the
# slow corner and 0.88 at the fast one, where the flow's own repair uses 1.11
# and 0.89, so the views take sign-off's scale.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
write_corner_spefs $views/$design [list $corner]
read_spef $views/${design}_$corner.spef

# Read the functional constraints without port drivers, which the model would
# count into every arc, and without the clock's source latency, which the
# model would add to every arc as well
set ::timing_views 1
set ::clock_tree_built 1
read_constraints
set_clock_latency -source 0 [all_clocks]
write_partition_model $design $corner $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Write the test-mode reset delay beside the view
write_shift_reset $views $design $corner

# Write the abstract, the netlist and the constraints once, with the slow corner
if {$corner ne "slow"} {
  exit
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
foreach mode {func shift bist} {
  file copy -force [file dirname $::env(SDC_FILE)]/$design.$mode.sdc $views/$design.$mode.sdc
}

# Write the abstract with the supply stripes open for the top's straps
source $::env(FLOW_DIR)/abstract.tcl
write_open_abstract $views/$design.lef $supply_pin_layer
