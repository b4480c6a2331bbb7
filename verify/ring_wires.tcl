# Ring port wires of the partition

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {ODB FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}

# Default to the depth in front of the pin band that the floorplan keeps
# free of macros
set limit 200.0
if {[info exists ::env(LIMIT_UM)] && $::env(LIMIT_UM) ne ""} {
  set limit $::env(LIMIT_UM)
  if {![string is double -strict $limit] || $limit <= 0} {
    fail "LIMIT_UM must be a positive length in um, not $limit"
  }
  set source "LIMIT_UM"
} else {
  set source "default, the macro-free depth in front of the pin band"
}

# Read one Liberty view to tell buffers and registers from other cells
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach path [list $liberty $::env(ODB)] {
  if {![file exists $path]} {
    fail "missing input $path"
  }
}
read_liberty $liberty
read_db $::env(ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]
puts "ring: [$block getName] from $::env(ODB), limit $limit um ($source)"

array set register {}
foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}

proc is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc is_register {inst} {
  global register
  return [info exists register([string map {\\ {}} [$inst getName]])]
}

# Routed length of a net, the centre lines of its segments summed in um. A
# net with other loads counts them too, so the figure is an upper bound on
# the wire between the two pins.
proc routed_um {net} {
  global scale
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set length 0
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point x]
    set y [$point y]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      if {![[$shape cget -shape] isVia]} {
        incr length [expr {abs([$point x] - $x) + abs([$point y] - $y)}]
      }
      set x [$point x]
      set y [$point y]
    }
  }
  return [expr {$length / $scale}]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    lappend found $iterm
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc other_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Follow an input port's net through buffers to every register it meets.
# Each result is {register pin, wire um, buffers, problem}.
proc forward {net wire buffers} {
  set length [routed_um $net]
  if {$length eq ""} {
    return [list [list "" $wire $buffers "net [$net getName] is not routed"]]
  }
  set wire [expr {$wire + $length}]
  set results {}
  set reached [loads $net]
  if {[llength $reached] == 0} {
    return [list [list "" $wire $buffers "net [$net getName] has no load"]]
  }
  foreach iterm $reached {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend results [list $iterm $wire $buffers ""]
    } elseif {[is_buffer $inst] && $buffers < 8} {
      set next [other_net $inst output]
      if {$next eq ""} {
        lappend results [list "" $wire $buffers "buffer [$inst getName] drives nothing"]
      } else {
        lappend results {*}[forward $next $wire [expr {$buffers + 1}]]
      }
    } else {
      lappend results [list "" $wire $buffers "meets [iterm_name $iterm] ([[$inst getMaster] getName]), not a register"]
    }
  }
  return $results
}

# Follow an output port's net back through buffers to the register that drives it
proc backward {net} {
  set wire 0.0
  set buffers 0
  while {1} {
    set length [routed_um $net]
    if {$length eq ""} {
      return [list "" $wire $buffers "net [$net getName] is not routed"]
    }
    set wire [expr {$wire + $length}]
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [list "" $wire $buffers "net [$net getName] has no driver"]
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return [list $iterm $wire $buffers ""]
    }
    if {![is_buffer $inst] || $buffers >= 8} {
      return [list "" $wire $buffers "driven by [iterm_name $iterm] ([[$inst getMaster] getName]), not a register"]
    }
    set net [other_net $inst input]
    if {$net eq ""} {
      return [list "" $wire $buffers "buffer [$inst getName] has no input"]
    }
    incr buffers
  }
}

# Find the ring ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^ring_(east|west)_(in|out)\[\d+\]$} [$bterm getName]]} {
    lappend ports [list [$bterm getName] $bterm]
  }
}
if {[llength $ports] == 0} {
  fail "no ring ports (ring_east_in, ring_east_out, ring_west_in, ring_west_out) in [$block getName]"
}
set ports [lmap entry [lsort -dictionary -index 0 $ports] {lindex $entry 1}]
puts "ring: [llength $ports] ring ports"

# Measure each port: wire along the nets to its register, and the distance
# from the pin to the register's pin
set failures {}
array set worst {}
set format "%-18s %-50s %7s %8s %8s %s"
puts [format $format port register buffers wire_um dist_um ""]
foreach bterm $ports {
  set name [$bterm getName]
  set bus [regsub {\[\d+\]$} $name {}]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$net eq "NULL"} {
    lappend failures "$name is on no net"
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set results [forward $net 0.0 0]
  } else {
    set results [list [backward $net]]
  }
  foreach result $results {
    lassign $result iterm wire buffers problem
    if {$problem ne ""} {
      lappend failures "$name: $problem"
      puts [format $format $name - $buffers [format %.1f $wire] - $problem]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $scale}]
    set note ""
    if {$wire > $limit || $distance > $limit} {
      set note "over $limit um"
      lappend failures [format "%s: %.1f um of wire, %.1f um from %s" $name $wire $distance [iterm_name $iterm]]
    }
    puts [format $format $name [iterm_name $iterm] $buffers [format %.1f $wire] [format %.1f $distance] $note]
    foreach {key value} [list wire $wire distance $distance] {
      if {![info exists worst($bus,$key)] || $value > $worst($bus,$key)} {
        set worst($bus,$key) $value
      }
    }
  }
}

# Summarize each bus
foreach bus {ring_east_in ring_east_out ring_west_in ring_west_out} {
  if {![info exists worst($bus,wire)]} {
    puts "ring: $bus has no measured port"
    continue
  }
  puts [format "ring: %-14s longest wire %6.1f um, farthest register %6.1f um" $bus $worst($bus,wire) $worst($bus,distance)]
}
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "ring: $failure"
  }
  fail "[llength $failures] ring port paths over $limit um, unrouted or without a register"
}
puts "ring: PASS, every ring port is within $limit um of wire and distance of its register"
