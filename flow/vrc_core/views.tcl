# Top-level hand-off views at one corner

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing.tcl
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

# Write the functional constraints without port drivers, which the model
# would count into every arc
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

# Measure the model on the flat design, each partition as its own netlist
# with its own parasitics at this corner, in a timer session of its own
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend physical [$master getName]
    }
  }
}
set core_netlist $views/model_$corner.v
write_verilog -remove_cells $physical $core_netlist
set pipe_views $::env(PIPE_VIEWS)
require_file $pipe_views/vrc_pipe.v
require_file $pipe_views/vrc_pipe_$corner.spef
set divider $::env(FLOW_DIR)/spef_divider.awk
set core_spef $views/model_core_$corner.spef
set pipe_spef $views/model_pipe_$corner.spef
exec awk -f $divider $views/vrc_core_$corner.spef > $core_spef
exec awk -f $divider $pipe_views/vrc_pipe_$corner.spef > $pipe_spef
set model_env [list CORNER=$corner PIPE_NETLIST=$pipe_views/vrc_pipe.v CORE_NETLIST=$core_netlist \
  PIPE_SPEF=$pipe_spef CORE_SPEF=$core_spef SDC=$sdc_copy MODEL=$views/vrc_core_$corner.lib]
if {[catch {exec env {*}$model_env sta -no_splash -exit $::env(FLOW_DIR)/vrc_core/flat_model.tcl >@ stdout 2>@ stderr} message]} {
  fail "the flat model session failed: $message"
}
require_file $views/vrc_core_$corner.lib
file delete $sdc_copy $core_netlist $core_spef $pipe_spef

# Write the abstract, the netlist and the constraints once, with the slow corner
if {$corner ne "slow"} {
  exit
}
write_verilog -remove_cells $physical $views/vrc_core.v
foreach mode {func shift bist} {
  file copy -force [file dirname $constraints]/vrc_core.$mode.sdc $views/vrc_core.$mode.sdc
}
write_abstract_lef -bloat_occupied_layers $views/vrc_core.lef
puts "views: wrote $views/vrc_core.lef, vrc_core.v and the constraints of each mode"
