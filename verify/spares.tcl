# Spare clusters of a level

foreach name {ODB LIMIT LIST} {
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
set level [$block getName]
set scale [expr {double([$block getDefUnits])}]
set limit [expr {$::env(LIMIT) * $scale}]
puts "spares: $level from $::env(ODB), every register within $::env(LIMIT) um of a cluster"

set errors 0
proc problem {message} {
  global errors
  if {$errors < 20} {
    puts "  $message"
  }
  incr errors
}

proc um {dbu} {
  global scale
  return [expr {$dbu / $scale}]
}

# Cluster contents: role, master, and the tie net of each input (gates only)
set roles {
  nand2_0 {sg13g2_nand2_1 {A one B one}}
  nand2_1 {sg13g2_nand2_1 {A one B one}}
  nor2_0  {sg13g2_nor2_1 {A zero B zero}}
  o21ai   {sg13g2_o21ai_1 {A1 one A2 one B1 one}}
  inv_0   {sg13g2_inv_1 {A zero}}
  inv_1   {sg13g2_inv_1 {A zero}}
  mux2    {sg13g2_mux2_1 {A0 one A1 one S one}}
  a21oi   {sg13g2_a21oi_1 {A1 zero A2 zero B1 zero}}
  buf4    {sg13g2_buf_4 {A zero}}
  flop    {sg13g2_dfrbp_1 {}}
  tiehi   {sg13g2_tiehi {}}
  tielo   {sg13g2_tielo {}}
  diode_0 {sg13g2_antennanp {}}
  diode_1 {sg13g2_antennanp {}}
}

# Collect the clusters by name, and the function's registers
array set cluster {}
set registers {}
set revision_spares {}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name]} {
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^spare_rev_([0-7])$} $name -> bit]} {
      dict set revision_spares $bit $inst
    } elseif {[regexp {^spare_(\d\d)_(\w+)$} $name -> number role] && [dict exists $roles $role]} {
      set expected [lindex [dict get $roles $role] 0]
      if {[$master getName] ne $expected} {
        problem "$name is a [$master getName], not a $expected"
      }
      lappend cluster($number) $inst
    } else {
      puts "FAIL: cannot parse spare cell $name"
      exit 1
    }
  } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
    lappend registers $inst
  }
}
if {[array size cluster] == 0} {
  puts "FAIL: $level has no spare cluster"
  exit 1
}
if {[llength $registers] == 0} {
  puts "FAIL: $level has no registers"
  exit 1
}

