# Partition floorplan

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/vrc_pipe/settings.tcl
source $::env(FLOW_DIR)/ties.tcl

# Load the netlist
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

# Give every tied pin its own tie cell now, so that the area below counts
# them: every flop has a reset pin on this kit, and one without a reset is tied
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Find each macro by master and name
set block [ord::get_db_block]
foreach {role master_name pattern orient} $macro_roles {
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro role $role ($master_name, $pattern) matches [llength $found] instances"
  }
  set macro($role) [lindex $found 0]
  set master [[lindex $found 0] getMaster]
  set width($role) [um [$master getWidth]]
  set height($role) [um [$master getHeight]]
  puts "floorplan: $role is [[lindex $found 0] getName]"
}
if {[llength [block_macros]] != [llength [array names macro]]} {
  fail "design has [llength [block_macros]] macros, settings name [llength [array names macro]]"
}

# Estimate the final cell area from the scan netlist, with the ties shared
# after global placement (flow/ties.tcl) counted one per eight pins
lassign [tie_sharing_estimate] tie_saving
set cell_area [expr {[cell_area] - $tie_saving}]
set scan_area $cell_area
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_(df\w+)$} [$master getName] -> base]} continue
  set scan_master [[ord::get_db] findMaster sg13g2_s$base]
  if {$scan_master eq "NULL"} continue
  incr flops
  set scan_area [expr {$scan_area + (double([$scan_master getWidth]) - [$master getWidth]) * [$master getHeight] / pow([$block getDefUnits], 2)}]
}
set final_area [expr {$scan_area * $final_growth}]
set row_target [expr {$final_area / $target_utilization}]
puts [format "floorplan: cells %.0f um2 with the ties shared (%.0f um2 less), with scan %.0f um2 (%d flops), final estimate %.0f um2" $cell_area $tie_saving $scan_area $flops $final_area]

# Macro outlines with their halos, pin edge first: south for R0, north for MX
proc halo_box {role x y} {
  global width height macro_halo macro_pin_halo
  set pins_south [expr {[orientation $role] eq "R0"}]
  set below [expr {$pins_south ? $macro_pin_halo : $macro_halo}]
  set above [expr {$pins_south ? $macro_halo : $macro_pin_halo}]
  return [list [expr {$x - $macro_halo}] [expr {$y - $below}] [expr {$x + $width($role) + $macro_halo}] [expr {$y + $height($role) + $above}]]
}
proc orientation {role} {
  global macro_roles
  foreach {name master pattern orient} $macro_roles {
    if {$name eq $role} {
      return $orient
    }
  }
}

# Arrange the macros in a core of the given size. The slice memory sits in the
# north-east corner above the pin band, east of a channel that joins the west
# column's strips to the rest. In the column arrangement the west column holds
# from the south the reflectance map, the accumulators around the compositor
# and the class table. In the south pair the class table stands beside the
# reflectance map on the south edge, both pin edges north, with a channel of two
# halos between them, so that classification and shading share one strip and
# the column's height is the accumulators' and the map's.
proc arrange {core_width core_height} {
  global width height macro_halo macro_pin_halo shading_strip classify_strip compositor_strip macro_arrangement
  set place(refl_map) [list 0 0]
  set place(accumulator_ba) [list 0 [expr {$height(refl_map) + $macro_pin_halo + $shading_strip + $macro_halo}]]
  switch $macro_arrangement {
    column {
      set place(class_table) [list 0 [expr {$core_height - $height(class_table)}]]
      set place(accumulator_rg) [list 0 [expr {$core_height - $height(class_table) - $macro_pin_halo - $classify_strip - $macro_halo - $height(accumulator_rg)}]]
    }
    south_pair {
      set base [expr {max($height(refl_map), $height(class_table))}]
      set place(class_table) [list [expr {$width(refl_map) + 2 * $macro_halo}] [expr {$base - $height(class_table)}]]
      set place(accumulator_ba) [list 0 [expr {$base + $macro_pin_halo + $shading_strip + $macro_halo}]]
      set place(accumulator_rg) [list 0 [expr {[lindex $place(accumulator_ba) 1] + $height(accumulator_ba) + 2 * $macro_pin_halo + $compositor_strip}]]
    }
    default {
      fail "unknown macro arrangement $macro_arrangement"
    }
  }
  set place(slice_memory) [list [expr {$core_width - $width(slice_memory)}] [expr {$core_height - $height(slice_memory)}]]
  return [array get place]
}

