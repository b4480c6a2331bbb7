# vrc_pipe functional mode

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

# Hold scan and test control inactive
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load every port as the top's buffers do
#
# A session that writes the partition's timing views sets ::timing_views to 1 and leaves the inputs undriven,
# because write_timing_model would count the driver into every arc and the top adds its own.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
#
# Every path across the partition edge starts or ends at a register of the top (the ring's own stage per hop,
# distribution, collection or the register port). The top's side of the hop, that register with the wire and
# buffers across the cross, gets half the period, rounded up to the picosecond, against the partition's mean
# clock arrival: 4.167 ns at 120 MHz, 4.0 ns at 125 MHz. The partition keeps the other half, after uncertainty,
# for the path between the pin and its own register.
set outside [at_mean_arrival clk]
set top_side [expr {ceil($clk_period * 500.0) / 1000.0}]

# Voxel, position flags and weights from distribution
set beam_in [get_ports {in_valid in_flush in_voxel[*] in_flags[*] in_wx[*] in_wy[*] in_wz[*]}]
set_input_delay {*}$outside -max $top_side $beam_in
set_input_delay {*}$outside -min 0.0 $beam_in

# Neighbour exchange ring, both directions
set ring_in [get_ports {ring_east_in[*] ring_west_in[*]}]
set_input_delay {*}$outside -max $top_side $ring_in
set_input_delay {*}$outside -min 0.0 $ring_in
set ring_out [get_ports {ring_east_out[*] ring_west_out[*]}]
set_output_delay {*}$outside -max $top_side $ring_out
set_output_delay {*}$outside -min 0.0 $ring_out

# Drain to pixel collection
set drain_in [get_ports {drain_req drain_ray[*]}]
set_input_delay {*}$outside -max $top_side $drain_in
set_input_delay {*}$outside -min 0.0 $drain_in
set drain_out [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$outside -max $top_side $drain_out
set_output_delay {*}$outside -min 0.0 $drain_out

# Table access from the register port
set table_in [get_ports {tbl_write tbl_read tbl_select tbl_addr[*] tbl_wdata[*]}]
set_input_delay {*}$outside -max $top_side $table_in
set_input_delay {*}$outside -min 0.0 $table_in
set table_out [get_ports {tbl_rvalid tbl_rdata[*]}]
set_output_delay {*}$outside -max $top_side $table_out
set_output_delay {*}$outside -min 0.0 $table_out

# Memory BIST control and result
set_input_delay {*}$outside -max $top_side [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set bist_out [get_ports {bist_busy bist_fail[*]}]
set_output_delay {*}$outside -max $top_side $bist_out
set_output_delay {*}$outside -min 0.0 $bist_out

# Reset and position strap
#
# The top releases rst_n from its own synchroniser on clk, so recovery and removal are timed here like any
# other clk input. pipe_id is tied at the top and is timed as an ordinary input.
set static_in [get_ports {rst_n pipe_id[*]}]
set_input_delay {*}$outside -max $top_side $static_in
set_input_delay {*}$outside -min 0.0 $static_in

# Scan chains
set_input_delay {*}$outside -max $top_side [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_side [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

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
