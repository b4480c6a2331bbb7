# Draft of a patch that rebuilds one gate from a spare
#
# GATE names the gate, METAL_START the final database. With SPARE unset, the
# free spares of the gate's master are listed by distance. With SPARE set,
# the patch is written to METAL_PATCH.

source $::env(FLOW_DIR)/common.tcl

require_file $::env(METAL_START)
read_db $::env(METAL_START)
set block [ord::get_db_block]
set gate [$block findInst $::env(GATE)]
if {$gate eq "NULL"} {
  fail "no gate $::env(GATE) in $::env(METAL_START)"
}
set master [[$gate getMaster] getName]
lassign [$gate getLocation] gate_x gate_y

proc signal_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
}

# A free spare has no output on a net
proc is_free {inst} {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# List the clusters by distance, each with its free spares of the master
if {![info exists ::env(SPARE)] || $::env(SPARE) eq ""} {
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName]] || [[$inst getMaster] getName] ne $master || ![is_free $inst]} continue
    lassign [$inst getLocation] x y
    lappend clusters [list [um [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] [$inst getName]]
  }
  puts "patch: $::env(GATE) ($master) at [um $gate_x] [um $gate_y]"
  foreach entry [lsort -real -index 0 $clusters] {
    puts [format "patch: %-24s %7.1f um" [lindex $entry 1] [lindex $entry 0]]
  }
  exit
}

set spare [$block findInst $::env(SPARE)]
if {$spare eq "NULL" || [[$spare getMaster] getName] ne $master || ![is_free $spare]} {
  fail "$::env(SPARE) is no free $master"
}
lassign [$spare getLocation] spare_x spare_y

# Find the tie-low net of the cluster nearest the gate
set tie_net ""
set tie_distance 1e18
foreach inst [$block getInsts] {
  if {![string match spare_*_tielo [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $distance < $tie_distance} {
      set tie_net [$iterm getNet]
      set tie_distance $distance
    }
  }
}
if {$tie_net eq ""} {
  fail "no spare tie-low cell drives a net"
}

# Move the gate's input pins to the spare and the gate's own inputs to the
# tie, so that every input net keeps its fanout, then move the output net
# from the gate to the spare
set lines {}
set nets {}
foreach iterm [signal_iterms $spare] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    dict incr nets [[$iterm getNet] getName] -1
  }
}
foreach iterm [signal_iterms $gate] {
  set pin [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$iterm isOutputSignal]} continue
  lappend lines "connect [$spare getName]/$pin [$net getName]"
  lappend lines "connect [$gate getName]/$pin [$tie_net getName]"
  dict incr nets [$tie_net getName]
}
foreach iterm [signal_iterms $gate] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
  lappend lines "disconnect [$gate getName]/[[$iterm getMTerm] getName]"
  lappend lines "connect [$spare getName]/[[$iterm getMTerm] getName] [$net getName]"
}
foreach iterm [signal_iterms $gate] {
  if {[$iterm getNet] ne "NULL"} {
    dict incr nets [[$iterm getNet] getName] 0
  }
}
foreach iterm [signal_iterms $spare] {
  if {[$iterm getNet] ne "NULL"} {
    dict incr nets [[$iterm getNet] getName] 0
  }
}
dict for {name change} $nets {
  dict set nets $name [expr {[llength [[$block findNet $name] getITerms]] + $change}]
}

set output [open $::env(METAL_PATCH) w]
puts $output "# Rebuild [$gate getName] from [$spare getName]"
puts $output ""
puts $output "# Check the start database"
puts $output "expect [$gate getName] $master"
puts $output "expect [$spare getName] $master"
puts $output ""
puts $output [format "# Move the gate's function to the spare, %.1f um away. The gate stays placed, its" [um [expr {abs($spare_x - $gate_x) + abs($spare_y - $gate_y)}]]]
puts $output [format "# output open and its inputs on the nearest cluster's tie-low, %.1f um away." [um $tie_distance]]
foreach line $lines {
  puts $output $line
}
puts $output ""
puts $output "# Check the pins of each net after the change"
dict for {name count} $nets {
  puts $output "net $name $count"
}
close $output
puts "patch: wrote $::env(METAL_PATCH)"
