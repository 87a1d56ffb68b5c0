# PARTITIONS
# The four partitions stand in a row along the south edge, all R0. Their pitch
# is the smallest whole multiple of the partition's TopMetal1 strap pitch (read
# from its view) that leaves a channel, so the top's straps continue every
# partition's supply pins. The margin is a multiple of both track pitches (0.48
# and 0.42), which keeps the partitions' pins on the top's tracks.
set chan_channel_max 30.0
set die_margin 40.32

# NORTH STRIP
# The strip holds the top's logic, with the fail log macros at its south side.
# The macros block Metal1 to Metal4, so the strip's east-west wires pass them
# on Metal5 over them or on Metal3 and Metal5 north of them. Its height is
# derived in the specification from the nets that cross the worst vertical cut
# against the tracks there, and confirmed by trial global routes with two
# placements (Strip height of the top, second attempt, in runs).
set strip_height 480.0
set core_margin 10.08
# The partition over whose pin-free west part each half of the fail log stands
set log_over {low 0 high 2}
set log_halo 20.0
set log_channel 60.0
set south_halo 5.0
set log_inset 10.0
set chan_pin_clear 820.0
# The feed slice fences hold 231 cells (12,700 um2) each. At 240 um high they
# took 83% of the rows over each pin segment and filled them to 18%, and the
# record queues of u_chan1 and u_chan2 were placed up to 2 mm away.
set fence_height 100.0
set ahb_fill 0.6
# Each record queue is fenced over its own partition's fail record pins. Its
# fence holds the queue's cells at queue_fill, which leaves room for the
# repair and clock buffers that join it.
set queue_fill 0.75
set feed_clearance 10.0
set feed_flank 30.0
set queue_gap 10.0

# GRID
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 6.0

# ROUTING
set signal_layer_min Metal2
set signal_layer_max TopMetal1

# PLACEMENT
# Strip wires longer than max_wire_length get repeaters at placement. A
# millimetre of Metal3 at sign-off's maximum RC (1.54 kohm, 0.19 pF) behind a
# sg13g2_buf_8 rises in about 0.4 ns, against slew limits of 2.5 ns, while the
# 3.5 mm net of the first routed top rose in 2.54 ns. Later stages repair slew
# and load alone: cut again by length on global routes, 1,364 more repeaters
# piled up at the northeast corner of the low fail log macro, and detailed
# routing ended with 869 shorts and spacing faults there (top-route-3).
# At a density of 0.55 the rows round the fail log writer filled to 60% while
# the strip's ends stayed empty, and the last overflow lay there (top-grt-11).
set place_density 0.45
# The placer's seed, which trials change to see how far a result rests on one
# placement.
set place_seed 1
set max_wire_length 1000.0

# CLOCK TREE
# The trunk and the H-tree are strings of strong buffers no more than
# tree_step apart, on the rows of the south band and of the strip; the run up
# the west margin, which has no rows, is the one longer span. The trunk runs
# trunk_rise north of the H-tree so that the two do not share tracks. Clock
# nets keep to Metal4 and above, where the wires are alike in resistance, and
# the trunk and H-tree get twice the width and spacing.
set tree_buffer sg13g2_buf_16
set leaf_driver sg13g2_buf_8
set tree_step 400.0
set trunk_rise 40.0
set clock_layer_min Metal4
set clock_layer_max TopMetal1

# Below the leaf gates the tree builder makes the top's trees. The fanout
# limit of 8 binds their clusters.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# The top's registers on a leaf are padded to the arrival of the partitions'
# registers, which the partition's view gives as a tree delay behind its clock
# pin. Padding stops within clock_pad_tolerance of that aim.
set clock_pad_cells {sg13g2_buf_4 0.08 sg13g2_dlygate4sd1_1 0.31 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd3_1 0.75}
set clock_pad_tolerance 0.05
# Extracted, the forwarded clocks read earlier against their registers than on
# the global routes, where the last balance pads them: lclk_out by 0.059 and
# 0.092 ns and hclk_out by 0.024 and 0.030 ns in the flat timing of the first
# two release 1.3 layouts (lclk_out -0.108 ns flat with no lead, hclk_out
# +0.102 ns with a lead of 0.06 ns for both). Each is padded to its clock's mean
# plus its lead, so that the padding's tolerance and the offset stay inside the
# 0.1 ns limit.
set forwarded_lead {lclk 0.075 hclk 0.025}

