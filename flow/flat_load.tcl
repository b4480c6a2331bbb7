# Flat design of both levels for OpenSTA

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "environment variable $name is not set"
    }
  }
}

proc require_file {path} {
  if {![file exists $path]} {
    fail "missing input $path"
  }
}

# Run single-threaded, since the verification scripts run sessions side by side
sta::set_thread_count 1

# Read the corner's cell and SRAM libraries
require_env CORNER
set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $::env(CORNER) {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set sram_lib slow_1p08V_125C
  }
  typ {
    set cell_lib sg13g2_stdcell_typ_1p20V_25C
    set sram_lib typ_1p20V_25C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    set sram_lib fast_1p32V_m55C
  }
  default {
    fail "unknown corner $::env(CORNER)"
  }
}
set libraries [list $cell_dir/$cell_lib.lib]
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libraries $sram_dir/${master}_$sram_lib.lib
}
foreach path $libraries {
  require_file $path
  read_liberty $path
}

# Link the top with the partitions as modules of their own netlist, or the
# partition alone where LEVEL names it, or the top with the partitions as
# their Liberty view (PIPE_LIB) where LEVEL is vrc_core_views
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "vrc_core"}]
if {$level eq "vrc_core_views"} {
  require_env {PIPE_LIB CORE_NETLIST}
  require_file $::env(PIPE_LIB)
  read_liberty $::env(PIPE_LIB)
} else {
  require_env PIPE_NETLIST
  require_file $::env(PIPE_NETLIST)
  read_verilog $::env(PIPE_NETLIST)
}
set partitions {}
if {$level eq "vrc_core_views"} {
  require_file $::env(CORE_NETLIST)
  read_verilog $::env(CORE_NETLIST)
  if {![link_design vrc_core]} {
    fail "vrc_core does not link"
  }
  foreach partition {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
    set cell [get_cells -quiet $partition]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "vrc_pipe" || [llength [get_cells -quiet $partition/*]] > 0} {
      fail "$partition is not an instance of the vrc_pipe view"
    }
  }
} elseif {$level eq "vrc_pipe"} {
  if {![link_design vrc_pipe]} {
    fail "vrc_pipe does not link"
  }
} else {
  require_env CORE_NETLIST
  require_file $::env(CORE_NETLIST)
  read_verilog $::env(CORE_NETLIST)
  if {![link_design vrc_core]} {
    fail "vrc_core does not link"
  }
  set partitions {u_pipe0 u_pipe1 u_pipe2 u_pipe3}
}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "vrc_pipe"} {
    fail "$partition is not a vrc_pipe instance"
  }
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    fail "$partition is a black box, not the partition's netlist"
  }
}
puts "flat: linked $level with [llength [get_cells -hierarchical -quiet *]] instances at the $::env(CORNER) corner"

# Read the parasitics, each partition's own with its instance path. The
# extractor writes a flat layout with '|' as divider and leaves the '/' in flat
# cell names bare, which the reader then takes for hierarchy, so flat_sta.sh
# hands over copies with '/' as divider and those '/' escaped.
proc read_parasitics {path {instance ""}} {
  require_file $path
  if {[catch {exec grep -m1 {^\*DIVIDER} $path} header]} {
    fail "$path states no divider"
  }
  set divider [lindex $header 1]
  if {$divider ne "/"} {
    fail "$path states the divider '$divider', not the '/' of a rewritten copy"
  }
  sta::redirect_string_begin
  if {$instance eq ""} {
    set status [catch {read_spef $path} message]
  } else {
    set status [catch {read_spef -path $instance $path} message]
  }
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    fail "$path does not read: $message"
  }
  set lost [regexp -all -line {not found} $log]
  if {$lost > 0} {
    fail "$lost names in $path are not in the netlist[expr {$instance eq "" ? "" : " under $instance"}]"
  }
  set complaints [regexp -all -line {^(Warning|Error)} $log]
  if {$complaints > 0} {
    fail "$complaints warnings or errors while reading $path"
  }
}
set parasitics 0
if {$level eq "vrc_pipe" && [info exists ::env(PIPE_SPEF)] && $::env(PIPE_SPEF) ne ""} {
  read_parasitics $::env(PIPE_SPEF)
  set parasitics 1
  puts "flat: parasitics from $::env(PIPE_SPEF)"
} elseif {$level eq "vrc_core_views" && [info exists ::env(CORE_SPEF)] && $::env(CORE_SPEF) ne ""} {
  read_parasitics $::env(CORE_SPEF)
  set parasitics 1
  puts "flat: parasitics from $::env(CORE_SPEF), the partitions as their views"
} elseif {$level ne "vrc_pipe" && [info exists ::env(CORE_SPEF)] && $::env(CORE_SPEF) ne ""} {
  require_env PIPE_SPEF
  read_parasitics $::env(CORE_SPEF)
  foreach partition $partitions {
    read_parasitics $::env(PIPE_SPEF) $partition
  }
  set parasitics 1
  puts "flat: parasitics from $::env(CORE_SPEF) and, in every partition, $::env(PIPE_SPEF)"
} else {
  puts "flat: NO PARASITICS read, so wires are not counted and no slack here is a sign-off figure"
}
