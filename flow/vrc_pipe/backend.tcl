# Partition back-end settings

# Clock tree
#
# The kit's Liberty limits every net to a fanout of 8, clock nets included, so
# no leaf cluster may hold more. Repeaters every 200 um kept the trunks of this
# 1.5 mm core two stages shorter than every 100 um, with less skew.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set clock_strip_height 150
set clock_split_buffer sg13g2_buf_8
set max_fanout 8
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock nets are repaired to this much (%) under the constraints' clock-path
# transition limit at placement, since the clock gates' nets read within 10%
# of that there and extracted.
set clock_slew_margin 20

# Macro clock advance
#
# The SRAM clock pins get their own tree, tapped from the clock root, so that
# they are clocked ahead of the registers around them. The advance must cover
# the macro inputs' hold and leave this much setup slack on their inputs at
# the slow corner.
set macro_clock_masters $sram_masters
set macro_clock_root_buffer sg13g2_buf_16
set macro_setup_margin 0.5

# Input registers' clock advance
#
# The registers that capture input ports are clocked this far (ns, fast
# corner) ahead of the mean, from a tap of their own. Their ports' minimum
# delay of 0.0 ns counts from the mean, and the worst of these paths read
# -0.010 ns before the tap, so 0.07 ns reaches the hold margin.
set port_clock_advance 0.08

# Electrical repair, with margins on the Liberty limits because extraction
# read up to 45% more capacitance than the global routes on long nets
set electrical_margin 40

# Timing repair after the tree, at the slow and fast corners. The setup
# margin is the partition's target slack at 8.0 ns with a 0.1 ns allowance for
# extraction, so that repair works on every path short of it.
set setup_margin 0.50
set hold_margin 0.06

# Hold cells allowed at the tree stage, by endpoint class (scripts/hold_classes.tcl).
# The stage prints a class over its budget and fails on any cell on reset removal.
set hold_cell_budgets {sram 0 reset 0 scan 10 port 4 other 10}

# Global routing
#
# Route with more of Metal2 and Metal3 than placement assumed. At 0.65 and
# 0.50 the router needed 14 extra passes on one build and ended with 56
# overflows on the next, all where the middle channel meets the slice
# memory's pin edge.
set routing_adjustments {Metal2 0.50 Metal3 0.40 Metal4-Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 10
set global_route_setup_limit -0.60

# Extraction
#
# The platform's rules are nominal. The kit's own minimum and maximum rule
# sets give 11% less and more capacitance on this layout in total, but their
# absolute values read 2.7 times the nominal rules', so only their spread is
# taken.
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.11 typ 1.0 fast 0.89}

# Post-route repair on the extracted layout, searched with each pin's own
# slew and capacitance limit tightened by the margin. Sign-off extracts with
# 1% more capacitance at the slow corner.
set eco_electrical_margin 10
set eco_buffer sg13g2_buf_4
# The hold margin covers the change from the routing stage's extraction to the
# final one: a class table BIST address read +0.030 ns in the repair and
# -0.045 ns at the fast corner on the final layout of one rebuild.
set eco_hold_margin 0.08
# The ECO holds the target slack, because its reroute cost a compositor path
# 0.15 ns after its repair
set eco_setup_margin 0.45

# Detailed routing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set detailed_route_iterations 64

# Hand-off views: the supply pins' layer, left open over the stripes for the top
set supply_pin_layer TopMetal1