# SPARE CELLS
# The top's logic outside the AHB fence runs on lclk, and a metal-only change
# may cost 15% of its period (1.714 ns) in the wire into a spare and out of it.
# The weakest strip and fence spare (sg13g2_nor2_1) costs 1.52 ns at 350 um at
# the slow corner. The AHB fence holds two register groups, each feed and
# queue fence one group, and the strip outside the fences a grid of groups
# that also give the repeaters along it.
set spare_reach 350.0
set spare_strip_group_count 23
set spare_register_group {
    flop  {sg13g2_sdfrbpq_1 2}
    and4  {sg13g2_and4_1 3}
    nor4  {sg13g2_nor4_1 2}
    nor2  {sg13g2_nor2_1 2}
    or2   {sg13g2_or2_1 3}
    mux2  {sg13g2_mux2_1 2}
    a21o  {sg13g2_a21o_1 2}
    inv   {sg13g2_inv_1 2}
    buf   {sg13g2_buf_4 2}
    delay {sg13g2_dlygate4sd3_1 2}
}
set spare_fence_group {
    flop  {sg13g2_sdfrbpq_1 1}
    and2  {sg13g2_and2_1 2}
    nand2 {sg13g2_nand2_1 1}
    nor2  {sg13g2_nor2_1 1}
    or2   {sg13g2_or2_1 1}
    mux2  {sg13g2_mux2_1 1}
    inv   {sg13g2_inv_1 1}
    buf   {sg13g2_buf_4 1}
    delay {sg13g2_dlygate4sd3_1 1}
}
set spare_strip_group {
    flop  {sg13g2_sdfrbpq_1 1}
    and2  {sg13g2_and2_1 2}
    nand2 {sg13g2_nand2_1 1}
    nor2  {sg13g2_nor2_1 1}
    or2   {sg13g2_or2_1 1}
    mux2  {sg13g2_mux2_1 1}
    inv   {sg13g2_inv_1 1}
    buf   {sg13g2_buf_4 2}
    delay {sg13g2_dlygate4sd3_1 1}
}

# TIMING REPAIR
# Detailed routing takes up to 0.08 ns of hold from what the global routes
# foretell (0.100 to 0.024 ns at the fast corner into a fail queue register),
# and sign-off's extraction read that path 0.026 ns lower again, so hold is
# repaired to 0.15 ns ahead of routing.
set setup_margin 0.0
set hold_margin 0.15

# ECO
# The ECO repairs hold where the extracted routes leave less than this, which
# covers the difference between the flow's extraction and sign-off's.
set eco_hold_guard 0.05
# Where it repairs hold, the ECO pads to eco_hold_margin. At twice the guard it
# padded every end of the scan modes under 0.1 ns at the fast corner, 302
# buffers for one end under the guard, and at 0.08 ns 198, and either took its
# incremental global route one track over capacity in the fenced rows
# (top-eco-8, top-eco-9). At 0.06 ns it adds 111 and the route stays within
# capacity (top-eco-10).
set eco_hold_margin 0.06

# GLOBAL ROUTE
# The partition's adjustments (Metal3 0.5, 0.15 above) left a few tracks over
# in the gcells under the TopMetal1 straps, whose via stacks already take 3 of
# 22 east-west tracks there (top-grt-12). Detailed routing of the top takes
# seconds, so Metal3 and the upper layers keep less in hand.
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set antenna_diode sg13g2_antennanp

# DETAILED ROUTE AND FILL
# Decap cells break rule M1.b beside some cells, so the rows get plain fill.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
