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
set strip_height 320.0
set core_margin 10.08
set log_halo 20.0
set south_halo 5.0
set log_inset 10.0
set chan_pin_clear 820.0
set fence_height 240.0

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
set place_density 0.55
