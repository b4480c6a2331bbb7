# vrc_core functional mode

source /opt/signoff/sdc.tcl

# Main clock period
#
# 8.333 ns is the specification's 120 MHz. The 125 MHz speed grade's sign-off, and the flow that builds the one
# layout for both grades, set VRC_CLK_PERIOD to 8.0. Bounds that the main period sets follow it.
set clk_period [expr {[info exists ::env(VRC_CLK_PERIOD)] ? $::env(VRC_CLK_PERIOD) : 8.333}]

# Main clock, 120 MHz, or 125 MHz in that speed grade
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock, 50 MHz
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Propagate both clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock-path transition limit
#
# The SRAM clock pins are characterised to 0.595 ns at the slow corner and only 0.38 ns at the fast one, the
# tightest of any clock pin, since the clock buffers, gates and flops accept 2.5 ns. One limit at 0.38 ns holds at
# both corners and keeps the SRAM clock pins 36% inside their slow-corner limit.
set_max_transition -clock_path 0.38 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Partition views
#
# A run that reads the partitions as their Liberty views sees neither their registers nor their wires to the top.
# The margins below cover what the views cannot show. The flat run, with the partitions' netlists, needs none of them.
set pipe_views [get_lib_cells -quiet */vrc_pipe]

# Derate the views' clock-to-output arcs early by 7%, because their tables take the top's wire as a lumped load and
# read the early delay up to 1.1% late
if {[llength $pipe_views]} {
    set_timing_derate -early -cell_delay 0.93 $pipe_views
}

# Hold scan and test control inactive
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Reference points for port budgets
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Margins on clk port budgets with the partition views
#
# The mean arrival of clk then counts only the top's own registers, and every partition register is clocked
# ahead of them, so the views' reference point lies later than flat timing's. Input setup and output hold then
# read no more slack than flat timing and need no margin, while output setup and input hold need the difference.
# At the slow corner it was 0.211 ns on the final layouts of commit 14d1f8f and 0.237 ns on those of commit
# 7ee6a58, where a margin of 0.22 ns left every clk output 0.021 ns short against flat timing. At the fast
# corner it was 0.058 and 0.069 ns. Output setup is tightened by 0.30 ns, and input hold by 0.30 ns at the slow
# and typical corners and 0.13 ns at the fast one. Sign-off times one corner a session (SIGNOFF_ROLE). The flow's
# sessions load both corners and take the fast figure, since input hold binds only there: on the 8.0 ns trial's
# global route the clk inputs kept over 1.1 ns of hold slack at the slow corner. make verify-views-flat checks
# each layout against flat timing port by port at each corner.
set clk_views [llength $pipe_views]
set clk_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]
set clk_setup_margin [expr {$clk_views ? 0.30 : 0.0}]
set clk_hold_margin [expr {!$clk_views ? 0.0 : $clk_role in {slow typical} ? 0.30 : 0.13}]
# The reference can also lie the other way: on release 1.6's final layouts the partitions' registers arrived
# later on average than the top's own, so flat timing's mean lay 0.069 ns (slow) and 0.020 ns (fast) after the
# views', and input setup and output hold read that much more slack through the views (make verify-views-flat at
# 125 MHz). Those two checks are tightened by 0.10 ns at the slow and typical corners and 0.03 ns at the fast one.
set clk_ref_margin [expr {!$clk_views ? 0.0 : $clk_role in {slow typical} ? 0.10 : 0.03}]

# Voxel stream
set_input_delay {*}$clk_outside -max [expr {4.5 + $clk_ref_margin}] [get_ports {vox_valid vox_data[*]}]
set_input_delay {*}$clk_outside -min [expr {-$clk_hold_margin}] [get_ports {vox_valid vox_data[*]}]
set_output_delay {*}$clk_outside -max [expr {4.5 + $clk_setup_margin}] [get_ports vox_ready]
set_output_delay {*}$clk_outside -min [expr {-$clk_ref_margin}] [get_ports vox_ready]

# Pixel stream
set_input_delay {*}$clk_outside -max [expr {3.75 + $clk_ref_margin}] [get_ports pix_ready]
set_input_delay {*}$clk_outside -min [expr {-$clk_hold_margin}] [get_ports pix_ready]
set_output_delay {*}$clk_outside -max [expr {3.75 + $clk_setup_margin}] [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$clk_outside -min [expr {-$clk_ref_margin}] [get_ports {pix_valid pix_data[*]}]

# Register port
set cfg_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 8.0 $cfg_in
set_input_delay {*}$cfg_outside -min 0.0 $cfg_in
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -max 8.0 $cfg_out
set_output_delay {*}$cfg_outside -min 0.0 $cfg_out

# Scan chains, 0 to 17 on clk and 18 on cfg_clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max [expr {4.5 + $clk_ref_margin}] [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min [expr {-$clk_hold_margin}] [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max [expr {4.5 + $clk_setup_margin}] [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min [expr {-$clk_ref_margin}] [get_ports $clk_scan_out]
set_input_delay {*}$cfg_outside -max 4.5 [get_ports {scan_in[18]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$cfg_outside -max 4.5 [get_ports {scan_out[18]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[18]}]

# Scan data with scan_en low
#
# Every scan_in ends at the SCD pin of a mux-scan flop whose SCE is scan_en, which this mode holds at 0, so no
# register takes its value and its setup check is false. verify/scan_data.tcl proves this on the netlist, and the
# hold check stays. The flow's own sessions keep the setup check, because they free scan_en to repair the shift
# paths and write the timing views from this file.
if {![info exists ::flow_session]} {
    # Cut setup from scan data, proved unobservable with scan_en at 0
    set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Asynchronous resets
#
# Bound each reset from its pin to the synchroniser that releases it, within one main-clock period and without
# clock latency. Both resets assert asynchronously and no register samples them as data, so hold is cut.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Crossings between clk and cfg_clk
#
# The clocks are asynchronous. Every crossing is a level through a two-flop synchroniser, data held stable by
# the register port's handshake, or the main reset, which cfg_ack alone samples, only at the edge that would
# raise it.
# Each path is bounded to one main-clock period without clock latency, and hold is cut.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