# Height of the west column with its halos and strips
proc stack_height {} {
  global width height macro_halo macro_pin_halo shading_strip classify_strip compositor_strip macro_arrangement
  set accumulators [expr {$height(accumulator_ba) + $height(accumulator_rg) + 2 * $macro_pin_halo + $compositor_strip}]
  if {$macro_arrangement eq "column"} {
    return [expr {$height(refl_map) + $accumulators + $height(class_table) + 2 * $macro_pin_halo + 2 * $macro_halo + $shading_strip + $classify_strip}]
  }
  return [expr {max($height(refl_map), $height(class_table)) + $accumulators + $macro_pin_halo + 2 * $macro_halo + $shading_strip}]
}

# Area outside the rows: every halo box clipped to the core, plus a row lost at each cut edge
proc blocked_area {core_width core_height} {
  set blocked 0
  foreach {role xy} [arrange $core_width $core_height] {
    lassign [halo_box $role {*}$xy] x0 y0 x1 y1
    set x0 [expr {max($x0, 0)}]
    set y0 [expr {max($y0, 0)}]
    set x1 [expr {min($x1, $core_width)}]
    set y1 [expr {min($y1, $core_height)}]
    set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0 + 3.78)}]
  }
  return $blocked
}

# Take the width from the accumulator column, the channel and the slice memory,
# and the height from the row area, but no less than the west column's stack
set core_width [expr {$width(accumulator_rg) + 2 * $macro_halo + $middle_channel + $width(slice_memory)}]
set core_width [expr {ceil($core_width / 0.48) * 0.48}]
set area_height [expr {($row_target + [blocked_area $core_width 1000.0]) / $core_width}]
set area_height [expr {($row_target + [blocked_area $core_width $area_height]) / $core_width}]
set stack_height [stack_height]
set derived_height [expr {ceil(max($area_height, $stack_height) / 3.78) * 3.78}]
puts [format "floorplan: %s arrangement, derived core %.2f x %.2f um (area needs %.0f um, west stack %.0f um)" $macro_arrangement $core_width $derived_height $area_height $stack_height]

# Take the stated outline. The derivation above only reports how the estimate
# compares, because the outline is one of the specification's limits.
lassign $partition_outline die_width die_height
set stated_width [expr {$die_width - 2 * $die_margin_x}]
set core_height [expr {$die_height - 2 * $die_margin_y}]
if {abs($stated_width - $core_width) > 0.005} {
  fail [format "the stated outline leaves a core %.2f um wide, the macros and channel need %.2f um" $stated_width $core_width]
}
if {$stack_height > $core_height} {
  fail [format "the west column needs %.0f um, more than the stated core's %.2f um" $stack_height $core_height]
}
puts [format "floorplan: stated outline %.2f x %.2f um, core %.2f x %.2f um, %+.2f um against the derived height" \
  $die_width $die_height $core_width $core_height [expr {$core_height - $derived_height}]]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

# Place each macro with its lower left corner on the site grid
foreach {role xy} [arrange $core_width $core_height] {
  lassign $xy x y
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48 + $die_margin_x}]
  set y [expr {floor($y / 3.78 + 1e-6) * 3.78 + $die_margin_y}]
  place_macro -macro_name [$macro($role) getName] -location [list $x $y] -orientation [orientation $role] -exact
  $macro($role) setPlacementStatus FIRM
  puts [format "floorplan: %-15s %-3s at (%.2f, %.2f)" $role [orientation $role] $x $y]
}
check_macros $macro_halo

