# Post-route repair on extracted parasitics
#
# ECO_SOURCE names the routed stage that is read with its parasitics (default
# 5_route) and ECO_TARGET the stage written (default 5_eco). With
# ECO_SIZING_ONLY=1 the setup repair only resizes cells and swaps pins, so
# that it makes no net without parasitics: that round follows a first ECO,
# whose reroute can lengthen wires near the cells that it adds. With
# ECO_EXTRACT=1 the stage also writes its parasitics for such a round.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/backend.tcl
source $::env(FLOW_DIR)/reset_tree.tcl
source $::env(FLOW_DIR)/decap.tcl
source $::env(FLOW_DIR)/split_wires.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set source_stage [env_or ECO_SOURCE 5_route]
set target_stage [env_or ECO_TARGET 5_eco]
set sizing_only [env_or ECO_SIZING_ONLY 0]
set extract_after [env_or ECO_EXTRACT 0]
set target $build_dir/$target_stage

require_file $build_dir/$source_stage.odb
read_libraries
read_db $build_dir/$source_stage.odb
set block [ord::get_db_block]

# Time the routed layout as extracted, constraints read after the
# parasitics. The stage before extracts it: extraction in this session would
# drop the router's patches and leave wires that the router cannot read back.
foreach corner {slow fast} {
  require_file $build_dir/${source_stage}_$corner.spef
  read_spef -corner $corner $build_dir/${source_stage}_$corner.spef
}
set ::clock_tree_built 1
read_flow_constraints
set_dont_use $dont_use_cells
report_stage_timing "routed, before the ECO" ${target}_before

# Record every cell and every net's pins, to find what the repair touches
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
array set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins_before([$net getName]) [net_pins $net]
}

# Find the drivers over their slew or capacitance limits as extracted, each
# pin's own limit tightened by a margin for the search only, and put the far
# half of each such net's loads behind a buffer halfway to them, so that the
# driver keeps half the wire. A buffer at the far loads left the driver its
# whole wire, and one driver 310 fF against 300 at sign-off. One limit for
# every pin, the smallest cells' 0.3 pF, took 84 nets in the release 1.2 run
# whose drivers were within their own limits (0.6 to 2.4 pF), and their
# reroute lengthened the wires of a compositor path by 0.47 ns. The
# resizer's own repair is not used here: it sees no parasitics on the nets
# that it creates, and it takes antenna diodes for fanout. Partition pins
# stay on their nets, which carry their antenna diodes. A net whose one load
# is an SRAM pin, such as a hold cell's, gets its buffer beside the driver,
# since the macro's pin halo holds no rows and the legalizer would put a
# buffer at the pin anywhere.
set decap_before [record_decap]
remove_fillers
global_route -start_incremental
set electrical_share [expr {1 - $eco_electrical_margin / 100.0}]
sta::redirect_string_begin
report_check_types -max_capacitance -max_slew -max_count 100000
set log [sta::redirect_string_end]
set checked 0
set drivers {}
foreach {line pin limit value} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((?:VIOLATED|MET)\)} $log] {
  incr checked
  if {$value <= $limit * $electrical_share} continue

  # Find the pin through the timer, since the database escapes the brackets
  # of bus registers' names and would not find those by the reported name
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] == 1} {
    set iterm [sta::sta_to_db_pin $sta_pin]
    set net [$iterm getNet]
  } elseif {[set bterm [[ord::get_db_block] findBTerm $pin]] ne "NULL"} {
    set iterm ""
    set net [$bterm getNet]
  } else {
    fail "eco: $pin from the slew and capacitance report is neither a pin nor a port"
  }
  if {$iterm eq "" || ![$iterm isOutputSignal]} {
    set iterm ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      puts "eco: $pin at $value against $limit is on a net that no cell drives, left as it is"
      continue
    }
  }
  dict set drivers [$net getName] $iterm
}
if {$checked == 0} {
  fail "eco: no pin read from the slew and capacitance report"
}
puts "eco: [dict size $drivers] drivers over [expr {round($electrical_share * 100)}]% of a slew or capacitance limit, of $checked pins read"

