# Clock tree and post-tree timing repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/backend.tcl
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/reset_tree.tcl

load_stage $build_dir/3_place.odb
free_scan_enable
set block [ord::get_db_block]
set_dont_use $dont_use_cells

proc new_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Check that every clock gate's test enable comes from scan_en
set scan_enable [$block findBTerm scan_en]
set gates {}
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {$test_enable eq "NULL" || [$inst findITerm GCLK] eq "NULL"} continue
  set net [$test_enable getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[lsearch [$net getBTerms] $scan_enable] >= 0} break
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || [lsearch [$net getBTerms] $scan_enable] < 0} {
    fail "clock gate [$inst getName] has its test enable off scan_en"
  }
  lappend gates $inst
}
puts "scan: [llength $gates] clock gates take their test enable from scan_en"

# Buffer scan_en and the other nets that placement left over their limits.
# Placement repaired under the SDC's case analysis, which holds scan_en
# constant and so leaves its 4,400 loads on one net.
estimate_parasitics -placement
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
detailed_placement

# Find the clock port's net and the SRAM clock pins on it
set clock_ports [get_property [lindex [all_clocks] 0] sources]
set port_net [[$block findBTerm [get_full_name [lindex $clock_ports 0]]] getNet]
set x_sum 0
set y_sum 0
set loads 0
set macro_clocks {}
foreach iterm [$port_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
  incr loads
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] in $macro_clock_masters} {
    dict lappend macro_clocks [$inst getName] $iterm
  }
}

# Give the SRAMs a tree of their own, rooted at the centre of the clock's loads
if {[dict size $macro_clocks] > 0} {
  set macro_net [new_clock_net macro_clk]
  set macro_root [new_buffer $macro_clock_root_buffer macro_clk_root $port_net $macro_net \
    [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]]
  dict for {name iterms} $macro_clocks {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $macro_net
    }
  }
  puts "cts: [dict size $macro_clocks] SRAMs clocked from their own tree"
}

# Feed each strip of rows between two stacked macros from a root buffer just
# outside its open end, for every clock net whose driver lies outside the
# strip. A strip opens on one side only, because Metal1 to Metal4 cannot cross
# a macro, and a tree that reaches it over the macros detours around the
# stack (up to 0.6 ns late at global route).
proc macro_strips {max_height} {
  set core [[ord::get_db_block] getCoreArea]
  set strips {}
  foreach lower [block_macros] {
    set low [$lower getBBox]
    set nearest ""
    foreach upper [block_macros] {
      set high [$upper getBBox]
      if {[$high yMin] < [$low yMax] || [$high xMin] >= [$low xMax] || [$high xMax] <= [$low xMin]} continue
      if {$nearest eq "" || [$high yMin] < [$nearest yMin]} {
        set nearest $high
      }
    }
    if {$nearest eq "" || [$nearest yMin] - [$low yMax] > [dbu $max_height]} continue
    set x0 [expr {max([$low xMin], [$nearest xMin])}]
    set x1 [expr {min([$low xMax], [$nearest xMax])}]
    set open_east [expr {[$core xMax] - $x1 > $x0 - [$core xMin]}]
    set outer [expr {$open_east ? max([$low xMax], [$nearest xMax]) : min([$low xMin], [$nearest xMin])}]
    lappend strips [list $x0 [$low yMax] $x1 [$nearest yMin] $open_east $outer]
  }
  return $strips
}
proc inside {iterm box} {
  lassign [$iterm getAvgXY] found x y
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}
set clock_nets [list $port_net]
foreach gate $gates {
  lappend clock_nets [[$gate findITerm GCLK] getNet]
}
set strip_count 0
foreach strip [macro_strips $clock_strip_height] {
  lassign $strip x0 y0 x1 y1 open_east outer
  foreach net $clock_nets {
    set driver [driver_of $net]
    if {$driver ne "" && [inside [$driver findITerm GCLK] [lrange $strip 0 3]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [inside $iterm [lrange $strip 0 3]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 0} continue
    set strip_net [new_clock_net clk_strip_$strip_count]
    set width [[[ord::get_db] findMaster $cts_root_buffer] getWidth]
    set x [expr {$open_east ? $outer + [dbu $macro_halo] : $outer - [dbu $macro_halo] - $width}]
    new_buffer $cts_root_buffer clk_strip_root_$strip_count $net $strip_net $x [expr {($y0 + $y1) / 2}]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $strip_net
    }
    puts [format "cts: strip %d, (%.0f, %.0f) to (%.0f, %.0f) um, %d sinks of %s fed from its %s end" $strip_count \
      [um $x0] [um $y0] [um $x1] [um $y1] [llength $sinks] [$net getName] [expr {$open_east ? "east" : "west"}]]
    incr strip_count
  }
}

# Build the tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets

# Take the SRAM tree's root back onto the clock port, removing the buffers that
# the tree builder put ahead of it alone to balance it with the registers, so
# that the SRAMs are clocked ahead of the registers next to them
if {[dict size $macro_clocks] > 0} {
  set removed {}
  set net [[$macro_root findITerm A] getNet]
  while {$net ne $port_net && [llength [$net getITerms]] == 2} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} break
    lappend removed $driver
    set net [[$driver findITerm A] getNet]
  }
  [$macro_root findITerm A] disconnect
  [$macro_root findITerm A] connect $port_net
  foreach inst $removed {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "cts: SRAM tree root on the clock port, [llength $removed] balancing buffers removed ahead of it"
}

