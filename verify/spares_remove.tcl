# Copy of a layout less one spare cluster

foreach name {ODB OUT LIMIT} {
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
set limit [expr {$::env(LIMIT) * [$block getDefUnits]}]

# Centre of each cluster's cells
array set box {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d\d)_} [$inst getName] -> tag]} continue
  lappend members($tag) $inst
  set b [$inst getBBox]
  if {![info exists box($tag)]} {
    set box($tag) [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  lassign $box($tag) x0 y0 x1 y1
  set box($tag) [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
}
if {[array size box] == 0} {
  puts "FAIL: $::env(ODB) has no spare cluster to remove"
  exit 1
}

# Pick the cluster that alone covers the most registers
array set alone {}
foreach tag [array names box] {
  set alone($tag) 0
}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set b [$inst getBBox]
  set x [expr {([$b xMin] + [$b xMax]) / 2.0}]
  set y [expr {([$b yMin] + [$b yMax]) / 2.0}]
  set near {}
  foreach tag [array names box] {
    lassign $box($tag) x0 y0 x1 y1
    if {hypot(($x0 + $x1) / 2.0 - $x, ($y0 + $y1) / 2.0 - $y) <= $limit} {
      lappend near $tag
    }
  }
  if {[llength $near] == 1} {
    incr alone([lindex $near 0])
  }
}
set chosen ""
foreach tag [lsort [array names alone]] {
  if {$chosen eq "" || $alone($tag) > $alone($chosen)} {
    set chosen $tag
  }
}

# Remove its cells and tie nets, which are dont_touch
set nets {}
foreach value {one zero} {
  set net [$block findNet ${chosen}_$value]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
foreach inst $members($chosen) {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
write_db $::env(OUT)
puts "remove: $chosen removed, the only cluster within $::env(LIMIT) um of $alone($chosen) registers, written to $::env(OUT)"
