# FLOORPLAN
# The outline is the square that gives 52% utilization at the start of
# placement (cells after the scan swap, and the three SRAMs, over the core),
# taken at the side that makes a partition pitch of whole strap pitches at
# the top with a 30 um channel. The core keeps three sites and one row from
# the edge, for the ends of the supply straps.
set partition_side 1110.0
set core_margin_x 1.44
set core_margin_y 3.78
set macro_halo 12.0
set expected_master RM_IHPSG13_2P_512x32_c2_bm_bist
set expected_pattern *expected_buf*
set care_master RM_IHPSG13_2P_512x32_c2_bm_bist
set care_pattern *care_buf*
set capture_master RM_IHPSG13_1P_256x32_c2_bm_bist
set capture_pattern *capture_buf*

# PINS
# North pins keep 820 um clear from the west edge for a fail log macro above.
# The pins themselves are placed from release 1.4's table (pins.tcl).
set north_pin_start 830.0

# ROUTING
set signal_layer_min Metal2
set signal_layer_max Metal5

# GRID
# TopMetal1 straps are the supply pins. The top continues them, so its
# partition pitch must be a whole multiple of strap_pitch. The offset is the
# centre of the first VDD strap from the west edge, and each VSS strap lies
# half a pitch east of its VDD strap.
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 60.0
set strap_offset 15.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 6.0

# PLACEMENT
set place_density 0.60
set port_buffer sg13g2_buf_2
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# SPARE CELLS
# A metal-only change may cost 15% of the wclk period (0.857 ns) in the wire
# into a spare and out of it. The weakest spare (sg13g2_nor2_1) costs 0.79 ns
# at 175 um at the slow corner, so no function cell stands farther than that
# from a group. The staggered grid over the core gives 36 groups.
set spare_reach 175.0
set spare_group_count 36
set spare_group {
    flop  {sg13g2_sdfrbpq_1 1}
    nand2 {sg13g2_nand2_1 1}
    nor2  {sg13g2_nor2_1 1}
    xor2  {sg13g2_xor2_1 1}
    a21oi {sg13g2_a21oi_1 1}
    inv   {sg13g2_inv_1 1}
    buf   {sg13g2_buf_4 1}
    delay {sg13g2_dlygate4sd3_1 1}
}

# CLOCK TREE
# The kit's fanout limit of 8 binds the leaf clusters. The skew limit leaves
# 0.05 ns of the partition's 0.2 ns for routing and the hold buffers after it.
# wclk and hclk get delay cells at their roots until their mean register
# arrival lies within clock_mean_tolerance of clock_mean_aim before lclk's.
# The aim is not zero because lclk's 40 mm of tree wire read 0.05 to 0.08 ns
# slower on placement estimates, against extracted routes, than hclk's short
# tree does (chan-route-1, chan-route-3).
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set clock_mean_aim 0.05
set clock_mean_tolerance 0.04

# TIMING REPAIR
# Hold into the SRAMs' data inputs lost 0.12 ns from the global-route
# estimate to the extracted routes at the fast corner with minimum RC
# (chan-route-7), so hold is repaired to 0.2 ns.
set setup_margin 0.0
set hold_margin 0.2

# GLOBAL ROUTE
# Metal2 and Metal3 keep room for pin access and the rails' vias.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp

# DETAILED ROUTE AND FILL
# Decap cells break rule M1.b beside some cells, so the rows get plain fill.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
