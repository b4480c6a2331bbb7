# vrc_core scan shift mode

source /opt/signoff/sdc.tcl

# Main clock period of the functional modes
#
# It bounds the resets and crossings here as in the functional mode: 8.333 ns, the specification's 120 MHz, or
# 8.0 ns where the 125 MHz speed grade's sign-off or the flow sets VRC_CLK_PERIOD.
set clk_period [expr {[info exists ::env(VRC_CLK_PERIOD)] ? $::env(VRC_CLK_PERIOD) : 8.333}]

# Tester clocks, 25 MHz on both
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock, from the same tester
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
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

# Shift with the clock gates open and resets under tester control
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, a quarter of the tester period outside
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]
set tester_side 10.0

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

# Scan chains, 0 to 17 on clk and 18 on cfg_clk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max [expr {$tester_side + $clk_ref_margin}] [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min [expr {-$clk_hold_margin}] [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max [expr {$tester_side + $clk_setup_margin}] [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min [expr {-$clk_ref_margin}] [get_ports $clk_scan_out]
set_input_delay {*}$cfg_outside -max $tester_side [get_ports {scan_in[18]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[18]}]
set_output_delay {*}$cfg_outside -max $tester_side [get_ports {scan_out[18]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[18]}]

# Voxel and pixel streams
set stream_in [get_ports {vox_valid vox_data[*] pix_ready}]
set_input_delay {*}$clk_outside -max [expr {$tester_side + $clk_ref_margin}] $stream_in
set_input_delay {*}$clk_outside -min [expr {-$clk_hold_margin}] $stream_in
set stream_out [get_ports {vox_ready pix_valid pix_data[*]}]
set_output_delay {*}$clk_outside -max [expr {$tester_side + $clk_setup_margin}] $stream_out
set_output_delay {*}$clk_outside -min [expr {-$clk_ref_margin}] $stream_out

# Register port
set cfg_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max $tester_side $cfg_in
set_input_delay {*}$cfg_outside -min 0.0 $cfg_in
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -max $tester_side $cfg_out
set_output_delay {*}$cfg_outside -min 0.0 $cfg_out

# Asynchronous resets
#
# Test mode bypasses the reset synchronisers, so each reset reaches its domain's registers straight from the
# pin. The tester holds both inactive while it shifts. Bound each to one main-clock period without clock
# latency, as in the functional mode, and cut hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Partition resets with the partition views
#
# In shift rst_n runs on from a partition's pin through the partition's bypass and reset tree to every register
# there, while the view, written with test_mode at 0, checks the pin against the release register alone. The
# partition's flow measures the rest of the path, from the pin to the farthest RESET_B with recovery, at each corner
# and writes it beside the view, with the smallest value of the view's own check on the pin. The reset pins are
# bounded to the period less that delay, at the corner of the views read, so the bound above holds to every
# register. The timer takes the view's check (the release register's recovery less its clock latency) off the
# bound again, so the bound adds it back.
if {[llength $pipe_views]} {
    set pipe_reset_bound $clk_period
    foreach view $pipe_views {
        set library [get_property $view library]
        if {![regexp {_(slow|typ|fast)$} [get_name $library] -> corner]} {
            error "the partition view [get_name $library] names no corner"
        }
        set reset_file [file dirname [get_property $library filename]]/vrc_pipe_reset_$corner.txt
        if {![file readable $reset_file]} {
            error "no test-mode reset delay $reset_file beside the partition view; write the views again"
        }
        set stream [open $reset_file]
        set reset_text [read $stream]
        close $stream
        if {![regexp -line {^delay ([0-9]+\.[0-9]+)$} $reset_text -> delay]
            || ![regexp -line {^check (-?[0-9]+\.[0-9]+)$} $reset_text -> check]} {
            error "$reset_file states no delay or no check"
        }
        set pipe_reset_bound [expr {min($pipe_reset_bound, $clk_period - $delay + $check)}]
    }

    # Bound the reset pins by the tightest corner read
    set_max_delay $pipe_reset_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_pipe*/rst_n]
}

# Crossings between clk and cfg_clk
#
# The functional crossings keep their bound in shift, where the chains never cross between the clocks. Every
# crossing is a level through a two-flop synchroniser or data held stable by the register port's handshake,
# so each path is bounded to one main-clock period without clock latency, and hold is cut.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
