# Top-level power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/vrc_core/settings.tcl

load_stage $build_dir/2_scan.odb

# Connect the cells' and the partitions' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: a ring in the die margin, Metal1 rails and TopMetal1 straps in the
# cross, and a TopMetal2 mesh across the whole die. The partitions stop at
# TopMetal1 and the top routes no signal on TopMetal2, so the mesh lies over the
# partitions too. The ring sits 4 um off the core because pdngen drops
# TopMetal1 within 3.28 um of a partition, which at 2 um removed the inner
# ring's vertical sides.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {4.0 4.0}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# TopMetal1 straps in VDD and VSS pairs 10 um apart: one pair down the middle
# of the vertical arm, and pairs at the cross strap pitch along the horizontal
# arm except within the side reach of the vertical arm, where the partitions'
# table, BIST and scan pins meet the arm and its cut is fullest. The cross's
# own cells draw little current, and each strap with its via stacks down to
# the rails takes about 21 tracks, so the vertical arm keeps one pair. The
# straps stay 3.28 um clear of the partitions and reach every rail of the
# horizontal arm but the two on its edges, whose rows the floorplan leaves
# empty.
set block [ord::get_db_block]
set core [$block getCoreArea]
set arm_west [$core xMin]
set arm_east [$core xMax]
foreach inst [block_macros] {
  set box [$inst getBBox]
  if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
    set arm_west [expr {max($arm_west, [$box xMax])}]
  } else {
    set arm_east [expr {min($arm_east, [$box xMin])}]
  }
}
set strap_width 5.0
set strap_gap 10.0
set pair_width [expr {2 * $strap_width + $strap_gap}]
set centres [list [expr {[um [expr {($arm_west + $arm_east) / 2 - [$core xMin]}]] - ($strap_width + $strap_gap) / 2}]]
set west_end [expr {[um [expr {$arm_west - [$core xMin]}]] - $side_reach}]
for {set x [expr {$strap_width / 2 + 5.0}]} {$x + $pair_width <= $west_end} {set x [expr {$x + $cross_strap_pitch}]} {
  lappend centres $x
}
set east_start [expr {[um [expr {$arm_east - [$core xMin]}]] + $side_reach}]
for {set x [expr {[um [$core dx]] - 5.0 - $pair_width + $strap_width / 2}]} {$x >= $east_start} {set x [expr {$x - $cross_strap_pitch}]} {
  lappend centres $x
}
foreach centre $centres {
  foreach net {VDD VSS} offset [list $centre [expr {$centre + $strap_width + $strap_gap}]] {
    add_pdn_stripe -grid top -layer TopMetal1 -nets $net -width $strap_width -offset $offset -pitch [expr {2 * [um [$core dx]]}] \
      -number_of_straps 1 -extend_to_core_ring
  }
}
puts [format "pdn: %d TopMetal1 strap pairs, one in the vertical arm and %d along the horizontal arm" [llength $centres] [expr {[llength $centres] - 1}]]

