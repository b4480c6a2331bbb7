# Worst setup and hold slack through every top-level port, in one mode and
# corner, on the flat design (LEVEL=vrc_core) or with the partitions read as
# their Liberty views (LEVEL=vrc_core_views), as the top's sign-off reads them
#
# Environment: those of flow/flat_load.tcl, and SDC, the mode's constraints.
# Writes one line per port and kind, "views_flat: PORT name max|min slack", and
# one per partition reset pin and kind for the paths from rst_n through it,
# "views_flat: PIN name max|min slack".

source [file join [file dirname [info script]] .. flow flat_load.tcl]
require_env SDC
if {!$parasitics} {
  fail "no parasitics read"
}

# Read the mode's constraints as sign-off does: after the tree, on-chip
# variation with recovery, removal and clock-gating checks
require_file $::env(SDC)
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $::env(SDC)} message]
set log [sta::redirect_string_end]
if {$status} {
  puts -nonewline $log
  fail "$::env(SDC) does not read: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set lines 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach kind {max min} {
    set paths [find_timing_paths -through $port -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} continue
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    puts [format "views_flat: PORT %s %s %.4f" $name $kind $slack]
    incr lines
  }
}
if {$lines == 0} {
  fail "no port has a timed path"
}

# Time the paths from rst_n through each partition's reset pin on their own,
# since a path from rst_n to the top's own registers can be the port's worst
# and hide them
set reset_pins [get_pins -quiet u_pipe*/rst_n]
if {[llength $reset_pins] != 4} {
  fail "[llength $reset_pins] partition reset pins found, not 4"
}
foreach pin $reset_pins {
  foreach kind {max min} {
    set paths [find_timing_paths -through [get_ports rst_n] -through $pin -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} continue
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    puts [format "views_flat: PIN %s %s %.4f" [get_full_name $pin] $kind $slack]
    incr lines
  }
}
puts "views_flat: DONE $lines"
