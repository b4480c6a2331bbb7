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
repair_timing -hold -hold_margin $hold_margin -verbose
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
set added [count_named {hold clkbuf clkload delaybuf clksplit clkslew rebuffer split}]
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