# Split the clock nets that the tree builder left over the fanout limit
puts "cts: [split_clock_fanout $max_fanout $clock_split_buffer] buffers split clock nets over a fanout of $max_fanout"

# Drive the clock port's net, which runs from the pin to the tree's roots,
# from a buffer beside the pin
set port [$block findBTerm [get_full_name [lindex $clock_ports 0]]]
set core [$block getCoreArea]
set x [expr {min(max([[$port getBBox] xMin], [$core xMin]), [$core xMax] - [dbu 10])}]
set y [expr {min(max([[$port getBBox] yMin], [$core yMin]), [$core yMax] - [dbu 10])}]
insert_buffer -buffer_cell $cts_root_buffer -net [$port_net getName] -buffer_name clk_port_buffer \
  -net_name clk_tree -location [list [um $x] [um $y]]

# Legalize the tree, then read the constraints again so that port delays
# count from the registers' mean clock arrival
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints

# Drive every SRAM clock pin from the largest clock buffer. Its route detours
# around the macros, whose Metal1 to Metal4 it cannot cross, so placement
# underestimates it: one class table pin read under 0.25 ns at placement and
# 0.435 ns extracted.
set upsized 0
dict for {name iterms} $macro_clocks {
  foreach iterm $iterms {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || [[$driver getMaster] getName] ni $cts_buffers} continue
    replace_cell [$driver getName] $cts_root_buffer
    incr upsized
  }
}
puts "cts: $upsized SRAM clock drivers upsized to $cts_root_buffer"

# Repair the clock pins over the constraints' transition limit, less a margin
estimate_parasitics -placement
repair_clock_slew [expr {[clock_slew_limit] * (1 - $clock_slew_margin / 100.0)}] \
  [concat $cts_buffers $cts_root_buffer] -placement

# Bring every root on the port buffer's net behind the repeater that the slew
# repair put there. It drives only the far roots, and the near one left ahead
# of it was clocked 0.1 ns early at the fast corner, so that every path from
# it into a gated branch or an SRAM took hold cells.
set port_buffer [$block findInst [get_full_name [get_cells clk_port_buffer*]]]
set port_buffer_net [[$port_buffer findITerm X] getNet]
set repeater ""
foreach iterm [$port_buffer_net getITerms] {
  if {[$iterm isInputSignal] && [string match clkslew_* [[$iterm getInst] getName]]} {
    set repeater [$iterm getInst]
  }
}
if {$repeater ne ""} {
  set repeater_net [[$repeater findITerm X] getNet]
  foreach iterm [$port_buffer_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $repeater} continue
    puts "cts: [[$iterm getInst] getName] moved behind the port repeater [$repeater getName]"
    $iterm disconnect
    $iterm connect $repeater_net
  }
}
detailed_placement
estimate_parasitics -placement

