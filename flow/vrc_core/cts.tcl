# Top-level clock tree, repair and partition pin protection

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/vrc_core/settings.tcl
source $::env(FLOW_DIR)/vrc_core/backend.tcl
source $::env(FLOW_DIR)/vrc_core/protect.tcl
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/vrc_core/supply_reach.tcl

load_stage $build_dir/3_place.odb
read_flow_constraints
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Release the units' placement regions. Every unit is placed by now, and the
# legalizer keeps cells that join no group, as the tree, repair and diode cells
# do, out of every region, which covers nearly every row of the cross.
set regions 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr regions
}
puts "cts: $regions placement regions released"

# Buffer the nets that placement left unrepaired because the constraints
# hold them constant, scan_en above all, which reaches every flop
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_length
detailed_placement

# Drive the partitions' reset pins from a buffer of their own on the reset
# synchroniser's output. Placement's repair hangs them anywhere on the reset's
# fanout tree, up to nine buffers deep, and in shift, where test_mode bypasses
# the synchroniser, the path from rst_n to these pins has 5.933 ns, which no
# constraint of the flow's functional mode holds.
set reset_pins {}
foreach partition [block_macros] {
  lappend reset_pins [$partition findITerm $partition_reset_pin]
}
set net [[lindex $reset_pins 0] getNet]
for {set depth 0} {$depth < 16} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
if {$driver eq "" || ![string match u_main_reset_sync/* [$driver getName]]} {
  fail "the partitions' reset pins trace back to [expr {$driver eq "" ? "no driver" : [$driver getName]}], not the reset synchroniser"
}
set reset_net [odb::dbNet_create $block partition_reset_net]
set reset_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $partition_reset_buffer] partition_reset]
[$reset_buffer findITerm A] connect $net
[$reset_buffer findITerm X] connect $reset_net
lassign [$driver getLocation] x y
$reset_buffer setLocation $x $y
$reset_buffer setPlacementStatus PLACED
set old_nets {}
foreach iterm $reset_pins {
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $reset_net
}

# Remove the fanout buffers that drove only those pins
set removed 0
while {[llength $old_nets] > 0} {
  set old_net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$old_net eq "NULL"} continue
  set sinks 0
  set source ""
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0 || [llength [$old_net getBTerms]] > 0 || $source eq ""} continue
  if {![string match sg13g2_buf* [[$source getMaster] getName]]} continue
  lappend old_nets [[[$source findITerm A] getNet] getName]
  odb::dbInst_destroy $source
  odb::dbNet_destroy $old_net
  incr removed
}
global_connect
puts "cts: [llength $reset_pins] partition reset pins driven from [$driver getName] through their own buffer, $removed fanout buffers removed"
detailed_placement

# Read the clock insertion delay that the partition's view gives at its clock pin
proc view_clock_latency {lib pin} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    fail "$lib has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $body -> value($kind)]} {
      fail "$lib gives no scalar ${kind}_clock_tree_path on $pin"
    }
  }
  return [list $value(min) $value(max)]
}
foreach corner {slow fast} {
  set lib [lsearch -inline -glob $::env(EXTRA_LIBS_[string toupper $corner]) *${partition_master}_$corner.lib]
  if {$lib eq ""} {
    fail "no $corner view of $partition_master"
  }
  set view_latency($corner) [view_clock_latency $lib $partition_clock_pin]
  puts [format "cts: %s view, clock %s to its registers %.3f to %.3f ns" $corner $partition_clock_pin {*}$view_latency($corner)]
}

# Balance the partitions' clock pins against the latency in their view. A view
# of a partition timed with ideal clocks gives no latency to its nearest
# register, and its arcs assume none, so its pins are then balanced with the
# top's registers instead.
set cts_options {}
if {[lindex $view_latency(slow) 0] == 0.0} {
  lappend cts_options -no_insertion_delay
  puts "cts: the partition view has ideal clocks, so the tree takes no insertion delay from it"
}

# Feed the registers on clk on each side of the vertical arm from a root buffer
# of their own at the horizontal arm's inner end, so that no branch of the tree
# serves two arms. The tree builder cuts its region in halves, and the first
# cut runs down the vertical arm: in release 1.5's first run a buffer that it
# put in the west arm, 890 um from the vertical arm, fed the south arm's pixel
# port registers over a 1,103 um net, and the slew repeaters on it clocked
# them 0.67 ns after the top's mean, over the 0.5 ns that sign-off allows a
# port register.
set west_edge ""
set east_edge ""
set south_edge ""
set north_edge ""
set core_box [$block getCoreArea]
set core_middle_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set core_middle_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
foreach partition [block_macros] {
  set box [$partition getBBox]
  if {[$box xMax] < $core_middle_x} {
    set west_edge [expr {$west_edge eq "" ? [$box xMax] : max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {$east_edge eq "" ? [$box xMin] : min($east_edge, [$box xMin])}]
  }
  if {[$box yMax] < $core_middle_y} {
    set south_edge [expr {$south_edge eq "" ? [$box yMax] : max($south_edge, [$box yMax])}]
  } else {
    set north_edge [expr {$north_edge eq "" ? [$box yMin] : min($north_edge, [$box yMin])}]
  }
}
if {$west_edge eq "" || $east_edge eq "" || $south_edge eq "" || $north_edge eq ""} {
  fail "the partitions do not enclose a cross"
}
set clock_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]] getNet]
set root_width [[[ord::get_db] findMaster $cts_root_buffer] getWidth]
set arm_y [expr {($south_edge + $north_edge) / 2}]
foreach side {west east} {
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    if {($side eq "west" && $x < $west_edge) || ($side eq "east" && $x > $east_edge)} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} continue
  set arm_net [odb::dbNet_create $block clk_arm_$side]
  $arm_net setSigType CLOCK
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clk_arm_root_$side]
  [$root findITerm A] connect $clock_net
  [$root findITerm X] connect $arm_net
  set x [expr {$side eq "west" ? $west_edge - $root_width - [dbu 2.0] : $east_edge + [dbu 2.0]}]
  $root setLocation $x $arm_y
  $root setPlacementStatus PLACED
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $arm_net
  }
  puts [format "cts: %s arm, %d sinks of clk fed from a root at (%.0f, %.0f) um" $side [llength $sinks] [um $x] [um $arm_y]]
}
global_connect
detailed_placement

# Build the trees of clk and cfg_clk. The trunk's default non-default rule
# stopped incremental global routing in the repair that follows (GRT-0183,
# heap underflow on a net of the insertion delay chain), so none is applied.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets -apply_ndr none {*}$cts_options
puts "cts: [split_clock_fanout $max_fanout $clock_split_buffer] buffers split clock nets over a fanout of $max_fanout"

# Legalize the tree, then read the constraints again so that port delays
# count from the registers' mean clock arrival
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints

# Repair the clock pins over the constraints' transition limit, less a margin
repair_clock_slew [expr {[clock_slew_limit] * (1 - $clock_slew_margin / 100.0)}] \
  [concat $cts_buffers $cts_root_buffer] -placement
place_near_rail_feeds $feed_reach_cells $feed_reach
detailed_placement
estimate_parasitics -placement

# Clock the frame register read's capture registers no earlier than its launch registers
#
# The tree builder balances the top's registers only coarsely, and in release 1.3 it clocked the capture
# registers 0.46 ns ahead of the launch registers on the one path that crosses both arms in a cycle. Each leaf
# net of the capture registers gets buffers in front of them, one at a time, until their slow-corner arrival
# reaches the latest launch arrival or the stage limit.
proc register_clock_pins {pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  if {[llength $pins] == 0} {
    fail "no register matches $pattern"
  }
  return $pins
}
set launch_arrival 0.0
foreach pin [register_clock_pins $capture_skew_launch] {
  set launch_arrival [expr {max($launch_arrival, [lindex [clock_arrival $pin] 0])}]
}
set skew_buffers 0
for {set stage 0} {$stage < $capture_skew_stages} {incr stage} {
  set early {}
  foreach pin [register_clock_pins $capture_skew_capture] {
    set arrival [lindex [clock_arrival $pin] 0]
    if {$arrival < $launch_arrival - $capture_skew_tolerance} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {[dict size $early] == 0} break
  dict for {net pins} $early {
    set x_sum 0.0
    set y_sum 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    insert_buffer -buffer_cell $capture_skew_buffer -load_pins $pins -buffer_name capture_skew_$skew_buffers \
      -net_name clknet_capture_skew_$skew_buffers \
      -location [list [um [expr {$x_sum / [llength $pins]}]] [um [expr {$y_sum / [llength $pins]}]]]
    incr skew_buffers
  }
  detailed_placement
  estimate_parasitics -placement
}
set capture_arrival {}
foreach pin [register_clock_pins $capture_skew_capture] {
  lappend capture_arrival [lindex [clock_arrival $pin] 0]
}
puts [format "cts: frame register read, %d skew buffers, launch clock %.3f ns, capture clock %.3f to %.3f ns at the slow corner" \
  $skew_buffers $launch_arrival [tcl::mathfunc::min {*}$capture_arrival] [tcl::mathfunc::max {*}$capture_arrival]]

# Compare the partitions' registers, at the clock pin plus the view's latency,
# with the mean clock arrival at the top's own registers on clk
set registers {}
foreach cell [all_registers -clock [get_clocks $partition_clock_pin] -edge_triggered] {
  if {[get_property $cell ref_name] ne $partition_master} {
    lappend registers [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  }
}
set slow_sum 0.0
set fast_sum 0.0
foreach pin $registers {
  lassign [clock_arrival $pin] slow fast
  set slow_sum [expr {$slow_sum + $slow}]
  set fast_sum [expr {$fast_sum + $fast}]
}
set mean(slow) [expr {$slow_sum / [llength $registers]}]
set mean(fast) [expr {$fast_sum / [llength $registers]}]
puts [format "cts: %d top registers on %s, mean clock arrival slow %.3f fast %.3f ns" \
  [llength $registers] $partition_clock_pin $mean(slow) $mean(fast)]
foreach partition [block_macros] {
  set name [$partition getName]
  lassign [clock_arrival [get_pins $name/$partition_clock_pin]] at_pin(slow) at_pin(fast)
  set line [format "cts: %-8s clock pin slow %.3f fast %.3f ns, its registers against the top's mean:" $name $at_pin(slow) $at_pin(fast)]
  foreach corner {slow fast} {
    lassign $view_latency($corner) early late
    append line [format " %s %+.3f to %+.3f" $corner \
      [expr {$at_pin($corner) + $early - $mean($corner)}] [expr {$at_pin($corner) + $late - $mean($corner)}]]
  }
  puts $line
}
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_stage_timing "tree, before repair" $build_dir/4_cts_before

# Buffer each partition output whose loads lie farther than the reach below
# from its pin, or that has more loads than the fanout limit. The partition
# drives its pins from small cells (about 4 kOhm) and repair_timing and
# repair_design leave a net that a block drives as it is, while the drain bus
# and the scan outputs run 0.7 to 1.8 mm across the top and each table valid
# gates 32 bits of its partition's read-back.
set output_buffer [[ord::get_db] findMaster $partition_output_buffer]
set reach [dbu $partition_output_reach]
set buffered 0
foreach partition [block_macros] {
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set far 0
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$far <= $reach && $loads <= $partition_output_fanout} continue
    lassign [outside_partition $box $x $y [$output_buffer getWidth] [$output_buffer getHeight]] x y
    insert_buffer -buffer_cell $partition_output_buffer -net [get_nets -of_objects [get_pins [$partition getName]/[[$iterm getMTerm] getName]]] \
      -location [list [um $x] [um $y]] -buffer_name partition_output_$buffered
    incr buffered
  }
}
puts "cts: $buffered partition outputs buffered at the pin"
detailed_placement
estimate_parasitics -placement
report_stage_timing "tree, partition outputs buffered" $build_dir/4_cts_buffered

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement

# Put a diode beside each partition input pin and beside each gate that a
# partition drives, and legalize them
puts "cts: [protect_partition_pins] diodes at partition pins and at the gates that partitions drive"
global_connect
detailed_placement

# The legalizations of this stage can move a spare cluster's cells, and with
# them the point from which the spare check finds the nearest register
rejoin_spare_clocks $cts_cluster_size
utl::teeStringBegin
check_placement -verbose
set log [utl::teeStringEnd]
if {[regexp {DPL-0[0-9]+.*(violation|overlap|not placed)} $log]} {
  fail "placement is not legal after the tree"
}
check_supply_pins

# Report timing, the added cells and the area
estimate_parasitics -placement
report_stage_timing "tree, repaired" $build_dir/4_cts
set added [count_named {clkbuf clkload delaybuf clkslew capture_skew hold rebuffer split partition_output partition_diode}]
puts "cts: cells added [join [lmap {prefix count} $added {format "%s %d" $prefix $count}] {, }]"
puts [format "cts: cell area %.0f um2, row utilization %.1f%%" [cell_area] [expr {100.0 * [cell_area] / [row_area]}]]
report_spares cts

save_stage $build_dir/4_cts.odb
