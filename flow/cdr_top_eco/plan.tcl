source flow/cdr_top/config.tcl
source flow/cdr_top/libraries.tcl
set base_dir $::env(TOP_BUILD)
set build_dir $::env(ECO_BUILD)
source $::env(PNR_HOOKS)

set flow_corners {slow fast}
read_corner_libraries $flow_corners
read_db $base_dir/eco.odb
source flow/cdr_top/cells.tcl
set ::clock_tree_built 1
set_mode func
read_sdc constraints/cdr_top_func.sdc
set_propagated_clock [all_clocks]
add_test_modes cdr_top $flow_corners
set_flow_rc $flow_corners
file mkdir $build_dir/reports
set report [open $build_dir/reports/plan.txt w]

# SLACK AT THE SELECT REGISTERS
# Both sides are timed on placement estimates, so that the change is seen
# on equal terms. Setup is taken from the slow scenes and hold from the fast.
proc endpoint_slack {pin delay} {
    set worst 1e30
    foreach scene [get_scenes] {
        set name [get_name $scene]
        if {($delay eq "max") != [string match *slow $name]} continue
        foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc select_pins {} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[string match {u_ahb.log_select\[?\]$_*} [string map {\\ {}} [$inst getName]]]
                && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend pins [get_pins [$inst getName]/D]
        }
    }
    return $pins
}

estimate_parasitics -placement
set before {}
foreach pin [select_pins] {
    dict set before [get_full_name $pin] [list [endpoint_slack $pin max] [endpoint_slack $pin min]]
}

# THE CHANGE
source flow/cdr_top_eco/rewire.tcl
estimate_parasitics -placement

puts $report "SPARES"
foreach inst $eco_spares {
    lassign [$inst getLocation] x y
    puts $report [format "%-24s %-16s at %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}

# NEW CONNECTIONS
# Each new pin against the nearest pin that its net had before, or its
# driver on a new net, as a Manhattan distance between pin centres.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { set x [expr {([$box xMin] + [$box xMax]) / 2}]; set y [expr {([$box yMin] + [$box yMax]) / 2}] }
    list $x $y
}
puts $report "\nNEW WIRES (Manhattan, um)"
set total 0.0
foreach inst $eco_spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [pin_centre $iterm] x y
        set best 1e18
        set best_name ""
        foreach other [$net getITerms] {
            if {[lsearch -exact $eco_spares [$other getInst]] >= 0} continue
            lassign [pin_centre $other] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance < $best} { set best $distance; set best_name "[[$other getInst] getName]/[[$other getMTerm] getName]" }
        }
        if {$best_name eq ""} continue
        set total [expr {$total + [um $best]}]
        puts $report [format "%-24s %-3s %-22s nearest %-32s %7.1f" [$inst getName] [[$iterm getMTerm] getName] \
            [$net getName] $best_name [um $best]]
    }
}
puts $report [format "total %.1f um" $total]

puts $report "\nSELECT REGISTERS, SLACK ON PLACEMENT ESTIMATES (ns)"
puts $report [format "%-44s %9s %9s %9s %9s" pin "setup" "setup" "hold" "hold"]
puts $report [format "%-44s %9s %9s %9s %9s" "" "1.5" "1.6" "1.5" "1.6"]
foreach pin [select_pins] {
    set name [get_full_name $pin]
    lassign [dict get $before $name] setup hold
    puts $report [format "%-44s %9.3f %9.3f %9.3f %9.3f" $name $setup [endpoint_slack $pin max] $hold [endpoint_slack $pin min]]
}

# NEW PATHS
# Every path through a spare's output, worst of each scene kind.
puts $report "\nPATHS THROUGH THE SPARES (ns)"
foreach inst $eco_spares {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        foreach delay {max min} {
            set worst 1e30
            set worst_path ""
            foreach scene [get_scenes] {
                if {($delay eq "max") != [string match *slow [get_name $scene]]} continue
                foreach path [find_timing_paths -through $pin -path_delay $delay -scenes $scene -group_path_count 1] {
                    if {[get_property $path slack] < $worst} {
                        set worst [get_property $path slack]
                        set worst_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]] ([get_name $scene])"
                    }
                }
            }
            puts $report [format "%-24s %-5s %8.3f  %s" [$inst getName] [expr {$delay eq "max" ? "setup" : "hold"}] $worst $worst_path]
        }
    }
}
foreach select $eco_select_bits {
    set gate [dict get $select gate]
    foreach pin {A1 B1} {
        puts $report "\n[$gate getName]/$pin, slow corner:"
        with_output_to_variable text {
            report_checks -through [get_pins [$gate getName]/$pin] -path_delay max -format full_clock_expanded -scenes slow
        }
        puts $report $text
    }
}
close $report
