source flow/cdr_top/config.tcl
source flow/cdr_top/libraries.tcl
source flow/scan/scan_enable_polarity.tcl
set build_dir $::env(TOP_BUILD)
source $::env(PNR_HOOKS)

set flow_corners {slow fast}
read_corner_libraries $flow_corners
read_db $build_dir/route.odb
source flow/cdr_top/cells.tcl
set ::clock_tree_built 1
set_mode func
read_sdc constraints/cdr_top_func.sdc
set_propagated_clock [all_clocks]
add_test_modes cdr_top $flow_corners
set_flow_rc $flow_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# WHAT EXTRACTION SHOWS
# The ECO acts only on what the extracted routes show in some mode and
# corner: electrical faults, setup or hold misses, and antenna faults. Each
# repair runs only where its kind of fault was found, with the flow's margins.
extract_flow_parasitics $flow_corners $build_dir/eco_start.spef
report_modes

# A pin counts as an electrical fault within the repair's margin of its limit
# (slew 10%, capacitance 15%), since sign-off's extraction read a slew 6% above
# the flow's on a fail log SRAM mask pin (top-signoff-14).
proc electrical_faults {} {
    set margins {max_slew 0.10 max_capacitance 0.15}
    set count 0
    foreach scene [get_scenes] {
        dict for {kind margin} $margins {
            with_output_to_variable report {
                report_check_types -scenes $scene -$kind -max_count 2000 -digits 4
            }
            foreach line [split $report "\n"] {
                if {[regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> limit value slack]
                        && $limit > 0 && $slack < $margin * $limit} {
                    incr count
                }
            }
        }
        with_output_to_variable report {
            report_check_types -scenes $scene -max_fanout -violators
        }
        incr count [regexp -all {\(VIOLATED\)} $report]
    }
    return $count
}

proc missed_ends {delay bound} {
    llength [find_timing_paths -path_delay $delay -slack_max $bound -group_path_count 100000 -endpoint_path_count 1]
}

set block [ord::get_db_block]
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

set faults [dict create electrical [electrical_faults] setup [missed_ends max 0.0] \
    hold [missed_ends min $eco_hold_guard] \
    antenna [check_antennas]]
puts "faults after extraction: $faults"
set before [cell_masters]

# REPAIR
if {[tcl::mathop::+ {*}[dict values $faults]] > 0} {
    remove_fillers
    global_route -start_incremental
    if {[dict get $faults electrical]} {
        repair_design -slew_margin 10 -cap_margin 15 {*}[tool_options repair_design]
    }
    if {[dict get $faults setup]} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[dict get $faults hold]} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    restore_scan_enable_polarity
    join_load_groups
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas $antenna_diode -ratio_margin 15
        join_load_groups
        detailed_placement
        detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
    }
    filler_placement $fill_cells
    global_connect
}
check_placement

# CHANGES
# Fill cells come and go with every repair and are not counted.
set after [cell_masters]
set added {}
set removed 0
set resized 0
dict for {name master} $after {
    if {[string match sg13g2_fill_* $master]} continue
    if {![dict exists $before $name]} {
        dict incr added $master
    } elseif {[dict get $before $name] ne $master} {
        incr resized
    }
}
dict for {name master} $before {
    if {![string match sg13g2_fill_* $master] && ![dict exists $after $name]} {
        incr removed
    }
}
puts "eco changes: added [tcl::mathop::+ 0 {*}[dict values $added]] ($added), resized $resized, removed $removed"

# CHECKS
check_antennas
file mkdir $build_dir/reports
detailed_route -check_only -output_drc $build_dir/reports/eco_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max

# RESULTS
write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# TIMING
extract_flow_parasitics $flow_corners $build_dir/eco.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_modes