# Register clock pins below a clock net, through clock buffers and gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set output [$inst findITerm GCLK]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$output getNet]]
    } elseif {[$inst findITerm CLK] eq $iterm} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Nearest clock gate or strip root above a clock pin, or "port"
proc clock_branch {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
      return port
    }
    if {[$driver findITerm GCLK] ne "NULL" || [string match clk_strip_root* [$driver getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
  }
  return port
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Mean early clock arrival at the fast corner
proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_min_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc branch_offsets {branches mean} {
  set offsets {}
  dict for {name iterms} $branches {
    dict set offsets $name [expr {[mean_arrival $iterms] - $mean}]
  }
  return $offsets
}

proc delay_buffers {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match delaybuf_* [lindex [split [$inst getName] /] end]]} {
      lappend delays $inst
    }
  }
  return $delays
}

# Measure each branch's arrival and the tree builder's delay step
set register_clocks [clock_sinks [$port getNet]]
set branches {}
foreach iterm $register_clocks {
  dict lappend branches [clock_branch $iterm] $iterm
}
set before [branch_offsets $branches [mean_arrival $register_clocks]]
set delays [delay_buffers]
set delay_master [[[lindex $delays 0] getMaster] getName]
set step [expr {([mean_arrival [lmap inst $delays {$inst findITerm X}]] - \
  [mean_arrival [lmap inst $delays {$inst findITerm A}]])}]
puts [format "cts: %d branches, %d delay buffers of %.3f ns at the fast corner" [dict size $branches] [llength $delays] $step]

