# Layout summary for the picture

set odb $::env(ODB)
set out $::env(DUMP)
if {![file exists $odb]} {
  puts "FAIL: missing input $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set scale [expr {double([$block getDefUnits])}]

proc box_um {box} {
  global scale
  return [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

set file [open $out w]
puts $file "die [box_um [$block getDieArea]]"
puts $file "core [box_um [$block getCoreArea]]"

# Macros and hardened blocks, cells by their unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $file "macro [$inst getName] [$inst getOrient] [box_um [$inst getBBox]]"
  } elseif {![$master isFiller] && [$inst isPlaced]} {
    set parts [split [$inst getName] /]
    set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
    if {$unit eq "u_back" && [llength $parts] > 2} {
      set unit [lindex $parts 1]
    }
    puts $file "cell $unit [box_um [$inst getBBox]]"
  }
}

# Upper supply straps
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in {TopMetal1 TopMetal2}} {
        puts $file "strap $layer [$net getName] [box_um $wire]"
      }
    }
  }
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file "pin [$bterm getName] [box_um $box]"
    }
  }
}
close $file
puts "image: wrote $out"
