source flow/common/rc.tcl

# KIT VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}

# TIMING CORNERS
# Setup is judged at the slow corner. Stages that repair hold set
# flow_corners to {slow fast} before sourcing this file, and each view of the
# partition loads its own corner alone.
if {![info exists flow_corners]} {
    set flow_corners {slow}
}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc corner_libraries {corner} {
    global platform_dir sram_dir sram_masters cell_corner sram_corner
    set libraries [list $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib]
    foreach master $sram_masters {
        lappend libraries $sram_dir/lib/${master}_$sram_corner($corner).lib
    }
    return $libraries
}

define_corners {*}$flow_corners
foreach corner $flow_corners {
    foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
    }
}

source flow/common/modes.tcl
