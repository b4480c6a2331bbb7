# Metal-only change on a final database
#
# METAL_START names the release's final database and METAL_PATCH the patch in
# eco/. BUILD_DIR is the change's own folder, which receives final.odb,
# final.def, the netlist, the parasitics and the timing reports.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source $::env(FLOW_DIR)/$design/backend.tcl
source $::env(FLOW_DIR)/reset_tree.tcl
source $::env(FLOW_DIR)/split_wires.tcl

set start_odb $::env(METAL_START)
set patch_file $::env(METAL_PATCH)
require_file $start_odb
require_file $patch_file
file mkdir $build_dir

set ::step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  puts "metal: $name took [expr {$now - $::step_start}] s"
  set ::step_start $now
}

read_libraries
read_db $start_odb
set block [ord::get_db_block]
step_done "reading the start database"

# Record every cell and every net's pins
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [cell_state $inst]
}
array set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins_before([$net getName]) [net_pins $net]
}

# Start the incremental global route with the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
step_done "starting the incremental global route"

# Apply the patch
proc find_iterm {path line_number} {
  set split [string last / $path]
  set inst_name [string range $path 0 [expr {$split - 1}]]
  set pin_name [string range $path [expr {$split + 1}] end]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$split < 1 || $inst eq "NULL"} {
    fail "patch line $line_number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "patch line $line_number: $inst_name has no pin $pin_name"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fail "patch line $line_number: $path is a supply pin"
  }
  return $iterm
}

# Move a pin to a net, or leave it open. Spare cells and the clusters' tie
# nets are dont_touch, which the database enforces on their pins too, so each
# flag is lifted for the edit and set again: a spare in use still must not be
# resized, nor a tie net buffered.
proc touch_pin {iterm nets} {
  set objects [list [$iterm getInst]]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  lappend objects {*}$nets
  set kept [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  foreach net $nets {
    $iterm connect $net
  }
  foreach object $objects flag $kept {
    $object setDoNotTouch $flag
  }
}

set input [open $patch_file]
set patch_lines [split [read $input] "\n"]
close $input
set line_number 0
set edits 0
set patched_insts {}
foreach line $patch_lines {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    expect {
      if {[llength $words] != 3} {
        fail "patch line $line_number: expect takes an instance and its master"
      }
      lassign $words verb inst_name master
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        fail "patch line $line_number: the start database has no $master named $inst_name"
      }
    }
    net {
      if {[llength $words] != 3} {
        fail "patch line $line_number: net takes a net and the pins that it must hold"
      }
    }
    connect {
      if {[llength $words] != 3} {
        fail "patch line $line_number: connect takes a pin and a net"
      }
      lassign $words verb path net_name
      set iterm [find_iterm $path $line_number]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        fail "patch line $line_number: no net $net_name"
      }
      touch_pin $iterm [list $net]
      dict set patched_insts [[$iterm getInst] getName] 1
      incr edits
    }
    disconnect {
      if {[llength $words] != 2} {
        fail "patch line $line_number: disconnect takes a pin"
      }
      set iterm [find_iterm [lindex $words 1] $line_number]
      if {![$iterm isOutputSignal]} {
        fail "patch line $line_number: [lindex $words 1] is an input, which must stay on a net"
      }
      if {[$iterm getNet] eq "NULL"} {
        fail "patch line $line_number: [lindex $words 1] is already open"
      }
      touch_pin $iterm {}
      dict set patched_insts [[$iterm getInst] getName] 1
      incr edits
    }
    default {
      fail "patch line $line_number: unknown verb [lindex $words 0]"
    }
  }
}
if {$edits == 0} {
  fail "$patch_file changes no pin"
}
puts "metal: $edits pin edits from $patch_file"

# Check the patch's context lines that name a net's pins after the change
set line_number 0
foreach line $patch_lines {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {![string match "net *" $line]} continue
  lassign [regexp -all -inline {\S+} $line] verb net_name count
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getITerms]] != $count} {
    fail "patch line $line_number: $net_name does not hold $count pins after the patch"
  }
}

# Check that no cell was added, removed, resized or moved, so that the base
# layers stay as in the start database
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)] || $cell_before($name) ne [cell_state $inst]} {
    incr cells_changed
  }
}
if {$cells_changed > 0 || [llength [$block getInsts]] != [array size cell_before]} {
  fail "the patch changed $cells_changed cells, where only connections may change"
}

# Check every net that the patch changed: one driver at most, the fanout
# limit, and a patched cell's inputs all on nets
proc drivers_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name 1
  }
}
proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# A tie cell, which has no input, may drive any number of pins
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
    return 1
  }
  return 0
}

dict for {name unused} $touched {
  set net [$block findNet $name]
  if {[loads_of $net] > $max_fanout && ![tie_driven $net]} {
    fail "net $name drives [loads_of $net] pins after the patch, over the fanout limit of $max_fanout"
  }
  if {[drivers_of $net] > 1} {
    fail "net $name has [drivers_of $net] drivers after the patch"
  }
  if {[drivers_of $net] == 0 && [llength [$net getITerms]] > 0} {
    fail "net $name has loads and no driver after the patch"
  }
}
dict for {name unused} $patched_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    if {[$iterm getNet] eq "NULL" && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      fail "input $name/[$mterm getName] is open after the patch"
    }
  }
}
puts "metal: [dict size $touched] nets changed: [join [dict keys $touched] {, }]"
step_done "applying the patch"