# Take out the delay buffer nearest the root whose branches all arrive late
# by more than most of its delay, one at a time. The tree builder balanced
# the latencies before the slew repair, which moved some branches by a step.
set removed 0
while {1} {
  set mean [mean_arrival $register_clocks]
  set best ""
  set best_size 0
  foreach inst [delay_buffers] {
    set below [clock_sinks [[$inst findITerm X] getNet]]
    set groups {}
    foreach iterm $below {
      dict lappend groups [clock_branch $iterm] $iterm
    }
    set lateness [tcl::mathfunc::min {*}[dict values [branch_offsets $groups $mean]]]
    if {$lateness > 0.6 * $step && [llength $below] > $best_size} {
      set best $inst
      set best_size [llength $below]
    }
  }
  if {$best eq ""} break
  puts "cts: [$best getName] taken out ahead of $best_size late clock pins"
  set input [[$best findITerm A] getNet]
  set output [[$best findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $best} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $best
  odb::dbNet_destroy $output
  estimate_parasitics -placement
  incr removed
}

# Put delay buffers ahead of each clock gate whose branch arrives early
set inserted 0
foreach gate $gates {
  set name [$gate getName]
  if {![dict exists $branches $name]} continue
  set offset [dict get [branch_offsets [dict create $name [dict get $branches $name]] \
    [mean_arrival $register_clocks]] $name]
  if {$offset > -0.6 * $step} continue
  set clock [$gate findITerm CLK]
  lassign [$clock getAvgXY] found x y
  set count [expr {max(1, round(-$offset / $step))}]
  for {set index 0} {$index < $count} {incr index} {
    set net [new_clock_net clknet_delay_$inserted]
    new_buffer $delay_master clkdelay_$inserted [$clock getNet] $net $x $y
    $clock disconnect
    $clock connect $net
    incr inserted
  }
  puts [format "cts: %s arrives %.3f ns early, %d delay buffers put ahead of it" $name [expr {-$offset}] $count]
  estimate_parasitics -placement
}

# Trim each group of branches left more than a fifth of a step to one side of
# the mean by resizing the delay buffer nearest the root above them alone,
# to the size that brings them closest to the mean
set resized 0
foreach inst [lsort -command {apply {{a b} {
    expr {[llength [clock_sinks [[$b findITerm X] getNet]]] - [llength [clock_sinks [[$a findITerm X] getNet]]]}}}} \
    [delay_buffers]] {
  set groups {}
  foreach iterm [clock_sinks [[$inst findITerm X] getNet]] {
    dict lappend groups [clock_branch $iterm] $iterm
  }
  set offsets [dict values [branch_offsets $groups [mean_arrival $register_clocks]]]
  if {[tcl::mathfunc::max {*}$offsets] > -0.2 * $step && [tcl::mathfunc::min {*}$offsets] < 0.2 * $step} continue
  set original [[$inst getMaster] getName]
  set best $original
  set best_error 1e9
  foreach master [concat $cts_buffers $cts_root_buffer] {
    replace_cell [$inst getName] $master
    estimate_parasitics -placement
    set error 0.0
    dict for {name offset} [branch_offsets $groups [mean_arrival $register_clocks]] {
      set error [expr {$error + [llength [dict get $groups $name]] * $offset * $offset}]
    }
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  replace_cell [$inst getName] $best
  estimate_parasitics -placement
  if {$best ne $original} {
    puts "cts: [$inst getName] resized from $original to $best, ahead of [join [dict keys $groups] {, }]"
    incr resized
  }
}

# Report the balance
set after [branch_offsets $branches [mean_arrival $register_clocks]]
puts "cts: branch                                   clock pins  from the mean before  after"
dict for {name offset} $before {
  puts [format "cts: %-40s %4d  %+6.3f  %+6.3f" $name [llength [dict get $branches $name]] $offset [dict get $after $name]]
}
puts "cts: $removed delay buffers taken out, $inserted put ahead of early clock gates, $resized resized"

# Choose the registers to clock early. A candidate captures an input port
# through buffers alone (the set that scan stitching puts at the end of its
# chains) or misses the hold margin from an input port. Every port's minimum
# delay counts from the mean clock arrival, so that a register clocked at the
# mean keeps only its data path. The advance helps a candidate whose hold
# slack from its ports lies within the advance of the margin, and costs each
# path that it launches the same advance: a candidate is taken when its
# launched paths, other than scan links, keep the margin after the advance.
# One that does not stays on its branch, and hold repair serves its port.
read_flow_constraints
set candidates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![captures_input $inst]} continue
  dict set candidates [$inst getName] $inst
}
foreach path [find_timing_paths -from [all_inputs] -path_delay min -scenes fast -slack_max $hold_margin \
                -group_path_count 10000 -endpoint_path_count 1] {
  set pin [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$pin eq "NULL" || [[$pin getMTerm] getName] ni {D SCD}} continue
  dict set candidates [[$pin getInst] getName] [$pin getInst]
}
set window [expr {$hold_margin + $port_clock_advance}]
set port_clocks {}
set kept 0
set unneeded 0
dict for {name inst} $candidates {
  set clock [$inst findITerm CLK]
  if {[clock_branch $clock] ne "port"} continue
  set in_paths [find_timing_paths -from [all_inputs] -to [concat [sta_pin [$inst findITerm D]] [sta_pin [$inst findITerm SCD]]] -path_delay min -scenes fast \
    -group_path_count 1]
  if {[llength $in_paths] == 0 || [set in_slack [get_property [lindex $in_paths 0] slack]] >= $window} {
    incr unneeded
    continue
  }
  set out_slack 1e9
  foreach path [find_timing_paths -from [sta_pin $clock] -path_delay min -scenes fast -group_path_count 100 \
                  -endpoint_path_count 1] {
    if {[string match */SCD [get_full_name [get_property $path endpoint]]]} continue
    set out_slack [expr {min($out_slack, [get_property $path slack])}]
  }
  if {$out_slack < $window} {
    puts [format "cts: %s kept on its branch: %.3f ns of hold from its ports, %.3f ns on the paths it launches" \
      $name $in_slack $out_slack]
    incr kept
    continue
  }
  lappend port_clocks $clock
}
puts "cts: [dict size $candidates] candidates for the early tap, [llength $port_clocks] taken, $unneeded with hold to spare, $kept kept for the paths they launch"

