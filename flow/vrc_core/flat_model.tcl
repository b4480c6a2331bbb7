# Top's Liberty model at one corner, measured on the flat design
#
# Run by sta from flow/vrc_core/views.tcl. The top's model measures its
# clock-to-output arcs and its checks through the partitions. Measured
# through the partitions' own views, whose output arcs take the top's wire as
# a lumped load, the 16 scan outputs read up to 0.043 ns early against flat
# timing (release 1.2 run at bc3c6d9). Here every partition is its own
# netlist with its own parasitics, as in flat timing.
#
# Environment: CORNER, PIPE_NETLIST, CORE_NETLIST, PIPE_SPEF, CORE_SPEF (both
# with '/' as divider), SDC (the functional constraints without port
# drivers) and MODEL (the Liberty file to write).

source [file join [file dirname [info script]] .. flat_load.tcl]
source [file join [file dirname [info script]] .. timing_model.tcl]
require_env {SDC MODEL}
if {!$parasitics} {
  fail "the flat design has no parasitics"
}

# Read the constraints as the flow's views session does: the tree built, the
# scan inputs' setup paths kept, and no source latency
require_file $::env(SDC)
set ::flow_session 1
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $::env(SDC)} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$status} {
  fail "$::env(SDC) does not read: $message"
}
if {[regexp -line {^(Warning|Error)} $log]} {
  fail "warnings or errors while reading $::env(SDC)"
}
set_clock_latency -source 0 [all_clocks]
write_top_model vrc_core $::env(CORNER) $::env(MODEL)
puts "views: wrote $::env(MODEL) from the flat design"
