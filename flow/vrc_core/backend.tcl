# Top-level back-end settings

# Clock tree
#
# The kit's Liberty limits every net to a fanout of 8, clock nets included.
# The arms are 2.3 mm long, so the trunks get a repeater every 200 um, as in
# the partition.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock nets are repaired to this much (%) under the constraints' clock-path
# transition limit at placement, as in the partition
set clock_slew_margin 20

# The clock slew repeaters are moved within this reach (um) of the via
# stacks that feed both their rails (flow/vrc_core/supply_reach.tcl). In
# release 1.3's first run two of them (sg13g2_buf_16), placed over u_pipe1
# and legalized to the east edge of the vertical arm, 50 um from its stacks,
# dropped VDD 11.1 mV, 1.03%, where the rest of the arm read 7.6 to 8.6 mV.
# A trial of the top from that run's placement with this pass (4 threads)
# read 0.824% (8.89 mV).
set feed_reach_cells {clkslew_*}
set feed_reach 20.0

# Useful skew on the frame register read: its capture registers are clocked
# no earlier than its latest launch register at the slow corner, within the
# tolerance (ns), by up to this many buffers in front of each leaf net
set capture_skew_launch {u_cfg_port/access_addr*}
set capture_skew_capture {u_cfg_port/return_data_q*}
set capture_skew_buffer sg13g2_buf_2
set capture_skew_stages 6
set capture_skew_tolerance 0.05

# The partitions' clock pins are balanced by the tree builder against the
# insertion delay that their views give
set partition_clock_pin clk

# Partitions' reset pin and the buffer that drives the four of them
set partition_reset_pin rst_n
set partition_reset_buffer sg13g2_buf_8

# Clock nets are split into groups of at most the cells' fanout limit
set max_fanout 8
set clock_split_buffer sg13g2_buf_8

# Partition outputs whose loads lie farther than this (um), or that drive more
# loads than the cells' fanout limit, get a buffer at the pin
set partition_output_buffer sg13g2_buf_8
set partition_output_reach 300.0
set partition_output_fanout 8

# Electrical repair, with margins on the Liberty limits. The global route
# reads each layer as extracted (layer_rc.tcl), but not the coupling within
# the buses along the arms, which puts some of their nets up to 1.6 times
# their estimate once routed. Nets along the arms get repeaters every 600 um.
set electrical_margin 40
set max_wire_length 600

# Timing repair after the tree, at the slow and fast corners. The frame
# register read crosses the arms twice in one cycle, so setup is repaired with
# margin.
set setup_margin 0.40
set hold_margin 0.06

# Delay cells left out of hold repair after the tree
set residual_hold_dont_use {sg13g2_dlygate4sd3_1}

# Setup repair at global route. With the layers read as extracted, the frame
# register read still routed 0.28 ns slower than its global route, 0.22 ns of
# it on the return bus, whose 32 bits run side by side on Metal3 across the
# vertical arm from nand3_1 gates, the kit's only size. The repair therefore
# aims 0.30 ns past that.
set global_route_setup_margin 0.60

# Partition pin protection: the abstract has no antenna figures, so every
# partition input and every gate that a partition drives gets a diode. The
# pins stand 1.68 um apart, and beside the ring pins, where the centre's
# logic fills the rows, legalizing moved diodes up to 85 um from their pin.
set partition_diode sg13g2_antennanp
set partition_diode_reach 100.0

# Global routing
#
# The placement's adjustments of 0.30 on Metal2 and Metal3 left the corners
# where the arms meet short of tracks once the tree, the repair and the
# diodes were in, and the router took about 50 nets up to 6 mm round through
# the die margins. At 0.15 on every layer no net detours.
set routing_adjustments {Metal2-TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 10
# Stop at global route below -1.30 ns. With the layers read as extracted,
# release 1.2's tree read -0.89 ns before the repair there, which brought it
# to +0.46 ns, and the tree stage still reads every layer at the platform's
# one wire figure, so a new tree may read a few tenths worse.
set global_route_setup_limit -1.30

# Extraction: the platform's nominal rules, with the spread of the kit's
# minimum and maximum rule sets, as in the partition
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.11 typ 1.0 fast 0.89}

# Detailed routing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set detailed_route_iterations 64

# Post-route repair on the extracted layout. Sign-off read the table read-back
# paths along the arms 0.036 ns slower than the flow's own extraction did.
set eco_electrical_margin 10
set eco_buffer sg13g2_buf_4
# The ECO's reroute moved a repaired hold path by 0.04 ns, so hold is
# repaired to the flow's own margin
set eco_hold_margin 0.06
# The ECO's reroute cost the frame register read 0.2 ns after its repair
set eco_setup_margin 0.30
