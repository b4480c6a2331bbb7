# Ring latency from register to register across the top

source [file join [file dirname [info script]] .. flow flat_load.tcl]
require_env {SDC}

# Trace in the functional mode, where case analysis leaves the scan paths out
require_file $::env(SDC)
set ::clock_tree_built 0
read_sdc $::env(SDC)

# The specification allows three registers a hop, and the design has two
set limit 3
set expected 2
array set register {}
foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}
puts "ring: [array size register] registers in the flat design"

proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_full_name $object]
  }
  return [lsort $result]
}

proc partition_of {name} {
  if {[regexp {^(u_pipe[0-3])/} $name -> partition]} {
    return $partition
  }
  return ""
}

# Drop antenna diodes, which end a net without being a register
proc without_diodes {pins} {
  set kept {}
  foreach pin $pins {
    set cell [file dirname $pin]
    if {$cell ne "." && [string match "*antenna*" [get_property [get_cells $cell] ref_name]]} continue
    lappend kept $pin
  }
  return $kept
}

# Count the registers from the sender's output register to the receiver's
# input register: every top register on the way, and the input register
proc hop_registers {sender receiver from_pin to_pin} {
  global register

  # The output register behind the sender's pin
  set starts [names [get_fanin -to [get_pins $sender/$from_pin] -startpoints_only -flat]]
  if {[llength $starts] == 0} {
    return [list 0 "no register drives $sender/$from_pin"]
  }
  foreach start $starts {
    set inst [file dirname $start]
    if {[partition_of $start] ne $sender || ![info exists register($inst)]} {
      return [list 0 "$sender/$from_pin is driven from $start, not from an output register of $sender"]
    }
  }

  # The input registers behind the receiver's pin
  set inputs [without_diodes [names [get_fanout -from [get_pins $receiver/$to_pin] -endpoints_only -flat]]]
  if {[llength $inputs] == 0} {
    return [list 0 "$receiver/$to_pin reaches no register"]
  }
  foreach input $inputs {
    if {[partition_of $input] ne $receiver || ![info exists register([file dirname $input])]} {
      return [list 0 "$receiver/$to_pin reaches $input, not an input register of $receiver"]
    }
  }

  # Step through top registers, one clock a step, until the input registers are reached
  set frontier [get_pins $sender/$from_pin]
  set path [list [file dirname [lindex $starts 0]]]
  for {set count 1} {$count <= 8} {incr count} {
    set ends [without_diodes [names [get_fanout -from $frontier -endpoints_only -flat]]]
    set next {}
    foreach end $ends {
      if {[lsearch -exact $inputs $end] >= 0} {
        return [list $count "[join $path { -> }] -> [file dirname $end]"]
      }
      set inst [file dirname $end]
      if {[partition_of $end] eq "" && [info exists register($inst)] && [file tail $end] eq "D"} {
        lappend next {*}[get_pins -of_objects [get_cells $inst] -filter "direction==output"]
        lappend path $inst
      }
    }
    if {[llength $next] == 0} {
      return [list 0 "$sender/$from_pin does not reach $receiver/$to_pin through top registers"]
    }
    set frontier $next
  }
  return [list 0 "$sender/$from_pin reaches $receiver/$to_pin only after more than 8 registers"]
}

# Every hop and both wraps, eastbound from pipeline p to p + 1 and westbound from p to p - 1
set failures 0
set traced 0
foreach {direction width step} {east 12 1 west 24 3} {
  for {set p 0} {$p < 4} {incr p} {
    set sender u_pipe$p
    set receiver u_pipe[expr {($p + $step) % 4}]
    set counts {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lassign [hop_registers $sender $receiver ring_${direction}_out\[$bit\] ring_${direction}_in\[$bit\]] count detail
      incr traced
      lappend counts $count
      if {$count != $expected} {
        incr failures
        puts [format "ring: %s %s -> %s bit %d: %s" $direction $sender $receiver $bit [expr {$count ? "$count registers ($detail)" : $detail}]]
      }
      if {$bit == 0} {
        set example $detail
      }
    }
    set low [tcl::mathfunc::min {*}$counts]
    set high [tcl::mathfunc::max {*}$counts]
    set wrap [expr {($direction eq "east" && $p == 3) || ($direction eq "west" && $p == 0) ? ", wrap" : ""}]
    puts [format "ring: %s %s -> %s%s: %d bits, %s registers (bit 0: %s)" $direction $sender $receiver $wrap $width \
      [expr {$low == $high ? $low : "$low to $high"}] $example]
  }
}

# Judge against the limit of three and the design's two
if {$failures > 0} {
  fail "$failures of $traced ring bits are not $expected registers from output register to input register (limit $limit)"
}
puts "ring: PASS, all $traced bits take $expected registers from output register to input register (limit $limit)"
