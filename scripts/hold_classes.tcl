# Hold cells by endpoint class

set hold_class_names {sram reset scan port other}
set hold_class_titles {
  sram  "SRAM input pins"
  reset "reset removal"
  scan  "scan data"
  port  "ring and other ports"
  other "other"
}
set hold_trace_depth 64

proc hold_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc hold_is_register {inst} {
  return [regexp {^sg13g2_(s?df|s?dl[hl]|s?lgcp)} [[$inst getMaster] getName]]
}

proc hold_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Follow a hold cell's input back through buffers and delay cells
proc hold_chain_start {inst} {
  set iterm [$inst findITerm A]
  for {set depth 0} {$depth < $::hold_trace_depth} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list open [hold_pin_name $iterm]]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list open [$net getName]]
    }
    set cell [$driver getInst]
    if {![hold_is_buffer $cell]} {
      return [list pin [hold_pin_name $driver]]
    }
    set iterm [$cell findITerm A]
  }
  return [list deep [hold_pin_name $iterm]]
}

# Endpoints of a hold cell's forward cone, as {kind pin} pairs
proc hold_endpoints {inst} {
  set endpoints {}
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  for {set level 0} {$level < $::hold_trace_depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] in {OUTPUT INOUT}} {
            lappend endpoints [list port [$bterm getName]]
          }
        }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          set target [$load getInst]
          set master [$target getMaster]
          set pin [[$load getMTerm] getName]
          if {[$master isBlock]} {
            lappend endpoints [list sram [hold_pin_name $load]]
          } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
            continue
          } elseif {[hold_is_register $target]} {
            switch -- $pin {
              RESET_B - SET_B { set kind reset }
              SCD { set kind scan }
              D - SCE - GATE { set kind data }
              default { set kind unknown }
            }
            lappend endpoints [list $kind [hold_pin_name $load]]
          } elseif {![dict exists $seen [$target getName]]} {
            dict set seen [$target getName] 1
            lappend next $target
          }
        }
      }
    }
    set front $next
  }
  if {[llength $front] > 0} {
    lappend endpoints [list deep [[lindex $front 0] getName]]
  }
  return $endpoints
}

# Class of one hold cell from its endpoints and its chain's start, or an
# error text. The first of these that matches wins:
#
#   reset   a RESET_B or SET_B pin (reset removal)
#   sram    an SRAM input pin
#   port    an output port, or any endpoint when the chain starts at an input
#           port (ring and other ports)
#   scan    an SCD pin of a mux-scan flop (scan data)
#   other   a D, SCE or GATE pin
#
# Any other pin, no endpoint at all, and a cone deeper than hold_trace_depth
# are errors.
proc hold_class {start endpoints} {
  set kinds [lsort -unique [lmap endpoint $endpoints {lindex $endpoint 0}]]
  if {[llength $endpoints] == 0} {
    return {error "drives no endpoint"}
  }
  if {"deep" in $kinds} {
    return [list error "has a cone deeper than $::hold_trace_depth levels"]
  }
  if {"unknown" in $kinds} {
    set pins [lmap endpoint $endpoints {
      if {[lindex $endpoint 0] ne "unknown"} continue
      lindex $endpoint 1
    }]
    return [list error "reaches [join $pins {, }], which no class covers"]
  }
  if {[lindex $start 0] in {open deep}} {
    return [list error "cannot be traced back from [lindex $start 1]"]
  }
  if {"reset" in $kinds} {
    return reset
  }
  if {"sram" in $kinds} {
    return sram
  }
  if {"port" in $kinds || [lindex $start 0] eq "port"} {
    return port
  }
  if {"scan" in $kinds} {
    return scan
  }
  return other
}

# Count the block's hold cells by class and write one list a class,
# <prefix>_<class>.txt, with each cell's start and endpoints. Fails when a
# hold cell cannot be traced or classified.
proc hold_classes {prefix} {
  set counts {}
  set lines {}
  foreach class $::hold_class_names {
    dict set counts $class 0
    dict set lines $class {}
  }
  set errors 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} [lindex [split $name /] end]]} continue
    if {![hold_is_buffer $inst]} {
      puts "hold: $name is a [[$inst getMaster] getName], not a buffer or delay cell"
      incr errors
      continue
    }
    set start [hold_chain_start $inst]
    set endpoints [hold_endpoints $inst]
    set class [hold_class $start $endpoints]
    if {[lindex $class 0] eq "error"} {
      puts "hold: $name [lindex $class 1]"
      incr errors
      continue
    }
    dict incr counts $class
    dict lappend lines $class [format "%s %s from %s to %s" $name [[$inst getMaster] getName] \
      [lindex $start 1] [join [lsort -unique [lmap endpoint $endpoints {join $endpoint :}]] " "]]
  }
  if {$errors > 0} {
    fail "$errors hold cells cannot be classified (listed above)"
  }

  # Write the lists
  file mkdir [file dirname $prefix]
  foreach class $::hold_class_names {
    set file [open ${prefix}_$class.txt w]
    foreach line [lsort [dict get $lines $class]] {
      puts $file $line
    }
    close $file
  }
  return $counts
}

# Read one database and print its counts, unless a flow stage sourced this file
if {![info exists ::flow_session]} {
  proc fail {message} {
    puts "FAIL: $message"
    exit 1
  }
  foreach name {ODB LISTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "environment variable $name is not set"
    }
  }
  if {![file exists $::env(ODB)]} {
    fail "missing input $::env(ODB)"
  }
  read_db $::env(ODB)
  set stage [file rootname [file tail $::env(ODB)]]
  puts "hold: classifying the hold cells of $::env(ODB)"
  set counts [hold_classes $::env(LISTS)]
  set total 0
  set row [format "hold: %-10s" $stage]
  foreach class $hold_class_names {
    append row [format "  %s %d" $class [dict get $counts $class]]
    incr total [dict get $counts $class]
  }
  puts "$row  total $total"
  puts "hold: lists in $::env(LISTS)_<class>.txt"
}