# Add the clock nets over the constraints' clock-path transition limit, less
# the margin, since report_check_types leaves that limit out
set clock_target [expr {[clock_slew_limit] * (1 - $eco_electrical_margin / 100.0)}]
foreach row [clock_pins_over $clock_target] {
  set net [$block findNet [get_full_name [get_nets -of_objects [lindex $row 1]]]]
  if {$net eq "NULL" || [dict exists $drivers [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [$net getName] $iterm
      puts [format "eco: clock net %s at %.3f ns, over %.3f ns" [$net getName] [lindex $row 0] $clock_target]
    }
  }
}

set split 0
dict for {name driver} $drivers {
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [[$driver getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [$master getType] eq "CORE_ANTENNACELL"} continue
    if {[info exists partition_master] && [$master getName] eq $partition_master} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
  }
  if {[llength $loads] == 0} {
    puts "eco: $name drives only partition pins and diodes, left as it is"
    continue
  }
  if {[llength $loads] < 2} {
    set far $loads
  } else {
    set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  }

  # Give each buffer no more loads than the cells' fanout limit of 8, since a
  # partition pin may drive more
  for {set first 0} {$first < [llength $far]} {incr first 8} {
    set group [lrange $far $first [expr {$first + 7}]]
    set pins [lmap load $group {get_pins [[[lindex $load 3] getInst] getName]/[[[lindex $load 3] getMTerm] getName]}]
    if {[llength $loads] == 1 && [[[[lindex $loads 0 3] getInst] getMaster] isBlock]} {
      set x $driver_x
      set y $driver_y
    } else {
      set x [expr {($driver_x + [tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]) / 2}]
      set y [expr {($driver_y + [tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]) / 2}]
    }
    insert_buffer -buffer_cell $eco_buffer -load_pins $pins -buffer_name eco_split_$split \
      -net_name eco_net_$split -location [list [um $x] [um $y]]
    puts "eco: [llength $group] of [llength $loads] loads of [[$driver getInst] getName] put behind a buffer"
    incr split
  }
}

# Repair hold, then setup, on the extracted layout. The routes read up to
# 0.04 ns less hold at the fast corner than the global routes did. A level
# may keep its longest delay cells out of these residual repairs.
if {[info exists residual_hold_dont_use]} {
  set_dont_use $residual_hold_dont_use
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Repair setup. The resizer can stop on a net whose global route it cannot
# rebuild from the router's incremental state (RSZ-0074, "found route to 1
# pins, expected 4", in the top's ECO of one release 1.2 run, on a net that
# its own moves had changed). Run again, it stops on the same net at once,
# and keeping the net out of the repair does not help. The moves made until
# then stay, the stop is reported, and the stage goes on without timing the
# layout again, which would stop on the same net; the round after it (5_eco2)
# repairs what is left by sizing.
proc repair_setup_keeping_moves {options} {
  utl::teeStringBegin
  set failed [catch {repair_timing -setup {*}$options -verbose} message]
  set log [utl::teeStringEnd]
  if {!$failed} return
  if {![regexp {RSZ-0074} $message] ||
      ![regexp {Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} $log -> stuck]} {
    fail "eco: setup repair stopped: $message"
  }
  puts "eco: setup repair stopped on net $stuck (RSZ-0074), its moves kept"
}
set setup_options [list -setup_margin $eco_setup_margin -repair_tns 100]
if {$sizing_only} {
  lappend setup_options -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
repair_setup_keeping_moves $setup_options

# Give a diode to every partition pin that the repair moved onto a new net
if {[file exists $::env(FLOW_DIR)/$design/protect.tcl]} {
  source $::env(FLOW_DIR)/$design/protect.tcl
  puts "eco: [protect_partition_pins] diodes added at partition pins after the repair"
}

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute every net whose pins changed or whose cells were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && $cell_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![info exists cell_before([$inst getName])]} {
    incr added
  }
}
puts "eco: $added cells added, [dict size $touched] nets touched, $unrouted of them unrouted here"
if {$added == 0 && [dict size $touched] == 0} {
  # Nothing changed: keep the routes as they are, since a detailed route of
  # an unchanged layout still reruns its first passes. The decap goes back
  # where it was routed around, since new decap next to routed vias could
  # break Metal1 spacing.
  restore_decap $decap_before
  filler_placement $fill_cells
  check_placement
  global_connect
  save_stage $target.odb
  if {$extract_after} {
    write_corner_spefs $target {slow fast}
  }
  exit
}

# Place decap and fill again, route the changes, and protect them from antennas
global_route -end_incremental -congestion_report_file ${target}_congestion.rpt
place_decap $fill_cells
set route_options [list -output_drc ${target}_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1]
detailed_route {*}$route_options
for {set round 1} {$round <= $antenna_iterations} {incr round} {
  if {[check_antennas -report_file ${target}_antennas.rpt] == 0} break
  remove_fillers
  repair_antennas_around_reset_tree $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  place_decap $fill_cells
  detailed_route {*}$route_options
}
check_placement
global_connect
check_supply_pins
set antennas [check_antennas -report_file ${target}_antennas.rpt]
puts "eco: [detailed_route_num_drvs] router violations, $antennas antenna violations"
set named [count_named {hold ANTENNA}]
puts "eco: hold cells [dict get $named hold], antenna diodes [dict get $named ANTENNA]"
set decap [decap_counts]
puts "eco: [dict get $decap sg13g2_decap_8] sg13g2_decap_8, [dict get $decap sg13g2_decap_4] sg13g2_decap_4, [format %.3f [decap_nf $decap]] nF"

# Rewrite the wires that extraction would split
repair_split_wires $target.wires.odb

save_stage $target.odb

# Extract for a further round once the database is written, because
# extraction drops the router's patches
if {$extract_after} {
  write_corner_spefs $target {slow fast}
}
