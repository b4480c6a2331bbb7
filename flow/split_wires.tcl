# Wires that extraction splits

# The router writes every segment, via and patch of a net as a path of its
# own, and extraction joins them by geometry before it builds the RC
# network. Where four segment ends and a pin via meet at one point, some
# orders of those paths lose the joint, and the net is extracted in two
# parts with no resistor between them. Writing the same paths in another
# order keeps every shape and gives a whole network, which a session of its
# own then confirms on the database as sign-off reads it.

# List the nets whose extracted RC network does not join all their pins
proc split_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    array unset parent
    set terms {}
    foreach node [$net getCapNodes] {
      set parent([$node getId]) [$node getId]
      if {[$node isITerm]} {
        dict set terms I[$node getNode] [$node getId]
      } elseif {[$node isBTerm]} {
        dict set terms B[$node getNode] [$node getId]
      }
    }
    foreach rseg [$net getRSegs] {
      set ends {}
      foreach node [list [$rseg getSourceNode] [$rseg getTargetNode]] {
        if {![info exists parent($node)]} break
        while {$parent($node) != $node} {
          set node $parent($node)
        }
        lappend ends $node
      }
      if {[llength $ends] == 2} {
        set parent([lindex $ends 0]) [lindex $ends 1]
      }
    }
    set groups {}
    dict for {term node} $terms {
      while {$parent($node) != $node} {
        set node $parent($node)
      }
      dict set groups $node 1
    }
    if {[dict size $terms] < $pins || [dict size $groups] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Extract a database in a session of its own and return its split nets
proc check_split_wires {odb} {
  global extraction_rules
  set ::env(SPLIT_CHECK_ODB) $odb
  set ::env(SPLIT_CHECK_RULES) $extraction_rules
  set script $::env(FLOW_DIR)/split_check.tcl
  if {[catch {exec [ord::get_exe_path] -no_splash -no_init -threads 1 -exit $script 2>@1} log]} {
    puts $log
    fail "the extraction check of $odb stopped"
  }
  if {![regexp -line {^split check: (\d+) of (\d+) nets split$} $log -> count checked]} {
    puts $log
    fail "the extraction check of $odb printed no result"
  }
  set names [lmap {line name} [regexp -all -inline -line {^split: (\S+)$} $log] {set name}]
  if {[llength $names] != $count} {
    fail "the extraction check of $odb names [llength $names] split nets and counts $count"
  }
  return $names
}

# Read a wire of separate paths as one list of items per path, or return
# nothing for a wire with junctions, shorts, rules or virtual wires
proc wire_paths {wire} {
  # The decoder gives no patch offsets to Tcl, so read them from the raw wire
  set rects {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    switch [$decoder next] {
      0 {
        if {[llength $path] > 0} {
          lappend paths $path
        }
        set path [list [list path [[$decoder getLayer] getName] [$decoder getWireType]]]
      }
      4 { lappend path [list point {*}[$decoder getPoint]] }
      5 { lappend path [list point {*}[$decoder getPoint_ext]] }
      6 { lappend path [list via [[$decoder getVia] getName]] }
      7 { lappend path [list tech_via [[$decoder getTechVia] getName]] }
      8 {
        lappend path [list rect {*}[lindex $rects 0]]
        set rects [lrange $rects 1 end]
      }
      9 { lappend path [list iterm [[$decoder getITerm] getId]] }
      10 { lappend path [list bterm [[$decoder getBTerm] getId]] }
      12 break
      default { return {} }
    }
  }
  if {[llength $path] > 0} {
    lappend paths $path
  }
  return $paths
}

# Write a net's wire from its paths
proc write_wire_paths {net paths} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach path $paths {
    foreach item $path {
      set values [lrange $item 1 end]
      switch [lindex $item 0] {
        path { $encoder newPath [$tech findLayer [lindex $values 0]] [lindex $values 1] }
        point { $encoder addPoint {*}$values }
        via { $encoder addVia [$block findVia [lindex $values 0]] }
        tech_via { $encoder addTechVia [$tech findVia [lindex $values 0]] }
        rect { $encoder addRect {*}$values }
        iterm { $encoder addITerm [odb::dbITerm_getITerm $block [lindex $values 0]] }
        bterm { $encoder addBTerm [odb::dbBTerm_getBTerm $block [lindex $values 0]] }
      }
    }
  }
  $encoder end
}

# Order the paths in reverse first, then shuffled with the attempt as seed
proc reorder_paths {paths attempt} {
  if {$attempt == 1} {
    return [lreverse $paths]
  }
  expr {srand($attempt)}
  set keyed [lmap path $paths {list [expr {rand()}] $path}]
  return [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
}

# Rewrite every split net's wire until a fresh session extracts it whole,
# and fail the stage on a net that stays split. The scratch database is
# removed afterwards.
proc repair_split_wires {scratch {attempts 8}} {
  set block [ord::get_db_block]
  write_db $scratch
  set split [check_split_wires $scratch]
  puts "wires: [llength $split] nets split by extraction[expr {[llength $split] ? ": [join $split {, }]" : ""}]"
  set original {}
  for {set attempt 1} {$attempt <= $attempts && [llength $split] > 0} {incr attempt} {
    foreach name $split {
      set net [$block findNet $name]
      if {![dict exists $original $name]} {
        dict set original $name [wire_paths [$net getWire]]
      }
      set paths [dict get $original $name]
      if {[llength $paths] == 0} {
        file delete $scratch
        fail "wires: $name is split by extraction, and its wire holds junctions, rules or virtual wires that are not rewritten here"
      }
      write_wire_paths $net [reorder_paths $paths $attempt]
    }
    write_db $scratch
    set split [check_split_wires $scratch]
    puts "wires: path order $attempt of the rewritten nets leaves [llength $split] split"
  }
  file delete $scratch
  if {[llength $split] > 0} {
    fail "wires: [llength $split] nets stay split after $attempts path orders: [join $split {, }]"
  }
  if {[dict size $original] > 0} {
    puts "wires: rewrote [dict size $original] nets in a new path order, every net extracts whole"
  }
}
