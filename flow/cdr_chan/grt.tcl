set flow_corners {slow fast}
source flow/cdr_chan/config.tcl
source flow/cdr_chan/libraries.tcl
source flow/cdr_chan/clock_arrivals.tcl
source flow/scan/scan_enable_polarity.tcl
set build_dir $::env(CHAN_BUILD)
source $::env(PNR_HOOKS)

read_db $build_dir/cts.odb
set ::clock_tree_built 1
set_mode func
read_sdc constraints/cdr_chan_func.sdc
set_propagated_clock [all_clocks]
add_test_modes cdr_chan $flow_corners
set_flow_rc $flow_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
set_dont_use $dont_use_cells

# INPUT DIODES
# Every switching input gets a diode beside its first gate, which the abstract
# states as diffusion on the pin. The wire inside is short on every input, but
# the top's wire can run for millimetres onto a gate of 0.11 um2. Clock inputs
# get none, since the top drives them from gates beside the pins and a diode
# would add to the insertion delay that it balances.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set input_diodes {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$bterm getBBox]
    set first ""
    set nearest 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        if {$first eq "" || $distance < $nearest} {
            set first [$iterm getInst]
            set nearest $distance
        }
    }
    if {$first eq ""} continue
    set diode [odb::dbInst_create $block $diode_master input_diode_[dict size $input_diodes]]
    [$diode findITerm A] connect $net
    $diode setOrient [$first getOrient]
    $diode setLocation {*}[$first getLocation]
    $diode setPlacementStatus PLACED
    dict set input_diodes $diode $net
}
detailed_placement
global_connect
puts "input diodes: [dict size $input_diodes]"

# GLOBAL ROUTE
# Any overflow stops the stage, through the check of its log.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "timing on global routes before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_modes

# TIMING REPAIR
global_route -start_incremental
repair_design {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_scan_enable_polarity
detailed_placement
global_route -end_incremental

# ANTENNAS
# Timing repair may put a buffer between a port and its loads, which would
# leave the input diode off the port's net.
dict for {diode net} $input_diodes {
    if {[[$diode findITerm A] getNet] ne $net} {
        error "[$diode getName] is no longer on the net of its input [$net getName]"
    }
}

# Diodes go on the nets that the global routes show to break the ratio, with
# a margin for the detailed routes to come.
repair_antennas $antenna_diode -ratio_margin 10
check_placement
global_connect

# REPORTS
estimate_parasitics -global_routing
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

# RESULTS
write_db $build_dir/grt.odb
write_def $build_dir/grt.def
