# Top-level floorplan

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/vrc_core/settings.tcl
source $::env(FLOW_DIR)/stitch.tcl
source $::env(FLOW_DIR)/ties.tcl

# Load the netlist with the partition's abstract
read_lefs
read_libraries
require_file $build_dir/synth.v
read_verilog $build_dir/synth.v
link_design $design
read_constraints
check_constraints

# Remove the buffers that ABC inserted
remove_buffers

# Count the cells that synthesis gave
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr logic_cells
  }
}
puts [format "floorplan: synthesis gives %d cells, %.0f um2, without the ABC buffers" $logic_cells [cell_area]]

# Keep the metal revision's tie cells as synthesis named them
set revision_ties [get_cells -hierarchical u_cfg_port/u_metal_rev/*]
if {[llength $revision_ties] != 8} {
  fail "the metal revision has [llength $revision_ties] tie cells, not 8"
}
set_dont_touch $revision_ties

# Give every tied pin its own tie cell, so that the area below counts them
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Free the revision's tie cells again, because global_connect skips a dont_touch cell
unset_dont_touch $revision_ties

# Find the partitions
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $partition_master]
if {$master eq "NULL"} {
  fail "no abstract for $partition_master"
}
set partition_width [um [$master getWidth]]
set partition_height [um [$master getHeight]]
foreach {name quadrant orient} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
    fail "partition $name is missing"
  }
}
if {[llength [block_macros]] != [llength $partitions] / 3} {
  fail "design has [llength [block_macros]] blocks, settings name [expr {[llength $partitions] / 3}]"
}
puts [format "floorplan: partition %.2f x %.2f um" $partition_width $partition_height]

# Estimate the top's own final cell area from the scan netlist, with the ties
# shared after global placement (flow/ties.tcl) counted one per eight pins
lassign [tie_sharing_estimate] tie_saving shared_ties
set cell_area [expr {[cell_area] - $tie_saving}]
set scan_area $cell_area
set flops 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![regexp {^sg13g2_(df\w+)$} [$cell getName] -> base]} continue
  set scan_master [[ord::get_db] findMaster sg13g2_s$base]
  if {$scan_master eq "NULL"} continue
  incr flops
  set scan_area [expr {$scan_area + (double([$scan_master getWidth]) - [$cell getWidth]) * [$cell getHeight] / pow([$block getDefUnits], 2)}]
}
set final_area [expr {$scan_area * $final_growth}]
puts [format "floorplan: top cells %.0f um2, with scan %.0f um2 (%d flops), final estimate %.0f um2" $cell_area $scan_area $flops $final_area]

# Assign each cell to its place on the cross by its name or its unit
set place_of [dict create]
set placed_by_name 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  set place ""
  foreach {pattern named_place} $cell_places {
    if {[string match $pattern $name]} {
      set place $named_place
      incr placed_by_name
    }
  }
  if {$place eq ""} {
    set place [expr {[dict exists $unit_places $unit] ? [dict get $unit_places $unit] : $glue_place}]
  }
  dict set place_of [$inst getId] $place
}
if {$placed_by_name == 0} {
  fail "no cell matches the cell places"
}
puts "floorplan: $placed_by_name cells placed by name"

# Estimate each place's scan area along the cross, a shared tie as an eighth
foreach tie $shared_ties {
  set is_shared([$tie getId]) 1
}
set units_area [dict create]
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} continue
  set place [dict get $place_of [$inst getId]]
  set width [$cell getWidth]
  if {[regexp {^sg13g2_(df\w+)$} [$cell getName] -> base] && [[ord::get_db] findMaster sg13g2_s$base] ne "NULL"} {
    set width [[[ord::get_db] findMaster sg13g2_s$base] getWidth]
  }
  set area [expr {$width * double([$cell getHeight]) / pow([$block getDefUnits], 2)}]
  if {[info exists is_shared([$inst getId])]} {
    set area [expr {$area / $tie_max_loads}]
  }
  dict incr units_area $place [expr {round($area)}]
}

# Size the vertical arm from its cut, and widen it only where a stretch's
# cells would not fit it at the placement density
set horizontal_arm [expr {$horizontal_arm_rows * 3.78}]
set core_height [expr {2 * $partition_height + $horizontal_arm}]
set centre_length [expr {2 * $centre_radius + $horizontal_arm}]
set end_length [expr {$partition_height - $centre_radius}]
set vertical_arm $vertical_arm_min
foreach {place length} [list north $end_length centre $centre_length south $end_length] {
  set strip($place) [expr {[dict get $units_area $place] / $placement_density / $length}]
  set vertical_arm [expr {max($vertical_arm, $strip($place))}]
  puts [format "floorplan: %-6s %6.0f um2 of cells along %6.1f um needs a strip %5.1f um wide" $place [dict get $units_area $place] $length $strip($place)]
}
set vertical_arm [expr {ceil($vertical_arm / 0.48) * 0.48}]
set core_width [expr {2 * $partition_width + $vertical_arm}]
puts [format "floorplan: vertical arm %.2f um, horizontal arm %.2f um, core %.2f x %.2f um" $vertical_arm $horizontal_arm $core_width $core_height]

# Give the register port the west end of the horizontal arm at the density
set west_length [expr {ceil([dict get $units_area west] / $placement_density / (($horizontal_arm_rows - 2) * 3.78) / 0.48) * 0.48}]
if {$west_length > $partition_width - $side_reach} {
  fail [format "the register port needs %.0f um of the west arm, more than its %.0f um" $west_length [expr {$partition_width - $side_reach}]]
}
puts [format "floorplan: west   %6.0f um2 of cells along %6.1f um of the west arm" [dict get $units_area west] $west_length]

set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]

# Hold the die to the stated outline, the specification's area limit
lassign $die_outline stated_width stated_height
if {abs($die_width - $stated_width) > 0.005 || abs($die_height - $stated_height) > 0.005} {
  fail [format "the partitions and arms give a die of %.2f x %.2f um, not the stated %.2f x %.2f um" \
    $die_width $die_height $stated_width $stated_height]
}
puts [format "floorplan: die %.2f x %.2f um, as stated" $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# Place the partitions around the cross
set west_x $die_margin_x
set east_x [expr {$die_margin_x + $partition_width + $vertical_arm}]
set south_y $die_margin_y
set north_y [expr {$die_margin_y + $partition_height + $horizontal_arm}]
foreach {name quadrant orient} $partitions {
  set x [expr {[string match *west $quadrant] ? $west_x : $east_x}]
  set y [expr {[string match north* $quadrant] ? $north_y : $south_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %-8s %-10s %-5s at (%.2f, %.2f)" $name $quadrant $orient $x $y]
}
check_macros [expr {min($vertical_arm, $horizontal_arm) - 1.0}]

# Keep each unit in its stretch of the cross: a strip of each stretch's share
# centred on the vertical arm, the data flow running north to south, the
# register port at the west end and each side's table return beside its pins
set arm_x0 [expr {$die_margin_x + $partition_width}]
set arm_x1 [expr {$arm_x0 + $vertical_arm}]
set arm_y0 [expr {$die_margin_y + $partition_height}]
set arm_y1 [expr {$arm_y0 + $horizontal_arm}]
set centre_y0 [expr {$die_margin_y + round(($arm_y0 - $centre_radius - $die_margin_y) / 3.78) * 3.78}]
set centre_y1 [expr {$die_margin_y + round(($arm_y1 + $centre_radius - $die_margin_y) / 3.78) * 3.78}]
set middle [expr {round(($arm_x0 + $arm_x1) / 0.96) * 0.48}]
foreach {place y0 y1} [list north $centre_y1 [expr {$die_margin_y + $core_height}] centre $centre_y0 $centre_y1 south $die_margin_y $centre_y0] {
  set width [expr {min($vertical_arm, ceil($strip($place) / 0.96) * 0.96)}]
  set place_box($place) [list [list [expr {$middle - $width / 2}] $y0 [expr {$middle + $width / 2}] $y1]]
}
set place_box(centre_west) [list [list [expr {$arm_x0 - $side_reach}] $arm_y0 $arm_x0 $arm_y1]]
set place_box(centre_east) [list [list $arm_x1 $arm_y0 [expr {$arm_x1 + $side_reach}] $arm_y1]]
set place_box(west) [list [list $die_margin_x $arm_y0 [expr {$die_margin_x + $west_length}] $arm_y1]]
foreach place {north centre south west centre_west centre_east} {
  set region [odb::dbRegion_create $block region_$place]
  $region setRegionType INCLUSIVE
  foreach box $place_box($place) {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region group_$place]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[dict get $place_of [$inst getId]] eq $place} {
      $group addInst $inst
    }
  }
  lassign [lindex $place_box($place) 0] x0 y0 x1 y1
  puts [format "floorplan: %-11s %5d cells in (%.0f, %.0f) to (%.0f, %.0f)" $place [llength [$group getInsts]] $x0 $y0 $x1 $y1]
}

# Keep rows only in the cross
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Leave the horizontal arm's two outer rows empty beside the partitions. The
# top's TopMetal1 straps must stay 3.28 um clear of a partition, and no via
# stack may reach a rail on the partition's edge, so the rails there could be
# fed only from the vertical arm, over up to 1.5 mm of Metal1.
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] != [dbu $arm_y0] && [$box yMax] != [dbu $arm_y1]} continue
  set site [$row getSite]
  set pitch [$row getSpacing]
  set orient [$row getOrient]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  odb::dbRow_destroy $row
  set start [expr {$origin_x + (([dbu $arm_x0] - $origin_x + $pitch - 1) / $pitch) * $pitch}]
  odb::dbRow_create $block ${name}_arm $site $start $origin_y $orient HORIZONTAL [expr {([dbu $arm_x1] - $start) / $pitch}] $pitch
  incr removed_rows
}
if {$removed_rows != 2} {
  fail "found $removed_rows outer rows of the horizontal arm, expected 2"
}
set rows [row_area]
puts [format "floorplan: rows %.0f um2, projected final utilization %.1f%%" $rows [expr {100.0 * $final_area / $rows}]]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signal routing up to TopMetal1
set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place the signal pins, centred on the arm that meets each edge
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set centre_x [expr {$die_margin_x + $partition_width + $vertical_arm / 2}]
set centre_y [expr {$die_margin_y + $partition_height + $horizontal_arm / 2}]
set placed {}
foreach {side layers pitch patterns} $pin_sides {
  set group {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]] {
      if {[lsearch -exact $group $name] < 0 && [lsearch -exact $placed $name] < 0} {
        lappend group $name
      }
    }
  }
  set span [expr {([llength $group] - 1) * $pitch}]
  set index 0
  foreach name $group {
    set offset [expr {round(($index * $pitch - $span / 2) / $pitch) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      north {set location [list [expr {$centre_x + $offset}] $die_height]; set size {0.2 0.8}}
      south {set location [list [expr {$centre_x + $offset}] 0]; set size {0.2 0.8}}
      west {set location [list 0 [expr {$centre_y + $offset}]]; set size {0.8 0.2}}
      east {set location [list $die_width [expr {$centre_y + $offset}]]; set size {0.8 0.2}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $name
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge over %.1f um" [llength $group] $side $span]
}
foreach name $ports {
  if {[lsearch -exact $placed $name] < 0} {
    fail "port $name is in no pin group"
  }
}

save_stage $build_dir/2_floorplan.odb
