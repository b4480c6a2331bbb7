# Macro pin timing after the clock tree

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc require_file {path} {
  if {![file exists $path]} {
    fail "missing input $path"
  }
}

foreach name {ODB SPEF SDC MODE CORNER FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)

# Read the corner's cell and SRAM libraries, one corner a session. With two
# corners loaded, a latency can mix them and the advance would be misread.
switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set sram_lib slow_1p08V_125C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    set sram_lib fast_1p32V_m55C
  }
  default {
    fail "unknown corner $corner"
  }
}
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib]
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_lib.lib
}
foreach path [concat $libraries [list $::env(ODB) $::env(SPEF) $::env(SDC)]] {
  require_file $path
}
foreach path $libraries {
  read_liberty $path
}
read_db $::env(ODB)
set block [ord::get_db_block]
puts "macro: [$block getName] from $::env(ODB), $mode mode at the $corner corner"

# Read the parasitics, then the mode's constraints with the tree built. Unlike
# the flow's repair sessions, scan_en stays held by the mode's case analysis.
read_spef $::env(SPEF)
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set log [utl::teeStringEnd]
set unmatched [regexp -all -inline {STA-0(?:34[0-9]|35[0-9]|36[0-9]|47[0-9])[^\n]*} $log]
if {[llength $unmatched] > 0} {
  fail "constraints in $::env(SDC) match nothing: [join $unmatched {; }]"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
puts "macro: parasitics from $::env(SPEF), constraints from $::env(SDC)"

# Fail on a driver without parasitics that has a load. Unloaded drivers (unread
# inputs, dummy clock loads, open macro outputs) have no wire to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "unparsed annotation report: [string range $annotation 0 200]"
}
set loaded {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set bterm [$block findBTerm $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  } elseif {$bterm ne "NULL"} {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
  } else {
    fail "unparsed annotation report: no pin or port $name"
  }
  if {$loads > 0} {
    lappend loaded $name
  }
}
puts "macro: $unannotated drivers without parasitics, [llength $loaded] of them loaded"
if {[llength $loaded] > 0} {
  fail "[llength $loaded] loaded drivers have no parasitics: [lrange $loaded 0 9]"
}

# Count the hold cells that the flow added, and those on the buffer chains
# in front of macro pins
source [file join [file dirname [info script]] .. flow timing.tcl]
set hold_cells [dict get [count_named {hold}] hold]

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap entry [lsort -index 0 $macros] {lindex $entry 1}]
set at_pins 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set step 0} {$step < 32} {incr step} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![is_buffer $driver]} break
      if {[string match hold* [lindex [split [$driver getName] /] end]]} {
        incr at_pins
      }
      set net ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set net [$candidate getNet]
        }
      }
      if {$net eq ""} break
    }
  }
}
puts "macro: $hold_cells hold cells, $at_pins of them in front of macro pins"

# Five macros a partition: the slice memory, both tables and both accumulators
set expected 5
if {[llength $macros] != $expected} {
  fail "[llength $macros] macros in [$block getName], expected $expected"
}

# Clock pins of every register, by instance
array set register_clock {}
foreach pin [all_registers -clock_pins] {
  set register_clock([get_full_name [get_cells -of_objects $pin]]) $pin
}

# Arrival midway between early and late, as the port budgets count a clock's
proc mean_clock_arrival {pin} {
  if {[llength [get_property $pin clocks]] == 0} {
    return ""
  }
  return [mean_arrival $pin]
}

proc mean_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e3} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Worst slack of a kind over the given pins, its pin, and the pins that have one
proc pin_slack {pins kind} {
  set worst ""
  set worst_pin ""
  set timed {}
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack] || abs($slack) > 1e3} continue
    lappend timed $pin
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_property $pin lib_pin_name]
    }
  }
  return [list $worst $worst_pin $timed]
}

# Worst slack of a kind through the given pins, its endpoint, and the endpoints
proc path_slack {pins kind} {
  set worst ""
  set worst_pin ""
  if {[llength $pins] == 0} {
    return [list $worst $worst_pin 0]
  }
  set paths [find_timing_paths -through $pins -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $worst_pin [llength $paths]]
}

proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

