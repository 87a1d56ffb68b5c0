set flow_corners {slow fast}
source flow/cdr_chan/config.tcl
source flow/cdr_chan/libraries.tcl
source flow/cdr_chan/clock_arrivals.tcl
set build_dir $::env(CHAN_BUILD)

read_db $build_dir/grt.odb
set ::clock_tree_built 1
set_mode func
read_sdc constraints/cdr_chan_func.sdc
set_propagated_clock [all_clocks]
add_test_modes cdr_chan $flow_corners
set_flow_rc $flow_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# GUIDES
# Detailed routing follows the guides that the global-route stage saved with
# its database, whose last route ended within capacity, as at the top. A
# second global route of the same placement here had ended a track over on
# Metal2 at the capture buffer's northwest corner. The adjustments stay set
# for the antenna repair's own routes.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# DETAILED ROUTE
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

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
extract_flow_parasitics $flow_corners $build_dir/route.spef
report_clock_arrivals $flow_corners
report_clock_skew
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $flow_corners {
    puts "corner $corner"
    report_checks -path_delay max -scene $corner -group_path_count 1 -format end
    report_checks -path_delay min -scene $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_modes