# TopMetal2 mesh: a 30 um bus a net along the south edge, along the horizontal
# arm and along the north edge, where the taps land, and 18 um fingers between
# them. Each bus carries its taps' current along its edge, and every strap
# crosses every partition supply stripe with a via. pdngen's offset is a
# strap's centre, but it refuses one within a strap's width of the grid's top,
# so the north bus stops 15 um short of the core's edge. Buses stay at 30 um,
# the widest TopMetal2 that needs no slit (Slt.c.TM2). The south bus keeps
# the wide-metal spacing of 5 um from the ring.
set arm_bottom [$core yMin]
set arm_top [$core yMax]
foreach inst [block_macros] {
  set box [$inst getBBox]
  if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
    set arm_bottom [expr {max($arm_bottom, [$box yMax])}]
  } else {
    set arm_top [expr {min($arm_top, [$box yMin])}]
  }
}
set core_height [um [$core dy]]
set arm_middle [um [expr {($arm_bottom + $arm_top) / 2 - [$core yMin]}]]
set bus_width 30.0
set bus_space 10.0
set finger_width 18.0
set finger_space 12.0
proc add_straps {from to first} {
  global finger_width finger_space mesh
  set nets [list $first [expr {$first eq "VDD" ? "VSS" : "VDD"}]]
  set y $from
  set index 0
  while {$y + $finger_width <= $to} {
    lappend mesh [lindex $nets [expr {$index % 2}]] $y $finger_width
    set y [expr {$y + $finger_width + $finger_space}]
    incr index
  }
}
set south_bus 2.0
set mesh [list VDD $south_bus $bus_width VSS [expr {$south_bus + $bus_width + $bus_space}] $bus_width]
add_straps [expr {$south_bus + 2 * ($bus_width + $bus_space)}] [expr {$arm_middle - $bus_width - 1.5 * $bus_space}] VDD
lappend mesh VDD [expr {$arm_middle - $bus_width - $bus_space / 2}] $bus_width
lappend mesh VSS [expr {$arm_middle + $bus_space / 2}] $bus_width
set north_bus [expr {$core_height - 1.5 * $bus_width}]
add_straps [expr {$arm_middle + $bus_width + 1.5 * $bus_space}] [expr {$north_bus - 2 * $bus_space - $bus_width}] VDD
lappend mesh VSS [expr {$north_bus - $bus_space - $bus_width}] $bus_width
lappend mesh VDD $north_bus $bus_width
foreach {net bottom width} $mesh {
  add_pdn_stripe -grid top -layer TopMetal2 -nets $net -width $width -offset [expr {$bottom + $width / 2}] -pitch [expr {2 * $core_height}] \
    -number_of_straps 1 -extend_to_core_ring
}
puts "pdn: [expr {[llength $mesh] / 3}] TopMetal2 straps and buses"
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions: join their TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# Lay the top's own TopMetal1 over every partition TopMetal1 supply pin, shape
# for shape, so that the top's drop analysis sees the vertical current that the
# north and south taps send through the partitions
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
proc placed_rect {inst shape} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  switch [$inst getOrient] {
    R0 {return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
    MY {return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]}
    MX {return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]}
    R180 {return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]]}
    default {fail "partition [$inst getName] has orientation [$inst getOrient]"}
  }
}
set overlays 0
set pin_stripes {}
foreach inst [block_macros] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $top_metal1} continue
        set rect [placed_rect $inst $shape]
        odb::dbSBox_create $swire $top_metal1 {*}$rect STRIPE
        lappend pin_stripes [list $inst $net $rect]
        incr overlays
      }
    }
  }
}
if {$overlays == 0} {
  fail "no partition TopMetal1 supply pins found"
}
puts "pdn: $overlays TopMetal1 overlay straps over partition supply pins"

# Carry every overlay strap out of its partition, beyond the core edge to its
# own net's ring and across the arm to the nearest TopMetal2 strap of its own
# net, with a via at the far end. The partition's stripes stop 7.34 um inside
# its outline, so without this the taps' current runs along the ring to the
# vertical arm. An extension that would come within the TopMetal1 spacing of
# another shape, such as an arm strap of the other net, is left out.
set top_metal2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]
set spacing [$top_metal1 getSpacing]
set via_spacing [[$tech findLayer TopVia2] getSpacing]

# Keep the TopMetal1 shapes and the TopMetal2 vias in 50 um columns, so that
# a check reads only its own
set column [dbu 50.0]
proc add_obstacle {owner rect} {
  global obstacles column spacing
  lassign $rect x0 y0 x1 y1
  for {set index [expr {($x0 - $spacing) / $column}]} {$index <= ($x1 + $spacing) / $column} {incr index} {
    dict lappend obstacles $index [list $owner {*}$rect]
  }
}

proc add_cut {owner rect} {
  global cuts column via_spacing
  lassign $rect x0 y0 x1 y1
  for {set index [expr {($x0 - $via_spacing) / $column}]} {$index <= ($x1 + $via_spacing) / $column} {incr index} {
    dict lappend cuts $index [list $owner {*}$rect]
  }
}