# Unroute the changed nets and route them again. Fill and decap stay where
# they are: the nets' new routes run over them.
proc unroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
unroute [dict keys $touched]
global_route -end_incremental -congestion_report_file $build_dir/metal_congestion.rpt
step_done "global route of the changed nets"
set route_options [list -output_drc $build_dir/metal_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1]
detailed_route {*}$route_options
step_done "detailed route"

# Antenna violations on the changed nets
proc antenna_nets {report} {
  set count [check_antennas -report_file $report]
  set input [open $report]
  set text [read $input]
  close $input
  set nets [lsort -unique [regexp -all -inline -line {^Net:?\s+\S+} $text]]
  set nets [lmap entry $nets {lindex $entry 1}]
  if {$count > 0 && [llength $nets] == 0} {
    fail "check_antennas reports $count violations and $report names no net"
  }
  return [list $count $nets]
}

# Repair antennas by a jump to a higher metal near the gate first, then by the
# nearest free cluster diode. The tool's diode repair would place new cells
# and refill rows, which a metal-only change cannot do.
lassign [antenna_nets $build_dir/metal_antennas.rpt] antennas antenna_list
puts "metal: $antennas antenna violations after the first route"
if {$antennas > 0} {
  repair_antennas_around_reset_tree $antenna_diode -jumper_only -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_options
  lassign [antenna_nets $build_dir/metal_antennas.rpt] antennas antenna_list
  puts "metal: $antennas antenna violations after jumpers to a higher metal"
  step_done "antenna jumpers"
}
set diodes_used {}
if {$antennas > 0} {
  global_route -start_incremental
  foreach name $antenna_list {
    if {![dict exists $touched $name]} {
      fail "antenna violation on $name, which the patch did not change"
    }
    set net [$block findNet $name]

    # Take the free diode nearest to any gate of the net, which on a long
    # patch net is the spare's own cluster diode beside its inputs
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
      if {![string match spare_*_diode_* [$inst getName]]} continue
      set pin [lindex [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? $iterm : [continue]}}] 0]
      if {[$pin getNet] ne "NULL"} continue
      lassign [$pin getAvgXY] found x y
      foreach gate [$net getITerms] {
        if {![$gate isInputSignal]} continue
        lassign [$gate getAvgXY] found gate_x gate_y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best_distance} {
          set best $pin
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      fail "no free cluster diode for $name"
    }
    touch_pin $best [list $net]
    lappend diodes_used [[$best getInst] getName]
    puts [format "metal: %s joins %s, %.1f um from its gate" [[$best getInst] getName] $name [um $best_distance]]
  }
  unroute $antenna_list
  global_route -end_incremental
  detailed_route {*}$route_options
  lassign [antenna_nets $build_dir/metal_antennas.rpt] antennas antenna_list
  puts "metal: $antennas antenna violations after cluster diodes"
  step_done "cluster diodes"
}

# Check that routing changed no cell, then the supplies
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)] || $cell_before($name) ne [cell_state $inst]} {
    fail "routing changed cell $name"
  }
}
if {[llength [$block getInsts]] != [array size cell_before]} {
  fail "routing added or removed cells"
}
check_supply_pins

set markers [detailed_route_num_drvs]
puts "metal: $markers router violations, $antennas antenna violations, [llength $diodes_used] cluster diodes used"

# Rewrite the wires that extraction would split
repair_split_wires $build_dir/final.wires.odb

# Write the database and the DEF before extraction, which drops the
# router's patches, then the netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v
step_done "writing the database"

# Report the changed nets' wire length by layer, from the DEF
proc def_wire_lengths {def names} {
  set input [open $def]
  set text [read $input]
  close $input
  set units [expr {[regexp {UNITS DISTANCE MICRONS (\d+)} $text -> per_micron] ? $per_micron : 1000}]
  set nets [string range $text [string first "\nNETS " $text] end]
  foreach name $names {
    set begin [string first " - $name " $nets]
    if {$begin < 0} {
      fail "[file tail $def] has no net $name"
    }
    set end [string first ";" $nets $begin]
    set body [string range $nets $begin $end]
    set lengths {}
    foreach {segment layer x1 y1 x2 y2} [regexp -all -inline {(?:ROUTED|NEW) (\S+) \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)} $body] {
      if {$x2 eq "*"} { set x2 $x1 }
      if {$y2 eq "*"} { set y2 $y1 }
      dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set line "metal: wire of $name:"
    foreach layer [lsort [dict keys $lengths]] {
      append line [format " %s %.1f um" $layer [expr {double([dict get $lengths $layer]) / $units}]]
    }
    puts $line
  }
}
def_wire_lengths $build_dir/final.def [lsort [dict keys $touched]]

# Time the extracted layout at the slow and fast corners
write_corner_spefs $build_dir/final {slow typ fast}

# Fail on a net that the extraction split
set split [split_nets]
if {[llength $split] > 0} {
  fail "[llength $split] nets extracted in parts: [join $split {, }]"
}
puts "metal: every routed net extracted whole"
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
set ::clock_tree_built 1
read_flow_constraints
report_stage_timing "metal-only change, extracted" $build_dir/final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt

# Report the worst paths through each changed net
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set pins [get_pins -quiet [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {[llength $pins] == 0} {
    fail "the timer finds no pin of $name"
  }
  puts "metal: through $name, setup slow [worst_slack slow max -through $pins] ns, hold fast [worst_slack fast min -through $pins] ns"
}
step_done "extraction and timing"

if {$markers > 0 || $antennas > 0} {
  fail "$markers router violations and $antennas antenna violations remain"
}
puts "metal: wrote $build_dir/final.odb in [expr {[clock seconds] - $stage_start}] s"
