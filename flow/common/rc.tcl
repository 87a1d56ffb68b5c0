# WIRE PARASITICS
# Sign-off extracts with the kit's rules and its cut resistances, and scales
# the capacitance of the result by 1.12 at the slow corner (maximum RC) and by
# 0.88 at the fast corner (minimum RC). The flow estimates and extracts on the
# same terms, so that repair and timing at every stage see sign-off's worst RC.
set rc_capacitance_scale [dict create slow 1.12 typ 1.0 fast 0.88]
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Cut resistances in ohms. The technology LEF leaves Via3 and TopVia1 out.
set rc_cut_resistance [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]

# Layer values of the platform's estimates, resistance in kohm/um and
# capacitance in pF/um, before the corner's scale. Metal1 carries no
# capacitance of its own in them.
set rc_layers {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
set rc_signal_wire {2.07259E-03 1.73072E-04}
set rc_clock_wire {2.48603E-03 1.44812E-04}

# A scene takes the corner that ends its name (MODE_CORNER in the test modes),
# or the stage's only corner.
proc scene_corner {scene corners} {
    set corner [lindex [split $scene _] end]
    if {$corner in $corners} {
        return $corner
    }
    return [lindex $corners 0]
}

proc flow_scenes {} {
    lmap scene [get_scenes] { get_name $scene }
}

proc set_flow_rc {corners} {
    global rc_capacitance_scale rc_cut_resistance rc_layers rc_signal_wire rc_clock_wire
    set scenes [flow_scenes]
    foreach scene $scenes {
        set option [expr {[llength $scenes] > 1 ? [list -corner $scene] : {}}]
        set scale [dict get $rc_capacitance_scale [scene_corner $scene $corners]]
        foreach {layer resistance capacitance} $rc_layers {
            set_layer_rc {*}$option -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        lassign $rc_signal_wire resistance capacitance
        set_wire_rc {*}$option -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        lassign $rc_clock_wire resistance capacitance
        set_wire_rc {*}$option -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        dict for {via ohms} $rc_cut_resistance {
            if {$via ne "Cont"} {
                set_layer_rc {*}$option -via $via -resistance [expr {$ohms / 1000.0}]
            }
        }
    }
}

# One extraction, written as it comes and then once a corner with the
# capacitance unit scaled, and each copy read for its corner.
proc extract_flow_parasitics {corners spef} {
    global rc_capacitance_scale rc_cut_resistance rc_rules
    dict for {layer ohms} $rc_cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $rc_rules
    set raw [file rootname $spef].raw.spef
    write_spef $raw
    foreach corner $corners {
        set scale [dict get $rc_capacitance_scale $corner]
        set path [expr {[llength $corners] > 1 ? "[file rootname $spef]_$corner.spef" : $spef}]
        set source [open $raw]
        set target [open $path w]
        set scaled 0
        while {!$scaled && [gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                set scaled 1
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        if {!$scaled} { error "no C_UNIT line in $raw" }
        dict set corner_spef $corner $path
    }
    set scenes [flow_scenes]
    foreach scene $scenes {
        set path [dict get $corner_spef [scene_corner $scene $corners]]
        if {[llength $scenes] > 1} {
            read_spef -corner $scene $path
        } else {
            read_spef $path
        }
    }
}
