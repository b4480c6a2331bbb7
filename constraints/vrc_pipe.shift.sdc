# vrc_pipe scan shift mode

source /opt/signoff/sdc.tcl

# Main clock period of the functional modes
#
# It bounds the reset here as in the functional mode: 8.333 ns, the specification's 120 MHz, or 8.0 ns where the
# 125 MHz speed grade's sign-off or the flow sets VRC_CLK_PERIOD.
set clk_period [expr {[info exists ::env(VRC_CLK_PERIOD)] ? $::env(VRC_CLK_PERIOD) : 8.333}]

# Tester clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Propagate the clock once the tree exists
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

# Shift with the clock gates open and resets under tester control
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load every port as the top's buffers do
#
# A session that writes the partition's timing views leaves the inputs undriven, as in the functional mode, and
# gives rst_n the transition at which the reset delay beside the views is measured.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets, a quarter of the tester period outside
set outside [at_mean_arrival clk]
set tester_side 10.0

# Scan chains
set_input_delay {*}$outside -max $tester_side [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $tester_side [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Functional inputs and strap
set data_in [get_ports {pipe_id[*] in_* ring_east_in[*] ring_west_in[*] drain_req drain_ray[*] tbl_write tbl_read
    tbl_select tbl_addr[*] tbl_wdata[*] bist_start}]
set_input_delay {*}$outside -max $tester_side $data_in
set_input_delay {*}$outside -min 0.0 $data_in

# Functional outputs
set data_out [get_ports {ring_east_out[*] ring_west_out[*] drain_valid drain_data[*] tbl_rvalid tbl_rdata[*] bist_busy
    bist_fail[*]}]
set_output_delay {*}$outside -max $tester_side $data_out
set_output_delay {*}$outside -min 0.0 $data_out

# Asynchronous reset
#
# Test mode bypasses the release register, so rst_n reaches every RESET_B straight from the pin through the
# bypass and the reset tree. The tester holds it inactive while it shifts, and the top bounds it from its own
# port to every register within one main-clock period without clock latency, cutting hold. The partition keeps
# that period less the top's share, the top's path from its port through its own bypass to this pin. The share
# read 2.023 ns at the slow corner and 0.733 ns at the fast one on release 1.5's final layout (signed-off
# parasitics, partitions as their views), so 2.1 ns is taken at every corner.
set_max_delay [expr {$clk_period - 2.1}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
