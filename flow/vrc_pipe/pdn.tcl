# Partition power grid

source $::env(FLOW_DIR)/common.tcl

load_stage $build_dir/2_scan.odb

# Connect the cells' and the SRAMs' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 stripes, which are the partition's
# supply pins. Metal5 straps between the rails and TopMetal1 left channels of
# unconnected rails next to every strap, so the rails take stacked vias instead.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.00 -pitch 50.40 -offset 12.60 -spacing 20.20
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the Metal4 supply pins, under the TopMetal1
# stripes. The pitch puts VDD straps over both the periphery and the array pins.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 30.00 -offset 8.00 -spacing 13.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check the grid and every supply pin
check_supply_pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

save_stage $build_dir/2_pdn.odb
