# Scan chain lengths and netlist of a level

foreach name {ODB NETLIST CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: environment variable $name is not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "FAIL: missing input $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
puts "chains: [$block getName] from $::env(ODB)"

# Write the netlist that the shift simulation reads
write_verilog $::env(NETLIST)
puts "chains: wrote $::env(NETLIST)"

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Find the next element of a chain on a net, through buffers and delay cells:
# a scan flop's SCD pin, a hardened block's scan_in pin or a scan_out port.
# A net that leads to more than one such element is an error.
proc successors {net {depth 0}} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {[is_scan_flop $inst] && $pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list block $inst $index]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[successors [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Count the scan flops of the level
set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}

# Follow each chain from its scan_in port to its scan_out port
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
if {[llength $ports] == 0} {
  fail "[$block getName] has no scan_in ports"
}
set out [open $::env(CHAINS) w]
set visited 0
array set seen {}
foreach chain [lsort -integer $ports] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
  }
  set flops 0
  set through {}
  while 1 {
    set next [successors $net]
    if {[llength $next] != 1} {
      fail "chain $chain has [llength $next] successors after $flops flops on net [$net getName]"
    }
    lassign [lindex $next 0] kind object index
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $object"
      }
      break
    }
    if {$kind eq "block"} {
      set pin [$object findITerm "scan_out\[$index\]"]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        fail "chain $chain enters [$object getName] chain $index, whose scan_out is not connected"
      }
      lappend through "[$object getName]:$index"
      set net [$pin getNet]
      continue
    }
    if {[info exists seen([$object getId])]} {
      fail "chain $chain meets [$object getName] a second time"
    }
    set seen([$object getId]) 1
    incr flops
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$object getName], whose Q drives nothing"
    }
  }
  incr visited $flops
  puts $out "$chain $flops [join $through ,]"
  puts [format "chains: chain %2d holds %4d flops%s" $chain $flops [expr {[llength $through] ? " and passes [join $through {, }]" : ""}]]
}
close $out
if {$visited != $scan_flops} {
  fail "the chains hold $visited of the level's $scan_flops scan flops"
}
puts "chains: [llength $ports] chains hold all $scan_flops scan flops; wrote $::env(CHAINS)"
