# Scan data unobservable with scan_en low

source [file join [file dirname [info script]] .. flow flat_load.tcl]

# Find the mux-scan flops in the cell library, whose next state takes SCD only
# while SCE is high
require_file $cell_dir/$cell_lib.lib
set liberty_file [open $cell_dir/$cell_lib.lib]
set liberty [read $liberty_file]
close $liberty_file
array set mux_scan {}
foreach chunk [lrange [split [string map [list "\n  cell (" \x01] $liberty] \x01] 1 end] {
  if {![regexp {^"?(\w+)"?\s*\)} $chunk -> name]} {
    fail "unparsed cell header in $cell_lib.lib: [string range $chunk 0 40]"
  }
  if {[regexp {next_state\s*:\s*"\(SCE\*SCD\)\+\((?:!SCE|SCE')\*D\)"} $chunk]} {
    set mux_scan($name) 1
  }
}
if {[array size mux_scan] == 0} {
  fail "no mux-scan flop found in $cell_lib.lib"
}
puts "scan data: [array size mux_scan] mux-scan flops in $cell_lib.lib"

proc ref_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc inst_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

proc is_port {pin} {
  return [expr {[llength [get_ports -quiet [get_full_name $pin]]] == 1}]
}

proc is_buffer {cell_name} {
  set lib_cell [get_lib_cells -quiet */$cell_name]
  return [expr {[llength $lib_cell] == 1 && [get_property $lib_cell is_buffer]}]
}

# Check every pin that a scan input reaches: buffers and delay cells pass it
# on, and it may end only at the SCD pin of a mux-scan flop
set errors 0
set flops {}
set ports [get_ports -quiet scan_in*]
if {[llength $ports] == 0} {
  fail "$level has no scan_in port"
}
foreach port $ports {
  set ends 0
  foreach pin [get_fanout -from $port -flat] {
    if {[is_port $pin] || [get_property $pin direction] ne "input"} continue
    set ref [ref_of $pin]
    set name [get_full_name $pin]
    if {[is_buffer $ref]} continue
    if {[string match "*antenna*" $ref]} continue
    if {[info exists mux_scan($ref)] && [get_property $pin lib_pin_name] eq "SCD"} {
      lappend flops [inst_of $pin]
      incr ends
      continue
    }
    puts "scan data: [get_full_name $port] reaches $name ($ref)"
    incr errors
  }
  if {$ends == 0} {
    puts "scan data: [get_full_name $port] reaches no scan flop"
    incr errors
  }
}
puts "scan data: [llength $ports] scan inputs reach [llength [lsort -unique $flops]] scan flops"

# Check that each of those flops takes SCE from scan_en through buffers only
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] != 1} {
  fail "$level has no scan_en port"
}
foreach flop [lsort -unique $flops] {
  set sce [get_pins $flop/SCE]
  set starts [get_fanin -to $sce -flat -startpoints_only]
  set names [lmap start $starts {get_full_name $start}]
  if {$names ne [list scan_en]} {
    puts "scan data: $flop/SCE comes from [join $names {, }], not from scan_en alone"
    incr errors
    continue
  }
  foreach pin [get_fanin -to $sce -flat] {
    if {[is_port $pin] || [get_property $pin direction] ne "input" || [get_full_name $pin] eq "$flop/SCE"} continue
    set ref [ref_of $pin]
    if {![is_buffer $ref]} {
      puts "scan data: $flop/SCE passes through [get_full_name $pin] ($ref), not a buffer"
      incr errors
    }
  }
}
if {$errors > 0} {
  fail "$errors scan data paths are observable with scan_en low in $level"
}
puts "PASS: with scan_en low every scan_in of $level ends only at SCD pins of mux-scan flops whose SCE is scan_en"