# Take the release register as well, because its removal from the rst_n pin
# is an input port's hold check. Routing left it +0.03 ns on the first trial,
# and the ECO then put a hold cell on the pin.
if {[info exists reset_tree_groups]} {
  set release [reset_tree_release_register [dict get [reset_tree_network] source]]
  if {$release eq ""} {
    fail "the reset network has no release register"
  }
  set clock [[$release getInst] findITerm CLK]
  if {$clock ni $port_clocks} {
    lappend port_clocks $clock
  }
}

# Clock them ahead of the mean from a tap of their own on the free-running
# trunk, with its root at their centre. The tap is taken from the deepest net
# of their clock path that still has room for a load, through a delay buffer
# beside that net's driver so that the net's other loads keep their arrival,
# and more delay buffers are added down to the advance. Counted from the
# latest of them instead of their mean, the advance came to 0.096 ns, and
# the tap's early end then took 29 hold cells on the paths it launches.
if {[llength $port_clocks] > 0} {
  set x_sum 0
  set y_sum 0
  foreach iterm $port_clocks {
    lassign [$iterm getAvgXY] found x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set tap_points {}
  set net [[lindex $port_clocks 0] getNet]
  while {[set driver [driver_of $net]] ne "" && [$driver findITerm A] ne "NULL"} {
    set net [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] <= $max_fanout} {
      lappend tap_points $net
    }
  }
  set tap_net [new_clock_net clknet_port]
  set delay_net [new_clock_net clknet_port_delay_0]
  set tap_root [new_buffer $cts_root_buffer clkport_root $delay_net $tap_net \
    [expr {$x_sum / [llength $port_clocks]}] [expr {$y_sum / [llength $port_clocks]}]]
  foreach iterm $port_clocks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  set tap_head [new_buffer $delay_master clkport_delay_0 [lindex $tap_points 0] $delay_net 0 0]
  estimate_parasitics -placement
  split_clock_fanout $max_fanout $clock_split_buffer
  foreach net $tap_points {
    lassign [[driver_of $net] getLocation] x y
    $tap_head setLocation $x $y
    [$tap_head findITerm A] disconnect
    [$tap_head findITerm A] connect $net
    estimate_parasitics -placement
    set advance [expr {[mean_arrival $register_clocks] - [mean_arrival $port_clocks]}]
    if {$advance >= $port_clock_advance} break
  }
  set delays 1
  while {$advance - $step > $port_clock_advance} {
    set delay_net [new_clock_net clknet_port_delay_$delays]
    new_buffer $delay_master clkport_delay_$delays [[$tap_head findITerm A] getNet] $delay_net $x $y
    [$tap_head findITerm A] disconnect
    [$tap_head findITerm A] connect $delay_net
    estimate_parasitics -placement
    set advance [expr {[mean_arrival $register_clocks] - [mean_arrival $port_clocks]}]
    incr delays
  }

  # Size the tap's head, then its root, for the smallest advance that still
  # reaches the target within the slew target
  set slew_target [expr {[clock_slew_limit] * (1 - $clock_slew_margin / 100.0)}]
  foreach inst [list $tap_head $tap_root] {
    set best [[$inst getMaster] getName]
    set best_advance $advance
    foreach master $cts_buffers {
      replace_cell [$inst getName] $master
      estimate_parasitics -placement
      set advance [expr {[mean_arrival $register_clocks] - [mean_arrival $port_clocks]}]
      if {$advance >= $port_clock_advance && $advance < $best_advance && [lindex [worst_clock_slew] 0] <= $slew_target} {
        set best $master
        set best_advance $advance
      }
    }
    replace_cell [$inst getName] $best
    estimate_parasitics -placement
    set advance [expr {[mean_arrival $register_clocks] - [mean_arrival $port_clocks]}]
    puts [format "cts: %s sized to %s, %.3f ns ahead" [$inst getName] $best $advance]
  }
  puts [format "cts: %d registers on input ports clocked %.3f ns ahead of the mean, tapped from %s through %d delay buffers" \
    [llength $port_clocks] $advance [$net getName] $delays]
}
detailed_placement
estimate_parasitics -placement
lassign [worst_clock_slew] slew pin
puts [format "cts: worst clock pin slew %.3f ns at %s" $slew $pin]

# Read the constraints again, so that port delays count from the finished tree
read_flow_constraints

