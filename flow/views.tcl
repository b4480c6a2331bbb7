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
#
# In scan shift rst_n reaches every RESET_B through the bypass, while the view,
# timed with test_mode at 0, checks the pin against the release register only.
# The top's shift constraints bound the partition's reset pin by the delay,
# and add back the view's own check on the pin, which the timer subtracts from
# that bound again. Both are rounded to the safe side.
set reset [dict get [shift_reset_paths [list $corner]] $corner]
set check [view_check_minimum $views/${design}_$corner.lib rst_n setup_rising]
if {$check eq ""} {
  fail "$views/${design}_$corner.lib has no setup check on rst_n, so the top could not bound the pin"
}
set output [open $views/${design}_reset_$corner.txt w]
puts $output "# $design at the $corner corner, in ns: rst_n to the farthest RESET_B in scan shift with recovery,"
puts $output "# and the smallest setup check on rst_n in ${design}_$corner.lib"
puts $output [format "delay %.3f" [expr {ceil([dict get $reset delay] * 1000.0) / 1000.0}]]
puts $output [format "check %.3f" [expr {floor($check * 1000.0) / 1000.0}]]
puts $output "endpoint [dict get $reset endpoint]"
close $output
puts [format "views: wrote %s, rst_n to %s in %.3f ns with recovery, view check from %.3f ns" \
  $views/${design}_reset_$corner.txt [dict get $reset endpoint] [dict get $reset delay] $check]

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