# Remove the rows under the macros and their halos, the pin edges' wider ones last
proc cut_rows_box {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    set orient [$row getOrient]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set end_x [$box xMax]
    odb::dbRow_destroy $row
    set left [expr {($x0 - $origin_x) / $pitch}]
    if {$left >= 10} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $left $pitch
    }
    set start [expr {$origin_x + (($x1 - $origin_x + $pitch - 1) / $pitch) * $pitch}]
    set right [expr {($end_x - $start) / $pitch}]
    if {$right >= 10} {
      odb::dbRow_create $block ${name}_e $site $start $origin_y $orient HORIZONTAL $right $pitch
    }
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach role [array names macro] {
  set box [$macro($role) getBBox]
  set extra [dbu $macro_pin_halo]
  if {[orientation $role] eq "R0"} {
    cut_rows_box [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - $extra}] [expr {[$box xMax] + [dbu $macro_halo]}] [$box yMin]
  } else {
    cut_rows_box [expr {[$box xMin] - [dbu $macro_halo]}] [$box yMax] [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + $extra}]
  }
}
set rows [row_area]
puts [format "floorplan: rows %.0f um2, projected final utilization %.1f%%" $rows [expr {100.0 * $final_area / $rows}]]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signal routing stays at or below Metal5
set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $min_routing_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_routing_layer] getRoutingLevel]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place the signal pins in two bands from the south-east corner, each group in
# its listed order
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set placed {}
foreach {side layer pitch patterns} $pin_sides {
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]] {
      if {[lsearch -exact $ordered $name] < 0 && [lsearch -exact $placed $name] < 0} {
        lappend ordered $name
      }
    }
  }
  if {$side eq "east"} {
    set first [expr {ceil(($die_margin_y + $pin_corner_offset) / 0.42) * 0.42}]
  } else {
    set first [expr {floor(($die_width - $die_margin_x - $pin_corner_offset) / 0.48) * 0.48}]
  }
  set position $first
  foreach name $ordered {
    if {$side eq "east"} {
      place_pin -pin_name $name -layer $layer -location [list $die_width $position] -pin_size {0.8 0.2} -force_to_die_boundary
      set position [expr {$position + $pitch}]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size {0.2 0.8} -force_to_die_boundary
      set position [expr {$position - $pitch}]
    }
    lappend placed $name
  }
  set last [expr {$side eq "east" ? $position - $pitch : $position + $pitch}]
  set band($side) [list [expr {min($first, $last)}] [expr {max($first, $last)}]]
  puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um" [llength $ordered] $side {*}$band($side)]
}
foreach name $ports {
  if {[lsearch -exact $placed $name] < 0} {
    fail "port $name is in no pin group"
  }
}

# Keep the east band below the slice memory and the south band east of the
# macros on the south edge, with the pin edge's halo in front of each
if {[lindex $band(east) 1] > [um [[$macro(slice_memory) getBBox] yMin]] - $macro_pin_halo} {
  fail "east pin band reaches the slice memory"
}
foreach role {refl_map class_table} {
  set box [$macro($role) getBBox]
  if {[um [$box yMin]] - $die_margin_y < $pin_band_depth && [lindex $band(south) 0] < [um [$box xMax]] + $macro_pin_halo} {
    fail "south pin band reaches the $role"
  }
}

# Find the register behind each ring pin, through buffers
array set is_register {}
foreach cell [all_registers -cells] {
  set is_register([get_full_name $cell]) 1
}
proc ring_register {net direction} {
  global is_register
  for {set depth 0} {$depth < 8} {incr depth} {
    set found {}
    foreach iterm [$net getITerms] {
      if {($direction eq "in") == [$iterm isInputSignal]} {
        lappend found [$iterm getInst]
      }
    }
    if {[llength $found] != 1} {
      return ""
    }
    set inst [lindex $found 0]
    if {[info exists is_register([string map {\\ {}} [$inst getName]])]} {
      return $inst
    }
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return ""
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] == ($direction eq "in") && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Fix each ring register in the rows beside its pin, filling each row from the
# core's east edge inward with a site between cells, sized for its scan twin.
# The placer otherwise pulls them up to 500 um into the logic they feed, out of
# the 200 um pin band that the ring hop's port budget assumes.
#
# Each register also gets its port cell fixed just inside it in the same row,
# since the strip along the pins is then too full for the placer or the ECO to
# put one near: a ring input gets the delay cell that hold repair gave every
# ring input on two rebuilds, and a ring output gets its port buffer, marked
# so that buffer_ports adds no second one. Left to the placer and the ECO,
# these cells landed 60 to 90 um inside the core and the paths through them
# ran up to 224.5 um.
set core [$block getCoreArea]
set site [dbu 0.48]
set ring_count 0
set ring_farthest 0.0
set port_cell(in) sg13g2_dlygate4sd3_1
set port_cell(out) sg13g2_buf_4
foreach direction {in out} {
  set port_width($direction) [expr {(([[[ord::get_db] findMaster $port_cell($direction)] getWidth] + $site - 1) / $site + 1) * $site}]
}

# Place a cell at the row's free end, in the row's orientation, fixed
proc fix_in_row {inst row} {
  global row_free site
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_free([$row getName]) + $site}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# The one driver on a net
proc net_driver {net} {
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [$iterm getInst]
    }
  }
  return $found
}

