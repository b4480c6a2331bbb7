# Partition reset in scan shift at the tree stage

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/backend.tcl
source $::env(FLOW_DIR)/reset_shift.tcl

# Time the tree stage's layout in a session of its own, because the shift
# constraints cannot be taken back out of the flow's session cleanly
load_stage $build_dir/4_cts.odb
estimate_parasitics -placement
set results [shift_reset_paths {slow fast} $build_dir/4_cts]
dict for {corner result} $results {
  dict with result {
    puts [format "reset shift: tree %s, rst_n to %s in %.3f ns with recovery, bound %.3f ns, slack %.3f ns" \
      $corner $endpoint $delay $bound $slack]
    if {$slack < 0} {
      fail [format "the test-mode reset path misses its bound by %.3f ns at the %s corner" [expr {-$slack}] $corner]
    }
  }
}