# Every cluster whole and placed, each at the centre of its cells' bounding box
array set centre {}
foreach number [lsort [array names cluster]] {
  set present [lmap inst $cluster($number) {string range [$inst getName] 9 end}]
  foreach role [dict keys $roles] {
    if {$role ni $present} {
      problem "spare_$number has no $role"
    }
  }
  set x0 ""
  foreach inst $cluster($number) {
    if {![$inst isPlaced]} {
      problem "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set centre($number) [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Coverage: Euclidean distance from each register's centre to the nearest
# cluster centre
set worst 0.0
set worst_name ""
set far 0
foreach inst $registers {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  foreach number [array names cluster] {
    lassign $centre($number) cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_cluster $number
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name "[$inst getName] (spare_$nearest_cluster)"
  }
  if {$nearest > $limit} {
    incr far
  }
}
puts [format "spares: %d registers, the farthest %.1f um from a cluster: %s" [llength $registers] [um $worst] $worst_name]
if {$far > 0} {
  problem [format "%d registers lie farther than %s um from every cluster" $far $::env(LIMIT)]
}

# Follow a clock pin back through buffers, inverters and clock gates to a port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach pin {A CLK} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# Loads on an output besides the pin itself
proc loads {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

# Ties, dont_touch, outputs, and each flop's clock and chain
set domains {}
foreach number [lsort [array names cluster]] {
  set tag spare_$number
  foreach {value tie pin} {one tiehi L_HI zero tielo L_LO} {
    set net [$block findNet ${tag}_$value]
    set driver [$block findInst ${tag}_$tie]
    if {$net eq "NULL" || $driver eq "NULL" || [net_of $driver $pin] ne "${tag}_$value"} {
      problem "${tag}_$value is not driven by ${tag}_$tie"
    }
  }
  foreach inst $cluster($number) {
    set role [string range [$inst getName] 9 end]
    lassign [dict get $roles $role] master inputs
    dict for {pin value} $inputs {
      if {[net_of $inst $pin] ne "${tag}_$value"} {
        problem "[$inst getName]/$pin is on '[net_of $inst $pin]', not ${tag}_$value"
      }
    }
    if {$role ne "flop" && ![$inst isDoNotTouch]} {
      problem "[$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && $role ni {tiehi tielo} && [loads $inst [[$iterm getMTerm] getName]] > 0} {
        problem "[$inst getName]/[[$iterm getMTerm] getName] drives a load"
      }
    }
  }

  # The flop: non-scan, data low, reset high, on its nearest registers' clock
  set flop [$block findInst ${tag}_flop]
  if {$flop eq "NULL"} continue
  if {[string match sg13g2_sdf* [[$flop getMaster] getName]]} {
    problem "${tag}_flop is a scan flop"
  }
  if {[net_of $flop D] ne "${tag}_zero" || [net_of $flop RESET_B] ne "${tag}_one"} {
    problem "${tag}_flop has D on '[net_of $flop D]' and RESET_B on '[net_of $flop RESET_B]'"
  }
  set port [clock_port [$flop findITerm CLK]]
  if {$port ni {clk cfg_clk}} {
    problem "${tag}_flop/CLK traces back to '$port', not a clock port"
    continue
  }
  lassign $centre($number) cx cy
  set nearest ""
  foreach inst $registers {
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $cx, ([$box yMin] + [$box yMax]) / 2.0 - $cy)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set domain [clock_port [$nearest findITerm CLK]]
  if {$port ne $domain} {
    problem "${tag}_flop is clocked from $port, and its nearest register [$nearest getName] from $domain"
  }
  dict incr domains $port
}

# At the top, a spare tie of the other value beside each revision bit
set revision_ties {}
foreach inst [$block getInsts] {
  if {[string match u_cfg_port/u_metal_rev/* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend revision_ties $inst
  }
}
if {$level eq "vrc_core"} {
  if {[llength $revision_ties] != 8} {
    problem "the metal revision has [llength $revision_ties] tie cells, not 8"
  }
  foreach tie $revision_ties {
    if {![regexp {(\d+)\D*$} [$tie getName] -> bit] || ![dict exists $revision_spares $bit]} {
      problem "no spare_rev_<bit> for [$tie getName]"
      continue
    }
    set spare [dict get $revision_spares $bit]
    set other [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set a [$tie getBBox]
    set b [$spare getBBox]
    set distance [um [expr {hypot(([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) / 2.0, ([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax]) / 2.0)}]]
    puts [format "spares: spare_rev_%d %s %.1f um from %s %s" $bit [[$spare getMaster] getName] $distance [$tie getName] [[$tie getMaster] getName]]
    if {[[$spare getMaster] getName] ne $other || ![$spare isDoNotTouch] || $distance > 20.0} {
      problem "spare_rev_$bit is not a dont_touch $other within 20 um of [$tie getName]"
    }
  }
} elseif {[dict size $revision_spares] > 0} {
  problem "$level holds revision spares without a revision"
}

# List the clusters for the hand-off guide
set list [open $::env(LIST) w]
puts $list [format "%-9s %9s %9s %7s %7s  %s" cluster x_um y_um w_um h_um contents]
foreach number [lsort [array names cluster]] {
  lassign $centre($number) cx cy dx dy
  set contents [lsort [lmap inst $cluster($number) {string range [$inst getName] 9 end}]]
  puts $list [format "%-9s %9.1f %9.1f %7.1f %7.1f  %s" spare_$number [um $cx] [um $cy] [um $dx] [um $dy] [join $contents ,]]
}
foreach bit [lsort -integer [dict keys $revision_spares]] {
  set inst [dict get $revision_spares $bit]
  lassign [$inst getLocation] x y
  puts $list [format "%-9s %9.1f %9.1f %7s %7s  %s" spare_rev_$bit [um $x] [um $y] - - [[$inst getMaster] getName]]
}
close $list

puts [format "spares: %s %d clusters, %d revision ties, %d cells, %.1f um2; flops on %s" $level [array size cluster] \
  [dict size $revision_spares] $cells $area [join [lmap {port count} $domains {format "%s %d" $port $count}] {, }]]
puts "spares: clusters listed in $::env(LIST)"
if {$errors > 0} {
  puts "FAIL: $errors spare errors in $level"
  exit 1
}
puts "spares: PASS"
