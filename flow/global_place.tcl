# Global placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/stitch.tcl

load_stage $build_dir/2_pdn.odb

# Hold the floorplan to the gate before placing anything
check_macros $macro_halo
check_supply_pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

# Give the placer the router's view of the layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Place timing- and routability-driven, a little above the row utilization or
# at the level's own density
if {[info exists placement_density]} {
  set density $placement_density
} else {
  set density [expr {[cell_area] / [row_area] + $placement_density_margin}]
}
puts [format "place: target density %.2f" $density]
set drivers {-routability_driven}
if {$placement_timing_driven} {
  lappend drivers -timing_driven
}
if {[info exists placement_overflow]} {
  lappend drivers -overflow $placement_overflow
}
global_placement {*}$drivers -density $density -pad_left 1 -pad_right 1

# Stitch the scan chains along the placement, then hold the constraints to the gate
stitch_chains $scan_chains $scan_band $scan_never_last $scan_first_chain $scan_gated_first
check_constraints

# Buffer the ports, long and high-fanout nets, then size for setup. The port
# buffers are strong because a partition's timing view gives each input one
# setup time whatever its slew: flat timing found a partition scan input whose
# buf_1 drove 0.124 pF at a 0.85 ns input edge, 0.3 ns slower than the view.
buffer_ports -buffer_cell sg13g2_buf_4

# Free the port nets that the floorplan marked so that buffer_ports would pass
# over a port buffer already fixed there, so that later repairs may buffer them like any other
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [llength [$net getBTerms]] > 0} {
    $net setDoNotTouch 0
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# Put the new cells on the supply nets
global_connect
check_supply_pins

save_stage $build_dir/3_gplace.odb