# Measure each port of each macro
set rows {}
set failures {}
set worst [dict create setup "" hold "" read ""]
foreach inst $macros {
  set name [$inst getName]
  set macro [get_cells $name]
  set timed_inputs 0
  set timed_reads 0
  set driven {}
  foreach port {A B} {
    set clock_pins {}
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $macro] {
      set pin_name [get_property $pin lib_pin_name]
      if {![string match ${port}_* $pin_name] || [llength [get_nets -quiet -of_objects $pin]] == 0} continue
      if {$pin_name in [list ${port}_CLK ${port}_BIST_CLK]} {
        lappend clock_pins $pin
      } elseif {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } elseif {[string match ${port}_DOUT* $pin_name]} {
        lappend outputs $pin
      }
    }
    if {[llength $clock_pins] == 0} continue

    # Clock arrival at the port's clock pins
    set arrivals {}
    foreach pin $clock_pins {
      set arrival [mean_clock_arrival $pin]
      if {$arrival eq ""} {
        lappend failures "$name/[get_property $pin lib_pin_name] has no clock arrival"
      } else {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} continue
    set macro_clock [mean $arrivals]
    set clock_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

    # Registers that launch into the inputs or capture the read data
    set talkers {}
    if {[llength $inputs] > 0} {
      lappend talkers {*}[get_fanin -to $inputs -startpoints_only -flat -only_cells]
    }
    if {[llength $outputs] > 0} {
      lappend talkers {*}[get_fanout -from $outputs -endpoints_only -flat -only_cells]
    }
    set register_arrivals {}
    foreach talker [lsort -unique [lmap talker $talkers {get_full_name $talker}]] {
      if {![info exists register_clock($talker)]} continue
      set arrival [mean_clock_arrival $register_clock($talker)]
      if {$arrival ne ""} {
        lappend register_arrivals $arrival
      }
    }
    set register_mean ""
    set advance ""
    if {[llength $register_arrivals] == 0} {
      lappend failures "$name port $port talks to no clocked register"
    } else {
      set register_mean [mean $register_arrivals]
      set advance [expr {$register_mean - $macro_clock}]
    }

    # Setup and hold at the inputs, and the read path from the clock pins
    # through the read data to the capturing registers
    lassign [pin_slack $inputs max] input_setup setup_pin timed
    lassign [pin_slack $inputs min] input_hold hold_pin
    lassign [path_slack $outputs max] read_setup read_setup_end captures
    lassign [path_slack $outputs min] read_hold read_hold_end
    incr timed_inputs [llength $timed]
    incr timed_reads $captures
    foreach {kind slack where} [list setup $input_setup "input setup at $setup_pin" \
                                  hold $input_hold "input hold at $hold_pin" \
                                  read $read_setup "read setup at $read_setup_end" \
                                  {} $read_hold "read hold at $read_hold_end"] {
      if {$slack eq ""} continue
      if {$slack < 0} {
        lappend failures [format "%s port %s: %s, slack %.3f ns" $name $port $where $slack]
      }
      if {$kind ne "" && ([dict get $worst $kind] eq "" || $slack < [dict get $worst $kind])} {
        dict set worst $kind $slack
      }
    }

    # Inputs that a signal reaches but no check covers (the BIST enables)
    foreach pin $inputs {
      if {$pin ni $timed && [mean_arrival $pin] ne ""} {
        lappend driven [get_property $pin lib_pin_name]
      }
    }
    lappend rows [list [file dirname $name] $port [figure $macro_clock] [figure $clock_spread] \
      [llength $register_arrivals] [figure $register_mean] [figure $advance] "[llength $timed]/[llength $inputs]" \
      [figure $input_setup] [figure $input_hold] $captures [figure $read_setup] [figure $read_hold]]
  }
  if {$timed_inputs == 0} {
    lappend failures "$name has no timed input pin"
  }
  if {$timed_reads == 0} {
    lappend failures "$name has no timed read path"
  }
  if {[llength $driven] > 0} {
    set driven [lsort -dictionary $driven]
    set more [expr {[llength $driven] > 6 ? ", and [expr {[llength $driven] - 6}] more" : ""}]
    puts "macro: [file dirname $name] inputs without a check: [join [lrange $driven 0 5] {, }]$more"
  }
}

# Print one row a macro port, times in ns. The advance is the mean clock
# arrival at the registers less that at the macro's clock pins, and spread is
# the difference between the port's two clock pins.
set format "%-31s %-4s %6s %6s %4s %7s %7s %7s %8s %7s %5s %8s %7s"
puts [format $format wrapper port clock spread regs reg_clk advance inputs in_setup in_hold reads rd_setup rd_hold]
foreach row $rows {
  puts [format $format {*}$row]
}
puts [format "macro: RESULT %s %s input setup %s hold %s, read setup %s ns, %d hold cells (%d at macro pins)" \
  $mode $corner [figure [dict get $worst setup]] [figure [dict get $worst hold]] [figure [dict get $worst read]] \
  $hold_cells $at_pins]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "macro: $failure"
  }
  fail "[llength $failures] macro timing failures in $mode at the $corner corner"
}
puts "macro: PASS, every macro pin meets setup and hold in $mode at the $corner corner"
