source flow/common/rc.tcl

# KIT VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set log_master RM_IHPSG13_1P_512x64_c2_bm_bist
set chan_srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Liberty file endings of each corner; the SRAMs' fast corner is at -55 C.
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# PARTITION VIEWS
set chan_views $::env(TOP_VIEWS)

# CORNER LIBRARIES
# Stages that repair hold load the slow and the fast corner together. The
# partition enters by its view of each corner.
proc corner_libraries {corner} {
    global platform_dir sram_dir log_master chan_views cell_corner sram_corner
    list $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib \
        $sram_dir/lib/${log_master}_$sram_corner($corner).lib $chan_views/cdr_chan_$corner.lib
}

proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [corner_libraries $corner] {
            read_liberty -corner $corner $library
        }
    }
}

source flow/common/modes.tcl
