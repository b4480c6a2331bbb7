# Top-level floorplan and scan settings

# Partitions by instance, quadrant and orientation, so that every copy's pin
# edge faces the vertical arm and its ring pins face the centre
set partitions {
  u_pipe0 north_west R0
  u_pipe1 north_east MY
  u_pipe2 south_east R180
  u_pipe3 south_west MX
}
set partition_master vrc_pipe
set macro_halo 0.0

# Cross: the horizontal arm is 13 rows, under the 50 um limit for a plain
# channel. The vertical arm is sized from its fullest cut, north of the centre,
# with the strap pitch below (doc/plan.rst, Cuts across the arms).
set horizontal_arm_rows 13
set vertical_arm_min 112.32

# Die outline of release 1.5 (um), the specification's area limit
set die_outline {3192.00 2226.42}
set arm_gap_limit 50.0
set target_utilization 0.56
set utilization_tolerance 0.05
set utilization_rule ceiling
set final_growth 1.16

# Top units along the cross. The centre reaches this far (um) north and south
# of the horizontal arm, and each side of the centre reaches as far along the
# horizontal arm as the partitions' table, BIST and scan pins.
set centre_radius 100.0
set side_reach 260.0
set unit_places {
  u_vox_dist       north
  u_seq            north
  u_frame_regs     north
  u_ring           centre
  u_pix_collect    south
  u_cfg_port       west
  u_cfg_reset_sync west
  u_return_west    centre_west
  u_return_east    centre_east
}

# Cells placed apart from their unit, by name. The register port's return
# registers sit with the west table return, since the frame registers' answer
# runs from the port to them and back within one cycle.
set cell_places {
  u_cfg_port/return_* centre_west
}

# Reset synchronisers and tie cells go with the centre, since the placer
# otherwise drops cells that belong to no region onto the partitions
set glue_place centre

# Die margin around the core, on the placement grid
set die_margin_x 19.20
set die_margin_y 18.90

# Signal pins by edge, each group centred on its arm; consecutive pins take the
# listed layers in turn, so the register port fits the 50 um arm
set pin_sides {
  north {Metal2}        0.96 {clk rst_n vox_valid vox_ready vox_data*}
  south {Metal2}        0.96 {pix_valid pix_ready pix_data* scan_en test_mode scan_in* scan_out*}
  west  {Metal3 Metal5} 0.42 {cfg_clk cfg_rst_n cfg_req cfg_ack cfg_we cfg_addr* cfg_wdata* cfg_rdata*}
}

# Global-route capacity adjustments; the arms have no room for the partition
# flow's margins on Metal2 and Metal3
set routing_adjustments {Metal2 0.30 Metal3 0.30 Metal4-TopMetal1 0.15}

# Signal routing layers
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Scan chains of the top's own flops, 16 to 18, per clock; no chain ends on a
# synchroniser's first stage
set scan_chains {clk 2 cfg_clk 1}
set scan_band 40.0
set scan_never_last {{_sync/meta} {reset_sync/stage\\?\[0}}
set scan_first_chain 16
set scan_gated_first 0

# Fill every stretch of the arms at this density, which also sets each
# stretch's strip width and the register port's length on the west arm
set placement_density 0.50

# Spread each strip's cells until 2% of their area overflows the density,
# not the placer's default 10%. At 10% the placer left bands of two or three
# rows of a strip nearly empty, and in placement trials of release 1.8's RTL
# a 10 um slice of the vertical arm held up to 58.6 um without top logic,
# against the specification's 50 um for a plain channel; at 2% the widest was
# 40.3 um (verify/channels.tcl, which runs on the placed top before its clock
# tree)
set placement_overflow 0.02

# Pitch (um) of the TopMetal1 strap pairs along the horizontal arm
set cross_strap_pitch 120.0

# Timing-driven placement stops in the resizer (RSZ-2008) once the units have
# regions, so the top is placed for wire length and repaired afterwards
set placement_timing_driven 0

# Spare clusters: every register within the limit of a cluster's centre,
# planned within the reach of a site (short of the limit for the legalizer's
# moves) and the control registers within the closer reach
set spare_limit 150.0
set spare_reach 145.0
set spare_control_reach 100.0
set spare_control_patterns {
  {^u_seq/}
  {^u_cfg_port/}
}
set spare_revision_pattern u_cfg_port/u_metal_rev/*

# Shared ties (flow/ties.tcl), as in the partition. The spare clusters' ties,
# the metal revision's tie cells and the ties on the partitions' pipe_id pins
# stay one to a pin, since a metal-only change rewires them one at a time.
set tie_max_loads 8
set tie_group_span {logic 80.0 macro 48.0}
set tie_length_limit {logic 100.0 macro 110.0}
set tie_exclude_insts {spare_* u_cfg_port/u_metal_rev/*}
set tie_exclude_pins {u_pipe*/pipe_id*}
