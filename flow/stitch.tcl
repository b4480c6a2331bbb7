# Scan chain stitching by location

# Follow a flop's clock pin back through buffers, inverters and clock gates to
# the port that clocks it
proc clock_root {iterm} {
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
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      set name [[$input getMTerm] getName]
      if {[$input isInputSignal] && $name in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Tell whether a flop's clock passes a clock gate on its way from the port
proc behind_gate {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return 1
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[regexp -- $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block net_$name]
    $bterm connect $net
  }
  return $net
}

# Give each clock domain its share of the chains, order its flops in a
# serpentine over horizontal bands, and cut the order into equal chains. The
# patterns (regular expressions) name flops that may not end a chain. With
# gated_first, the flops behind clock gates come ahead of the free-running
# ones: the gated branches arrive later at the fast corner, so a link from a
# free-running flop into a gated one needs a hold cell. In this order a single
# link steps between the two, from gated to free-running. The free-running
# flops that capture input ports come last: the tree stage clocks them early,
# so that only the chain's last link leaves them.
proc stitch_chains {chains_per_clock band_height never_last {first_chain 0} {gated_first 0}} {
  set block [ord::get_db_block]
  set band [dbu $band_height]

  # Collect scan flops by clock
  array set flops {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains_per_clock $root]} {
      fail "flop [$inst getName] is clocked from '$root', which has no chains"
    }
    lappend flops($root) $inst
  }

  set scan_enable [port_net $block scan_en]
  set chain $first_chain
  dict for {clock count} $chains_per_clock {
    if {![info exists flops($clock)]} {
      fail "no scan flops on clock $clock"
    }

    # Order the flops in a serpentine
    set keyed {}
    foreach inst $flops($clock) {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key $inst]
    }
    set ordered {}
    set free {}
    set inputs {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set inst [lindex $item 2]
      if {$gated_first && ![behind_gate [$inst findITerm CLK]] && [captures_input $inst]} {
        lappend inputs $inst
      } elseif {$gated_first && ![behind_gate [$inst findITerm CLK]]} {
        lappend free $inst
      } else {
        lappend ordered $inst
      }
    }
    if {$gated_first} {
      puts "scan: $clock has [llength $ordered] flops behind clock gates, stitched ahead of [llength $free] free-running and [llength $inputs] on input ports"
      set ordered [concat $ordered $free $inputs]
    }

    # Cut into equal chains and connect them
    set total [llength $ordered]
    for {set k 0} {$k < $count} {incr k} {
      set first [expr {$k * $total / $count}]
      set last [expr {($k + 1) * $total / $count - 1}]
      set members [lrange $ordered $first $last]

      # Swap a flop that may not end a chain with the nearest one that may
      for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
        if {![matches_any [[lindex $members $i] getName] $never_last]} break
      }
      if {$i < 0} {
        fail "chain $chain has no flop that may end it"
      }
      set tail [lindex $members end]
      set members [lreplace $members end end [lindex $members $i]]
      set members [lreplace $members $i $i $tail]

      set previous [port_net $block scan_in\[$chain\]]
      foreach inst $members {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
          $q connect [odb::dbNet_create $block scan_q_[$inst getId]]
        }
        set previous [$q getNet]
      }

      # Drive the scan output from the last flop, dropping its tie cell
      set out [$block findBTerm scan_out\[$chain\]]
      if {$out eq "NULL"} {
        fail "scan port scan_out\[$chain\] is missing"
      }
      set old [$out getNet]
      $out disconnect
      $out connect $previous
      if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $tie
          }
        }
        if {[llength [$old getITerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
      puts [format "scan: chain %d on %s, %d flops, ends at %s" $chain $clock [llength $members] [[lindex $members end] getName]]
      incr chain
    }
  }
}
