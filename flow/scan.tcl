# Scan flop replacement

source $::env(FLOW_DIR)/common.tcl

load_stage $build_dir/2_floorplan.odb

# Swap every flop for its scan twin before the power grid exists, because
# scan_replace stops once the grid is built on this kit
set before [cell_area]
scan_replace
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    incr plain
  } elseif {[regexp {^sg13g2_sdf} $master]} {
    incr scan
  }
}
puts [format "scan: %d scan flops, %d plain flops left, cell area %.0f to %.0f um2" $scan $plain $before [cell_area]]
if {$plain > 0} {
  fail "$plain flops have no scan twin"
}

save_stage $build_dir/2_scan.odb
