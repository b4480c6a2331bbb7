# Frame register read at each stage of the top's flow

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/vrc_core/settings.tcl
source $::env(FLOW_DIR)/vrc_core/backend.tcl

# Load the stage's database with the parasitics that the flow read there
set stage $::env(STAGE)
switch -- $stage {
  4_cts { load_built_stage $build_dir/4_cts.odb -placement }
  5_groute {
    source $::env(FLOW_DIR)/vrc_core/layer_rc.tcl
    read_libraries
    read_db $build_dir/5_groute.odb
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_extracted_layer_rc
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    read_flow_constraints
  }
  5_route - 6_final {
    read_libraries
    read_db $build_dir/$stage.odb
    foreach corner {slow fast} {
      require_file $build_dir/${stage}_$corner.spef
      read_spef -corner $corner $build_dir/${stage}_$corner.spef
    }
    set ::clock_tree_built 1
    read_flow_constraints
  }
  default { fail "no stage $stage" }
}

# Clock arrival range at the slow corner over the registers that match
proc arrival_range {pattern} {
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend values [lindex [clock_arrival [get_pins [$inst getName]/CLK]] 0]
    }
  }
  if {[llength $values] == 0} {
    fail "no register matches $pattern"
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Keep figures, not path objects, since each search frees the paths of the one before
set worst ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $capture_skew_capture [$inst getName]]} continue
  foreach path [find_timing_paths -to [get_pins [$inst getName]/D] -path_delay max -scenes slow -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
}
if {$worst eq ""} {
  fail "no timed path into the frame register read's capture registers"
}
lassign [arrival_range $capture_skew_launch] launch_min launch_max
lassign [arrival_range $capture_skew_capture] capture_min capture_max
puts [format "frame read %s: slack %.3f ns to %s, launch clock %.3f to %.3f ns, capture clock %.3f to %.3f ns (slow)" \
  $stage {*}$worst \
  $launch_min $launch_max $capture_min $capture_max]