proc clear_of_obstacles {name rect} {
  global obstacles column spacing
  lassign $rect x0 y0 x1 y1
  for {set index [expr {$x0 / $column}]} {$index <= $x1 / $column} {incr index} {
    if {![dict exists $obstacles $index]} continue
    foreach obstacle [dict get $obstacles $index] {
      lassign $obstacle owner ox0 oy0 ox1 oy1
      set dx [expr {max($ox0 - $x1, $x0 - $ox1, 0)}]
      set dy [expr {max($oy0 - $y1, $y0 - $oy1, 0)}]
      if {$owner eq $name && $dx == 0 && $dy == 0} continue
      if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
        return 0
      }
    }
  }
  return 1
}

set obstacles {}
set cuts {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getTopLayer] eq $top_metal2} {
          add_cut [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[$box getTechLayer] eq $top_metal1} {
        add_obstacle [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst [block_macros] {
  foreach shape [[$inst getMaster] getObstructions] {
    if {[$shape getTechLayer] ne $top_metal1} continue
    add_obstacle {} [placed_rect $inst $shape]
  }
}
foreach stripe $pin_stripes {
  lassign $stripe inst net rect
  add_obstacle [$net getName] $rect
}

# Copy pdngen's own TopMetal1 to TopMetal2 vias, by the size of the crossing
# that each one fills
set strap_vias {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      if {[$via getBottomLayer] eq $top_metal1 && [$via getTopLayer] eq $top_metal2} {
        dict set strap_vias "[$box getDX] [$box getDY]" $via
      }
    }
  }
}

# Tell whether a new via fits on the crossing: "free", "joined" where a via of
# the net already sits on TopMetal1 that the extension overlaps, or "blocked"
proc via_room {name extension rect} {
  global cuts column via_spacing
  lassign $rect x0 y0 x1 y1
  lassign $extension ex0 ey0 ex1 ey1
  set room free
  for {set index [expr {$x0 / $column}]} {$index <= $x1 / $column} {incr index} {
    if {![dict exists $cuts $index]} continue
    foreach cut [dict get $cuts $index] {
      lassign $cut owner cx0 cy0 cx1 cy1
      if {$cx0 >= $x1 + $via_spacing || $cx1 <= $x0 - $via_spacing
          || $cy0 >= $y1 + $via_spacing || $cy1 <= $y0 - $via_spacing} continue
      if {$owner ne $name || $cx0 >= $ex1 || $cx1 <= $ex0 || $cy0 >= $ey1 || $cy1 <= $ey0} {
        return blocked
      }
      set room joined
    }
  }
  return $room
}

set partitions [block_macros]
proc crosses_partition {own rect} {
  global partitions
  lassign $rect x0 y0 x1 y1
  foreach inst $partitions {
    if {$inst eq $own} continue
    set box [$inst getBBox]
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return 1
    }
  }
  return 0
}

