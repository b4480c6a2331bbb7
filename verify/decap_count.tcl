# Decap count of a layout

foreach name {ODB OUT} {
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
set scale [expr {double([$block getDefUnits])}]
puts "decap_count: [$block getName] from $::env(ODB)"

# Count decap cells by master, and the free row space that decap and fill share
set decap {}
set decap_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $scale * [$master getHeight] / $scale}]
  if {[regexp {^sg13g2_decap_\d+$} [$master getName]]} {
    dict incr decap [$master getName]
    set decap_area [expr {$decap_area + $area}]
  } elseif {[$master isFiller]} {
    set fill_area [expr {$fill_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] / $scale * [$box dy] / $scale}]
}

# Write one line a figure
set out [open $::env(OUT) w]
puts $out "design [$block getName]"
dict for {master count} $decap {
  puts $out "cells $master $count"
}
puts $out [format "area_um2 decap %.2f" $decap_area]
puts $out [format "area_um2 fill %.2f" $fill_area]
puts $out [format "area_um2 rows %.2f" $row_area]
close $out
dict for {master count} $decap {
  puts "decap_count: $count $master"
}
puts [format "decap_count: decap %.0f um2 and fill %.0f um2 in %.0f um2 of rows" $decap_area $fill_area $row_area]
if {[dict size $decap] == 0} {
  puts "FAIL: [$block getName] holds no decap cell"
  exit 1
}
