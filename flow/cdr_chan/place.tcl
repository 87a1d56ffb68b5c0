source flow/cdr_chan/config.tcl
source flow/cdr_chan/libraries.tcl
set build_dir $::env(CHAN_BUILD)

read_db $build_dir/pdn.odb
read_sdc constraints/cdr_chan_func.sdc
check_setup -verbose
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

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

# RESULTS
write_db $build_dir/place.odb
write_def $build_dir/place.def

# ROUTABILITY
# A trial global route, not saved, gives the overflow at placement. Metal2
# and Metal3 keep room for pin access and the rails' vias.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -verbose
