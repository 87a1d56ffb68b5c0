source flow/cdr_top/config.tcl
source flow/cdr_top/libraries.tcl
source flow/cdr_top/clock_report.tcl
set build_dir $::env(TOP_BUILD)

set flow_corners {slow fast}
read_corner_libraries $flow_corners
read_db $build_dir/grt.odb
source flow/cdr_top/cells.tcl
set ::clock_tree_built 1
set_mode func
read_sdc constraints/cdr_top_func.sdc
set_propagated_clock [all_clocks]
add_test_modes cdr_top $flow_corners
set_flow_rc $flow_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# GUIDES
# Detailed routing follows the guides that the global-route stage saved with
# its database, whose last route ended within capacity. A second global route
# of the same placement here had ended a track over (top-route-15). The
# adjustments stay set for the antenna repair's own routes.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# DETAILED ROUTE
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

# ANTENNAS
# The router's own repair keeps no margin, and sign-off's checker read two nets
# at partition pins 6 and 10% above the router's figures, so the routed nets
# get a second repair here with a margin. Routing the repaired nets again can
# break the ratio on others (4 nets after one round), so the rounds go on
# until the check is clean, three at most.
for {set round 0} {$round < 3} {incr round} {
    repair_antennas $antenna_diode -ratio_margin 15
    join_load_groups
    detailed_placement
    detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
    if {[check_antennas] == 0} break
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
check_antennas
detailed_route -check_only -output_drc $build_dir/reports/route_drc_final.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max

# RESULTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/route.odb
write_def $build_dir/route.def

# TIMING
# Each corner is read with its own extraction, as sign-off does.
extract_flow_parasitics $flow_corners $build_dir/route.spef
report_clock_arrivals $flow_corners
report_clock_skew
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $flow_corners {
    puts "corner $corner"
    foreach clock {wclk lclk hclk lclk_out hclk_out} {
        puts "worst setup slack to $clock at $corner"
        report_checks -path_delay max -scene $corner -to [get_clocks $clock] -format end
    }
    report_checks -path_delay min -scene $corner -group_path_count 3 -format end
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_modes
