# Partition floorplan and scan settings

# Row utilization on the final layout, and the growth from the scan netlist to
# the final layout (clock tree, repair and about 500 hold cells). With the ties
# shared, the floorplan trial that was kept grew from 394,053 um2 (scan
# netlist, ties counted one per eight pins) to 464,924 um2 at global route,
# and release 1.4 added about 1,000 um2 after global route: 1.183.
set target_utilization 0.56
set utilization_tolerance 0.03
set utilization_rule target
set final_growth 1.183

# Placement keep-out around every macro, in um: wider on the pin edge for pin
# access and the registers and hold cells there
set macro_halo 20.0
set macro_pin_halo 40.0

# Macros by role: master, instance pattern, orientation (R0 view, pins face the logic)
set macro_roles {
  slice_memory   RM_IHPSG13_2P_512x32_c2_bm_bist *slice_memory* R0
  accumulator_rg RM_IHPSG13_2P_512x32_c2_bm_bist *red_green*  R0
  accumulator_ba RM_IHPSG13_2P_512x32_c2_bm_bist *blue_alpha* MX
  class_table    RM_IHPSG13_1P_256x32_c2_bm_bist *         R0
  refl_map       RM_IHPSG13_1P_512x32_c2_bm_bist *         MX
}

# Logic strips between the halos of the west column, in um: shading above the
# reflectance map, classification below the class table, the compositor
# between the accumulators (at least), and the channel between the column and
# the slice memory that joins the strips to the rest. The shading and
# classification strips were 40 um up to release 1.4, when the column's stack
# set the core's height; at 20 um the row area sets it (runs/release_1_5.rst,
# floorplan trials).
set shading_strip 20.0
set classify_strip 20.0
set compositor_strip 60.0
set middle_channel 100.0

# Macro arrangement (flow/vrc_pipe/floorplan.tcl): column or south_pair
set macro_arrangement column

# Die margin around the core, on the placement grid
set die_margin_x 4.80
set die_margin_y 7.56

# Partition outline of release 1.5 (um), the specification's area limit. The
# floorplan states it and reports the height that the area estimate derives.
set partition_outline {1520.64 1069.74}

# Signal pins from the south-east corner, which faces the centre of the top's
# cross in every copy: the ring, voxel input and drain up the east edge, along
# the vertical arm, and the table port, BIST and scan westwards along the south
# edge, on the horizontal arm. Each side lists its layer, pitch and groups.
set pin_corner_offset 10.0
set pin_band_depth 200.0
set pin_sides {
  east  Metal3 1.68 {ring_east_in* ring_east_out* ring_west_in* ring_west_out*
                     in_valid in_flush in_flags* in_voxel* in_wx* in_wy* in_wz*
                     clk rst_n pipe_id*
                     drain_req drain_ray* drain_valid drain_data*}
  south Metal2 2.88 {tbl_* bist_* scan_in* scan_out* scan_en test_mode}
}

# Global-route capacity adjustments, which kept detailed routing short on this kit
set routing_adjustments {Metal2 0.65 Metal3 0.50 Metal4-Metal5 0.15}

# Signal routing layers
set min_routing_layer Metal2
set max_routing_layer Metal5

# Scan chains per clock, stitched by location in bands of this height (um)
set scan_chains {clk 4}
set scan_band 40.0
set scan_never_last {}
set scan_first_chain 0
set scan_gated_first 1
set placement_density_margin 0.08
set placement_timing_driven 1

# Spare clusters: every register within the limit of a cluster's centre,
# planned within the reach of a site (short of the limit for the legalizer's
# moves) and the control registers within the closer reach
set spare_limit 150.0
set spare_reach 145.0
set spare_control_reach 100.0
set spare_control_patterns {
  {^u_back/u_bist/}
  {^u_back/u_composite/(live|first|ray|drain_pipe|drain_valid)}
  {^u_back/u_shade/live}
}

# Reset network (flow/reset_tree.tcl), built at detailed placement in place
# of the buffers that repair put on it: a branch per unit region, the west
# units after the east ones, each load group by the prefix of its instance
# names, the first match taken. Leaves hold at most the kit's fanout limit of
# 8, and a region with more than 8 leaves gets a middle level.
set reset_tree_groups {
  interpolator {u_interp/ u_slice_memory/}
  gradient     {u_gradient/}
  compositor   {u_back/u_composite/}
  bist         {u_back/u_bist/}
  back_end     {u_back/}
  partition    {{}}
}
set reset_tree_root_buffer sg13g2_buf_16
set reset_tree_branch_buffer sg13g2_buf_8
set reset_tree_middle_buffer sg13g2_buf_8
set reset_tree_leaf_buffer sg13g2_buf_4
set reset_tree_max_fanout 8

# Shared ties (flow/ties.tcl): at most this many loads on a tie, as the kit's
# default maximum fanout, grouped within these spans (um, half-perimeter of the
# loads) for logic and for macro pin edges, where eight bit-mask pins span
# about 32 um; the check's length limits allow for the tie's own place, which
# lies beyond the 40 um pin halo at a macro. The spare clusters' ties stay as
# they are.
set tie_max_loads 8
set tie_group_span {logic 80.0 macro 48.0}
set tie_length_limit {logic 100.0 macro 110.0}
set tie_exclude_insts {spare_*}
set tie_exclude_pins {}
