# Top-level final database

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/vrc_core/settings.tcl
source $::env(FLOW_DIR)/vrc_core/backend.tcl
source $::env(FLOW_DIR)/vrc_core/protect.tcl

require_file $build_dir/6_final.odb
read_libraries
read_db $build_dir/6_final.odb

# Check that every partition input and every gate that a partition drives
# kept its diode through the repairs and the antenna rounds
set unprotected [unprotected_partition_pins]
if {[llength $unprotected] > 0} {
  puts "final: without a diode: [join [lmap entry [lrange $unprotected 0 19] {lindex $entry 0}] {, }]"
  fail "[llength $unprotected] partition pins or partition-driven gates have no diode within $partition_diode_reach um"
}
puts "final: every partition pin and partition-driven gate has a diode within $partition_diode_reach um"

# Report the antennas and supplies of the routed database
check_supply_pins
set antennas [check_antennas -report_file $build_dir/final_antennas.rpt]
puts "final: $antennas antenna violations"

# Write the database that sign-off reads and the DEF that the GDS is streamed from
write_db $build_dir/final.odb
file copy -force $build_dir/6_final.def $build_dir/final.def
puts "stage: wrote $build_dir/final.odb and final.def"
