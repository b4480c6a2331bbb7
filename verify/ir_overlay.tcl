# Top database without the overlay straps

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {ODB VARIANT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(ODB)]} {
  fail "missing input $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]

# Collect the partitions' TopMetal1 supply pin shapes, placed by each
# instance's own transform
set partitions {}
set pin_shapes [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend partitions $inst
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer ne $top_metal1} continue
      set key [list [$net getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      dict set pin_shapes $key [$inst getName]
    }
  }
}
if {[llength $partitions] == 0} {
  fail "no partition instance in $::env(ODB)"
}
if {[dict size $pin_shapes] == 0} {
  fail "the partitions have no TopMetal1 supply pin shapes"
}
puts "overlay: [llength $partitions] partitions with [dict size $pin_shapes] TopMetal1 supply pin shapes"

# Find the top's TopMetal1 boxes that cover a pin shape exactly
set overlays {}
set covered [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
      set key [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![dict exists $pin_shapes $key]} continue
      lappend overlays $box
      dict incr covered $key
    }
  }
}

# Report the straps by partition and net
set counts [dict create]
dict for {key count} $covered {
  dict incr counts "[dict get $pin_shapes $key] [lindex $key 0]" $count
}
foreach entry [lsort [dict keys $counts]] {
  puts "overlay: $entry [dict get $counts $entry] straps"
}
puts "overlay: found [llength $overlays] TopMetal1 overlay straps"

# Every pin shape must carry exactly one strap, or the comparison would not be
# between the design and the design without its overlay
if {[llength $overlays] == 0} {
  fail "no TopMetal1 overlay strap found over a partition supply pin"
}
set bare [expr {[dict size $pin_shapes] - [dict size $covered]}]
if {$bare > 0} {
  fail "$bare of [dict size $pin_shapes] partition TopMetal1 supply pin shapes have no overlay strap"
}
dict for {key count} $covered {
  if {$count > 1} {
    fail "$count overlay straps lie on the pin shape $key"
  }
}
if {[info exists ::env(EXPECTED)] && $::env(EXPECTED) ne "" && [llength $overlays] != $::env(EXPECTED)} {
  fail "found [llength $overlays] overlay straps, expected $::env(EXPECTED)"
}

# Remove the straps, and any special wire that is left empty
set emptied 0
foreach box $overlays {
  set swire [$box getSWire]
  odb::dbSBox_destroy $box
  if {[llength [$swire getWires]] == 0} {
    odb::dbSWire_destroy $swire
    incr emptied
  }
}
puts "overlay: removed [llength $overlays] straps, $emptied special wires left empty and removed"

# Remove the straps' extensions to the ring and the arm, which start at the
# stripe ends inside the outlines
set extensions 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
      foreach inst $partitions {
        set outline [$inst getBBox]
        if {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin] && [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
          odb::dbSBox_destroy $box
          incr extensions
          break
        }
      }
    }
  }
}
puts "overlay: removed $extensions strap extensions that start inside a partition"

# Check that no top TopMetal1 supply shape is left over a partition
set left 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
      foreach inst $partitions {
        set outline [$inst getBBox]
        if {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin] && [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
          incr left
          break
        }
      }
    }
  }
}
if {$left > 0} {
  fail "$left top TopMetal1 supply shapes still overlap a partition"
}

write_db $::env(VARIANT)
puts "overlay: RESULT [llength $overlays] straps removed, wrote $::env(VARIANT)"
