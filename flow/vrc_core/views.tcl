# Top-level hand-off views at one corner

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/timing_model.tcl
source $::env(FLOW_DIR)/vrc_core/settings.tcl
source $::env(FLOW_DIR)/vrc_core/backend.tcl

set corner $::env(CORNER)
set views $build_dir/views
file mkdir $views

# Time the final layout at this corner alone, because a session with several
# corners gives every view the slow corner's clock-to-output
require_file $build_dir/final.odb
read_libraries [list $corner]
read_db $build_dir/final.odb

# Extract this corner as sign-off does
#
# Sign-off scales the parasitics by 1.12 at the slow corner and 0.88 at the
# fast one, where the flow's own repair uses 1.11 and 0.89, so the views take
# sign-off's scale, as the partition's views do.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
write_corner_spefs $views/vrc_core [list $corner]
read_spef $views/vrc_core_$corner.spef

# Read the functional constraints with the tree built, without port drivers,
# which the model would count into every arc, and without source latency
set constraints $::env(SDC_FILE)
set sdc_in [open $constraints]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $views/model_$corner.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::env(SDC_FILE) $sdc_copy
set ::clock_tree_built 1
read_constraints
set_clock_latency -source 0 [all_clocks]
write_top_model vrc_core $corner $views/vrc_core_$corner.lib
file delete $sdc_copy
puts "views: wrote $views/vrc_core_$corner.lib"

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
write_verilog -remove_cells $physical $views/vrc_core.v
foreach mode {func shift bist} {
  file copy -force [file dirname $constraints]/vrc_core.$mode.sdc $views/vrc_core.$mode.sdc
}
write_abstract_lef -bloat_occupied_layers $views/vrc_core.lef
puts "views: wrote $views/vrc_core.lef, vrc_core.v and the constraints of each mode"