# Measure each SRAM's clock advance over the registers that drive its inputs
# and capture its outputs, and the slack on both sides of the SRAM
proc macro_neighbours {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell findITerm CLK] eq "NULL" || [[$cell getMaster] isBlock]} continue
      dict set registers [$cell getName] 1
    }
  }
  return [dict keys $registers]
}
if {[dict size $macro_clocks] > 0} {
  puts "cts: SRAM                                      advance slow  fast   read setup slow  input setup slow  input hold slow  fast"
  dict for {name iterms} $macro_clocks {
    set inst [$block findInst $name]
    set neighbours [macro_neighbours $inst]
    if {[llength $neighbours] == 0} {
      fail "SRAM $name has no register on its pins"
    }
    set slow_sum 0.0
    set fast_sum 0.0
    foreach register $neighbours {
      lassign [clock_arrival [get_pins $register/CLK]] slow fast
      set slow_sum [expr {$slow_sum + $slow}]
      set fast_sum [expr {$fast_sum + $fast}]
    }
    set clock_pins [lmap iterm $iterms {get_pins $name/[[$iterm getMTerm] getName]}]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ni $iterms} {
        lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
    lassign [clock_arrival [lindex $clock_pins 0]] macro_slow macro_fast
    set advance_slow [expr {$slow_sum / [llength $neighbours] - $macro_slow}]
    set advance_fast [expr {$fast_sum / [llength $neighbours] - $macro_fast}]
    set input_setup [worst_slack slow max -to $inputs]
    puts [format "cts: %-40s %6.3f %6.3f   %15s  %16s  %15s %5s" $name $advance_slow $advance_fast \
      [worst_slack slow max -from $clock_pins] $input_setup [worst_slack slow min -to $inputs] [worst_slack fast min -to $inputs]]
    if {$input_setup ne "none" && $input_setup < $macro_setup_margin} {
      fail "SRAM $name is clocked so far ahead that its inputs keep only $input_setup ns of setup"
    }
  }
}
report_clock_latency -scenes slow
report_clock_latency -scenes fast
if {[info exists reset_tree_groups]} {
  report_reset_tree "after the clock tree"
}
report_stage_timing "tree, before repair" $build_dir/4_cts_before

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
# Hold repair keeps the setup margin: on a trial it put a delay cell on the
# table read port, ahead of the register that needed it and of the address
# registers whose setup path was the partition's worst (+0.083 ns after).
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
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
global_connect
check_supply_pins

# Report timing, the repair cells and the area
estimate_parasitics -placement
report_stage_timing "tree, repaired" $build_dir/4_cts
set added [count_named {hold clkbuf clkload delaybuf clkdelay clkport clksplit clkslew rebuffer split}]
puts "cts: cells added [join [lmap {prefix count} $added {format "%s %d" $prefix $count}] {, }]"

# Compare the hold cells of each endpoint class with its budget
source $::env(FLOW_DIR)/../scripts/hold_classes.tcl
if {[lsort [dict keys $hold_cell_budgets]] ne [lsort $hold_class_names]} {
  fail "hold_cell_budgets names [dict keys $hold_cell_budgets], not the classes $hold_class_names"
}
set hold_counts [hold_classes $build_dir/4_cts_hold]
set classified [tcl::mathop::+ {*}[dict values $hold_counts]]
if {$classified != [dict get $added hold]} {
  fail "$classified hold cells classified of the [dict get $added hold] named hold"
}
dict for {class budget} $hold_cell_budgets {
  set count [dict get $hold_counts $class]
  puts [format "cts: hold cells, %-20s %4d of a budget of %d%s" [dict get $hold_class_titles $class] $count $budget \
    [expr {$count > $budget ? ", over" : ""}]]
}
if {[dict get $hold_counts reset] > 0} {
  fail "[dict get $hold_counts reset] hold cells on reset removal, listed in $build_dir/4_cts_hold_reset.txt"
}
puts [format "cts: cell area %.0f um2, row utilization %.1f%%" [cell_area] [expr {100.0 * [cell_area] / [row_area]}]]
report_spares cts

save_stage $build_dir/4_cts.odb