set straps {}
foreach stripe $pin_stripes {
  set net [lindex $stripe 1]
  if {[dict exists $straps [$net getName]]} continue
  dict set straps [$net getName] {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal2} continue
      dict lappend straps [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set made {outer 0 inner 0}
set joined {outer 0 inner 0}
set refused {outer 0 inner 0}
set vias 0
foreach stripe $pin_stripes {
  lassign $stripe inst net pin
  lassign $pin x0 y0 x1 y1
  set name [$net getName]
  set outline [$inst getBBox]

  # Find the nearest TopMetal2 of the net beyond each end of the stripe
  foreach side {up down} {
    set target ""
    foreach strap [dict get $straps $name] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 > $x0 || $sx1 < $x1} continue
      if {$side eq "up" && $sy0 >= [$outline yMax]} {
        set distance [expr {$sy0 - [$outline yMax]}]
        set extension [list $x0 $y1 $x1 $sy1]
      } elseif {$side eq "down" && $sy1 <= [$outline yMin]} {
        set distance [expr {[$outline yMin] - $sy1}]
        set extension [list $x0 $sy0 $x1 $y0]
      } else {
        continue
      }
      if {$target ne "" && $distance >= $nearest} continue
      set nearest $distance
      set target [list $x0 $sy0 $x1 $sy1]
      set target_extension $extension
    }
    if {$target eq ""} continue
    lassign $target vx0 vy0 vx1 vy1
    set kind [expr {$vy0 >= [$core yMax] || $vy1 <= [$core yMin] ? "outer" : "inner"}]

    set room [via_room $name $target_extension $target]
    if {[crosses_partition $inst $target_extension] || ![clear_of_obstacles $name $target_extension]
        || $room eq "blocked"} {
      dict incr refused $kind
      continue
    }

    # The copied via must fill the crossing exactly
    set size "[expr {$vx1 - $vx0}] [expr {$vy1 - $vy0}]"
    if {![dict exists $strap_vias $size]} {
      fail "[$inst getName] $name stripe at [um $x0] um meets a [um [expr {$vy1 - $vy0}]] um strap, and pdngen placed no via of that size to copy"
    }
    set strap_via [dict get $strap_vias $size]
    set via_box [$strap_via getBBox]

    # Lay the extension, and its via unless one of the net is already there
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $top_metal1 {*}$target_extension STRIPE
    add_obstacle $name $target_extension
    dict incr made $kind
    if {$room eq "joined"} {
      dict incr joined $kind
      continue
    }
    set via [odb::dbSBox_create $swire $strap_via \
      [expr {($vx0 + $vx1) / 2 - ([$via_box xMin] + [$via_box xMax]) / 2}] \
      [expr {($vy0 + $vy1) / 2 - ([$via_box yMin] + [$via_box yMax]) / 2}] STRIPE]
    if {[list [$via xMin] [$via yMin] [$via xMax] [$via yMax]] ne $target} {
      fail "via on [$inst getName] $name landed at [$via xMin] [$via yMin] [$via xMax] [$via yMax], not on $target"
    }
    add_cut $name $target
    incr vias
  }
}
foreach {kind place} {outer ring inner arm} {
  puts "pdn: [dict get $made $kind] overlay straps extended to the $place, [dict get $joined $kind] of them through a via already there, [dict get $refused $kind] left short for spacing"
}
puts "pdn: $vias TopMetal1 to TopMetal2 vias added at the extensions"
if {[dict get $made outer] == 0} {
  fail "no overlay strap reaches the ring"
}

# Tap each rail six times, as the chip's supply connections: two on each edge
# bus at a quarter and three quarters of the die's width, and one at each end
# of the arm's bus. Each tap is as wide as a supply pad's core connection.
set die [$block getDieArea]
set tap_length [dbu 80.0]
set bus_dbu [dbu $bus_width]
proc add_tap {bterm layer x0 y0 x1 y1} {
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $net setSpecial
  set buses {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_metal2 || [$wire getDY] != $bus_dbu} continue
      lappend buses [list [$wire yMin] $wire]
    }
  }
  if {[llength $buses] != 3} {
    foreach bus $buses {
      set wire [lindex $bus 1]
      puts "pdn: $name bus [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]"
    }
    fail "$name has [llength $buses] TopMetal2 buses, expected three"
  }
  lassign [lsort -integer -index 0 $buses] south middle north
  set middle [lindex $middle 1]
  foreach fraction {0.25 0.75} {
    set x [expr {round([$die xMin] + $fraction * [$die dx] - $tap_length / 2)}]
    foreach bus [list $south $north] {
      set wire [lindex $bus 1]
      add_tap $bterm $top_metal2 $x [$wire yMin] [expr {$x + $tap_length}] [$wire yMax]
    }
  }
  add_tap $bterm $top_metal2 [$middle xMin] [$middle yMin] [expr {[$middle xMin] + $tap_length}] [$middle yMax]
  add_tap $bterm $top_metal2 [expr {[$middle xMax] - $tap_length}] [$middle yMin] [$middle xMax] [$middle yMax]
  puts "pdn: $name has [llength [$bterm getBPins]] taps"
}

# Check the grid and every supply pin
check_supply_pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

save_stage $build_dir/2_pdn.odb
