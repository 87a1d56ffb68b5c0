source flow/cdr_chan/config.tcl
source flow/cdr_chan/libraries.tcl
set build_dir $::env(CHAN_BUILD)
source $::env(PNR_HOOKS)

read_db $build_dir/pdn.odb
set_mode func
read_sdc constraints/cdr_chan_func.sdc
check_setup -verbose
add_test_modes cdr_chan $flow_corners
set_flow_rc $flow_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# The chains are stitched by location on the first placement, and the cells
# are placed again from there with the chain wires in view.
source flow/scan/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the top sees one
# known load and drive at each pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The scan outputs leave through gates with scan_en, so they are constant in
# functional mode and buffer_ports passes them by. Each gets its buffer here.
foreach port [get_ports {scan_out[*]}] {
    set net [get_nets -of_objects $port]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $drivers] ref_name]]} continue
    set index [regsub -all {\D} [get_name $port] ""]
    insert_buffer -net $net -buffer_cell $port_buffer \
        -buffer_name scan_out_port_buffer_$index -net_name scan_out_port_$index
    set_dont_touch [get_cells scan_out_port_buffer_${index}*]
}

# SPARE CELLS
# On a staggered grid over the core, off the macros and their halos, after
# the chains are stitched so that no chain takes a spare flop.
source flow/common/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_points [spare_grid_points \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
    $spare_reach [spare_row_index] [spare_macro_boxes $macro_halo] {}]
set spare_index 0
foreach point $spare_points {
    place_spare_group [format core%02d $spare_index] $spare_group {*}$point
    incr spare_index
}
global_connect
spare_report

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design {*}[tool_options repair_design]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement

# Repair buffers and ties join the supply nets before the grid is checked.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
# Slow corner, ideal clocks, 5% derates and the setup uncertainty of each clock.
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_modes

# RESULTS
write_db $build_dir/place.odb
write_def $build_dir/place.def

# ROUTABILITY
# A trial global route, not saved, gives the overflow at placement. Metal2
# and Metal3 keep room for pin access and the rails' vias.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose
