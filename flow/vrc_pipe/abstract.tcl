# Partition abstract for the top: LEF and one corner's timing model

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing_model.tcl
source $::env(FLOW_DIR)/reset_shift.tcl

set corner $::env(CORNER)
set views $build_dir/views
file mkdir $views

# Time the placed partition at one corner only, because a session with several
# corners gives every view the slow clock-to-output
require_file $build_dir/3_place.odb
read_libraries [list $corner]
read_db $build_dir/3_place.odb

# Read the constraints without port drivers, which the model would otherwise
# count into every arc, and without the clock's source latency
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_functional $::env(SDC_FILE)
set sdc_copy $views/abstract_$corner.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::env(SDC_FILE) $sdc_copy
read_constraints
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement
write_partition_model vrc_pipe $corner $views/vrc_pipe_$corner.lib
puts "abstract: wrote $views/vrc_pipe_$corner.lib"

# Write the test-mode reset delay beside the view, timed from the shift
# constraints beside the functional ones, which leave the inputs undriven in
# a session that writes views, as the delay's measurement needs
set ::env(SDC_FILE) $sdc_functional
set ::timing_views 1
write_shift_reset $views vrc_pipe $corner

# Block every routing layer that the partition uses, as the top must not route
# there, but leave the supply stripes open as the routed partition's views do
if {$corner eq "slow"} {
  source $::env(FLOW_DIR)/abstract.tcl
  write_open_abstract $views/vrc_pipe.lef TopMetal1
  puts "abstract: wrote $views/vrc_pipe.lef"
}
