# TEST MODES
# Repair sees the shift and the capture mode beside the functional one. Each
# test mode gets a scene for every corner of the stage, named MODE_CORNER,
# while the functional scenes keep the corners' names. All modes are timed
# together, rather than repaired one after the other, so that no repair for one
# mode can break another unseen. The functional mode must be set (set_mode
# func) before its constraints are read.
proc add_test_modes {level corners} {
    foreach mode {shift capture} {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
        read_sdc constraints/${level}_$mode.sdc
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

# Worst slack and electrical faults of every scene, one line each.
proc report_modes {} {
    foreach scene [get_scenes] {
        set name [get_name $scene]
        with_output_to_variable faults {
            report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
        }
        set count [regexp -all {\(VIOLATED\)} $faults]
        puts [format "scene %-16s setup %8.3f  hold %8.3f  electrical faults %d" $name \
            [scene_slack $scene max] [scene_slack $scene min] $count]
    }
}

proc scene_slack {scene delay} {
    set slack 1e30
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}
