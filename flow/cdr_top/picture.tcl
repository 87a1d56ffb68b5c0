source flow/cdr_top/libraries.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$log_master.lef
read_lef $chan_views/cdr_chan.lef
read_def $::env(PICTURE_DEF)

# A small picture of the whole top, sized for the repository. The supply
# straps would cover the strip, so they are left out.
save_image -resolution 6.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
