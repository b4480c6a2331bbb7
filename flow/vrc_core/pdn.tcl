# Top-level power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/vrc_core/settings.tcl

load_stage $build_dir/2_scan.odb

# Connect the cells' and the partitions' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: a ring in the die margin, Metal1 rails in the cross, TopMetal1
# straps in the cross and TopMetal2 straps across the whole die. The partitions'
# abstracts block TopMetal1 but not TopMetal2, so only TopMetal2 crosses them.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal2 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {2.0 2.0}
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 5.00 -pitch 30.00 -offset 5.00 -spacing 10.00 -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 5.00 -pitch 75.60 -offset 20.00 -spacing 30.00 -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions: join their TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# Lay the top's own TopMetal1 over every partition TopMetal1 supply pin, shape
# for shape, so that the top's drop analysis sees the vertical current that the
# north and south taps send through the partitions
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set overlays 0
foreach inst [block_macros] {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $top_metal1} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        switch [$inst getOrient] {
          R0 {set rect [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]}
          MY {set rect [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]]}
          MX {set rect [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]}
          R180 {set rect [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]]}
          default {fail "partition [$inst getName] has orientation [$inst getOrient]"}
        }
        odb::dbSBox_create $swire $top_metal1 {*}$rect STRIPE
        incr overlays
      }
    }
  }
}
if {$overlays == 0} {
  fail "no partition TopMetal1 supply pins found"
}
puts "pdn: $overlays TopMetal1 overlay straps over partition supply pins"

# Tap each rail six times: two north and two south on the ring, one east and
# one west at the ends of the TopMetal2 strap nearest the die's middle
set top_metal2 [$tech findLayer TopMetal2]
set die [$block getDieArea]
set core [$block getCoreArea]
set tap_length [dbu 10.0]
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
  set north ""
  set south ""
  set middle ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_metal2} continue
      if {[$wire yMin] > [$core yMax]} {
        set north $wire
      } elseif {[$wire yMax] < [$core yMin]} {
        set south $wire
      } elseif {[$wire getDX] > [$core dx]} {
        set distance [expr {abs(([$wire yMin] + [$wire yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2)}]
        if {$middle eq "" || $distance < $best} {
          set middle $wire
          set best $distance
        }
      }
    }
  }
  if {$north eq "" || $south eq "" || $middle eq ""} {
    fail "no ring or strap on $name to tap"
  }
  foreach fraction {0.25 0.75} {
    set x [expr {round([$die xMin] + $fraction * [$die dx])}]
    foreach wire [list $north $south] {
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