set port_count 0
foreach name [lsort -dictionary [lsearch -all -inline -regexp $ports {^ring_(east|west)_(in|out)\[\d+\]$}]] {
  set bterm [$block findBTerm $name]
  regexp {_(in|out)\[} $name -> direction
  set inst [ring_register [$bterm getNet] $direction]
  if {$inst eq ""} {
    fail "ring pin [$bterm getName] meets no single register"
  }
  set cell_width [[$inst getMaster] getWidth]
  if {[regexp {^sg13g2_(df\w+)$} [[$inst getMaster] getName] -> base] && [[ord::get_db] findMaster sg13g2_s$base] ne "NULL"} {
    set cell_width [[[ord::get_db] findMaster sg13g2_s$base] getWidth]
  }
  set cell_width [expr {(($cell_width + $site - 1) / $site + 1) * $site}]
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set chosen ""
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] != [$core xMax]} continue
    set row_name [$row getName]
    if {![info exists row_free($row_name)]} {
      set row_free($row_name) [$rbox xMax]
    }
    if {$row_free($row_name) - $cell_width - $port_width($direction) < [$rbox xMin]} continue
    set distance [expr {abs(([$rbox yMin] + [$rbox yMax]) / 2 - $pin_y) + [$rbox xMax] - $row_free($row_name) + $cell_width}]
    if {$chosen eq "" || $distance < $best} {
      set chosen $row
      set best $distance
    }
  }
  if {$chosen eq ""} {
    fail "no row beside ring pin [$bterm getName]"
  }
  set row_name [$chosen getName]
  set row_free($row_name) [expr {$row_free($row_name) - $cell_width}]
  fix_in_row $inst $chosen

  # The port cell: in front of the register's D pin for an input, between
  # its Q pin and the port for an output
  set row_free($row_name) [expr {$row_free($row_name) - $port_width($direction)}]
  set cell_name ring_port_$ring_count
  set location [list [um [expr {$row_free($row_name) + $site}]] [um [[$chosen getBBox] yMin]]]
  if {$direction eq "in"} {
    set d_pin [get_pins [string map {\\ {}} [$inst getName]]/D]
    insert_buffer -buffer_cell $port_cell(in) -load_pins $d_pin -buffer_name $cell_name -net_name ${cell_name}_net -location $location
    set cell [net_driver [[$inst findITerm D] getNet]]
  } else {
    insert_buffer -buffer_cell $port_cell(out) -net [get_nets [[$bterm getNet] getName]] -buffer_name $cell_name \
      -net_name ${cell_name}_net -location $location
    set cell [net_driver [$bterm getNet]]
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
  # insert_buffer adds the instance's hierarchy and a number to the name, so
  # check the cell that it found by its master
  if {$cell eq "" || [[$cell getMaster] getName] ne $port_cell($direction)} {
    fail "no $port_cell($direction) at ring pin $name"
  }
  fix_in_row $cell $chosen
  incr port_count
  incr ring_count
  set ring_farthest [expr {max($ring_farthest, [um $best])}]
}
puts [format "floorplan: %d ring registers fixed beside their pins, the farthest %.1f um away, and %d port cells beside them" \
  $ring_count $ring_farthest $port_count]

save_stage $build_dir/2_floorplan.odb
