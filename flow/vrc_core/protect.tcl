# Partition pin protection

# The partition's abstract carries no antenna figures, so the router cannot
# see the gates behind its inputs or judge the gates that its outputs drive.
# Each partition input and each gate that a partition drives gets a diode on
# its net, within partition_diode_reach once legalized.

proc is_diode {iterm} {
  global partition_diode antenna_diode
  return [expr {[[[$iterm getInst] getMaster] getName] in [list $partition_diode $antenna_diode]}]
}

# Step a point that lies on a partition out to its nearest edge, so that a
# cell placed there lands in the cross
proc outside_partition {box x y width height} {
  if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
    return [list $x $y]
  }
  set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                  [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  switch [lindex [lsort -stride 2 -integer -index 0 $edges] 1] {
    west {set x [expr {[$box xMin] - $width}]}
    east {set x [$box xMax]}
    south {set y [expr {[$box yMin] - $height}]}
    north {set y [$box yMax]}
  }
  return [list $x $y]
}

# List the partition pins and partition-driven gates that have no diode on
# their net within reach, each as {name net box x y}
proc unprotected_partition_pins {} {
  global partition_diode_reach
  set reach [dbu $partition_diode_reach]
  set found {}
  foreach partition [block_macros] {
    set box [$partition getBBox]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set gates {}
      if {[$iterm isInputSignal]} {
        lappend gates $iterm
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![is_diode $load] && ![[[$load getInst] getMaster] isBlock]} {
            lappend gates $load
          }
        }
      }
      foreach gate $gates {
        lassign [$gate getAvgXY] found_xy x y
        set covered 0
        foreach other [$net getITerms] {
          if {![is_diode $other]} continue
          lassign [$other getAvgXY] found_xy diode_x diode_y
          if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          lappend found [list "[[$gate getInst] getName]/[[$gate getMTerm] getName]" $net $box $x $y]
        }
      }
    }
  }
  return $found
}

# Put a diode beside each unprotected pin or gate, just outside the partition,
# and return how many were added; the caller legalizes them
proc protect_partition_pins {} {
  global partition_diode
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $partition_diode]
  set index 0
  while {[$block findInst partition_diode_$index] ne "NULL"} {
    incr index
  }
  set added 0
  foreach entry [unprotected_partition_pins] {
    lassign $entry name net box x y
    lassign [outside_partition $box $x $y [$master getWidth] [$master getHeight]] x y
    while {[$block findInst partition_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master partition_diode_$index]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
  return $added
}
