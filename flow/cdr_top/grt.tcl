source flow/cdr_top/config.tcl
source flow/cdr_top/libraries.tcl
source flow/scan/scan_enable_polarity.tcl
source flow/cdr_top/clock_report.tcl
source flow/cdr_top/balance.tcl
set build_dir $::env(TOP_BUILD)
source $::env(PNR_HOOKS)

set flow_corners {slow fast}
read_corner_libraries $flow_corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
set_mode func
read_sdc constraints/cdr_top_func.sdc
set_propagated_clock [all_clocks]
set_flow_rc $flow_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
source flow/cdr_top/cells.tcl

# PARTITION ANTENNAS
# Each partition input has a diode of its own inside, which the partition's
# abstract states as diffusion on the pin. Here a diode stands beside each
# gate input of the top that a partition drives.
set diodes 0
foreach chan [$block getInsts] {
    if {[[$chan getMaster] getName] ne "cdr_chan"} continue
    foreach iterm [$chan getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm isInputSignal]} continue
        foreach target [input_loads $net] {
            if {[[[$target getInst] getMaster] getName] eq "cdr_chan"} continue
            set box [[$target getMTerm] getBBox]
            lassign [[$target getInst] getLocation] x y
            set pin_x [um [expr {$x + ([$box xMin] + [$box xMax]) / 2}]]
            set pin_y [um [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]
            set diode [odb::dbInst_create $block [$db findMaster $antenna_diode] partition_diode_$diodes]
            [$diode findITerm A] connect $net
            place_cell $diode $pin_x $pin_y
            incr diodes
        }
    }
}
global_connect
join_load_groups
detailed_placement
puts "partition antennas: $diodes diodes"

# GLOBAL ROUTE
# Any overflow stops the stage, through the check of its log.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The row of gcells that holds the partitions' north edge lies mostly inside
# their abstracts and has only a few horizontal tracks above the edge. Register
# bus wires between two partitions' pins ran along it and overflowed it by one
# track, so the horizontal layers are kept out of the strip of that row above
# each partition. Its pins are on vertical layers and are reached from above.
# The global router's gcells are 15 tracks of 0.48 um.
set gcell_pitch [expr {7.2 * $dbu}]
set edge_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    if {[$layer getRoutingLevel] < [[[ord::get_db_tech] findLayer $signal_layer_min] getRoutingLevel]} continue
    if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $signal_layer_max] getRoutingLevel]} continue
    lappend edge_layers $layer
}
# The clock pins keep the row free for 30 um on either side, since the clock
# nets reach them on Metal5, and a detour there added 0.3 ns to one
# partition's wclk.
set clock_clearance [expr {30 * $dbu}]
foreach chan [$block getInsts] {
    if {[[$chan getMaster] getName] ne "cdr_chan"} continue
    set box [$chan getBBox]
    set row_top [expr {(int([$box yMax] / $gcell_pitch) + 1) * int($gcell_pitch)}]
    set clock_x {}
    foreach name {wclk lclk hclk} {
        set pin [[$chan findITerm $name] getBBox]
        lappend clock_x [$pin xMin] [$pin xMax]
    }
    set gap_west [expr {[tcl::mathfunc::min {*}$clock_x] - $clock_clearance}]
    set gap_east [expr {[tcl::mathfunc::max {*}$clock_x] + $clock_clearance}]
    foreach layer $edge_layers {
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] $gap_west $row_top
        odb::dbObstruction_create $block $layer $gap_east [$box yMax] [$box xMax] $row_top
    }
}

# A route without overflow writes no congestion report, so an older one is
# removed first.
file mkdir $build_dir/reports
file delete $build_dir/reports/grt_congestion.rpt
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "timing on global routes before repair"
report_clock_arrivals $flow_corners
report_worst_slack -max
report_worst_slack -min
report_tns

# CLOCK BALANCE ON GLOBAL ROUTES
# The trunk, the H-tree and the trees below the leaves come out longer and less
# even on global routes than on placement estimates, so the groups are brought
# together once more before repair.
global_route -start_incremental
set parasitics_source {-global_routing}
balance_clocks grt
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_arrivals $flow_corners

# TEST MODES
# The test modes join once the clocks are balanced on the global routes.
add_test_modes cdr_top $flow_corners
set_flow_rc $flow_corners
estimate_parasitics -global_routing
report_modes

# TIMING REPAIR
global_route -start_incremental
# Margins keep the fail log SRAMs' 64 fF output limit and the long strip
# wires inside their limits after routing, which the first routed top broke
# by 7 fF and 17 ps.
repair_design -slew_margin 10 -cap_margin 15 {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin

# Setup repair rebuffers long strip nets with small inverters and leaves
# their wires unsplit: one record select net of 0.82 pF behind a
# sg13g2_inv_2 rose in 2.1 ns and cost 0.79 ns of setup (top-grt-3). A second
# round of design repair and setup repair mends those nets.
repair_design -slew_margin 10 -cap_margin 15 {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_scan_enable_polarity
join_load_groups
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes go on the nets that the global routes show to break the ratio, with
# a margin for the detailed routes to come. A 10% margin left one register bus
# net to u_chan0 at a ratio of 214 against 200 in sign-off's check.
repair_antennas $antenna_diode -ratio_margin 20
check_placement
global_connect
puts "antenna violations after repair: [check_antennas]"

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
    foreach clock {wclk lclk hclk lclk_out hclk_out} {
        puts "worst setup slack to $clock at $corner"
        report_checks -path_delay max -scene $corner -to [get_clocks $clock] -format end
    }
    report_checks -path_delay min -scene $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_modes

# RESULTS
write_db $build_dir/grt.odb
write_def $build_dir/grt.def
