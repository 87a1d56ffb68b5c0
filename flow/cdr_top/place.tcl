source flow/cdr_top/config.tcl
source flow/cdr_top/libraries.tcl
set build_dir $::env(TOP_BUILD)

set flow_corners {slow}
read_corner_libraries $flow_corners
read_db $build_dir/pdn.odb
set_mode func
read_sdc constraints/cdr_top_func.sdc
add_test_modes cdr_top $flow_corners
set_flow_rc $flow_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
source $::env(PNR_HOOKS)

# PORT BUFFERS
# The comparator inputs are buffered in the band of rows along the south edge,
# which is fenced for those buffers alone, so that no other logic strays there.
buffer_ports

set block [ord::get_db_block]
set south [odb::dbRegion_create $block south_band]
$south setRegionType EXCLUSIVE
set band_north 0
foreach row [$block getRows] {
    if {[string match SOUTH_* [$row getName]]} {
        set band_north [expr {max($band_north, [[$row getBBox] yMax])}]
    }
}
set core [$block getCoreArea]
odb::dbBox_create $south [$core xMin] [$core yMin] [$core xMax] $band_north
set south_group [odb::dbGroup_create $south south_band]
foreach cell [get_cells -of_objects [get_nets -of_objects [get_ports {cmp_data[*] cmp_valid[*]}]]] {
    $south_group addInst [sta::sta_to_db_inst $cell]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
# The top's four chains are stitched by location on the first placement, and
# the cells are placed again from there with the chain wires in view.
source flow/scan/scan_stitch.tcl

# SCAN PORT BUFFERS
# buffer_ports passed the scan ports by: the scan outputs are constant in
# functional mode, and the chains of the top were not yet stitched. Each
# scan port gets its buffer here, ahead of the placement with the chain wires.
# Repair folds an input buffer into the scan_en gate behind it unless the
# buffer is held.
set port_buffer sg13g2_buf_4
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set net [get_nets -of_objects $port]
    set index [regsub -all {\D} [get_name $port] ""]
    set kind [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    insert_buffer -net $net -buffer_cell $port_buffer \
        -buffer_name scan_${kind}_port_buffer_$index -net_name scan_${kind}_port_$index
    set_dont_touch [get_cells scan_${kind}_port_buffer_${index}*]
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole top, and design
# repair then builds a buffer tree on each constant net for fanout. The flow's
# timer takes such a net as constant and sees no slew on it, while sign-off
# read 0.63 ns against a limit of 0.60 ns at a fail log mask pin behind a
# sg13g2_buf_1 of that tree (top-signoff-14). Each load gets a tie cell of its
# own beside it instead. The buffers that synthesis put on those nets go
# first, so that the tie cells reach the loads themselves.
set tie_buffers {}
set tie_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tie_nets [$iterm getNet]
            }
        }
    }
}
while {[llength $tie_nets]} {
    set net [lindex $tie_nets 0]
    set tie_nets [lrange $tie_nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend tie_buffers [$inst getName]
            lappend tie_nets [[$inst findITerm X] getNet]
        }
    }
}
puts "buffers on tie nets: [llength $tie_buffers]"
if {[llength $tie_buffers]} {
    remove_buffers {*}$tie_buffers
}
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO

global_placement -incremental -timing_driven -routability_driven -density $place_density \
    -random_seed $place_seed

# SPARE CELLS
# Fenced groups join their fence: two in the AHB fence, one at the centre of
# each feed fence and of each queue's column. The strip's grid then keeps out
# of every fence, the fail log macros and their halos, and the rows' gaps.
source flow/common/spares.tcl
set dbu [$block getDbUnitsPerMicron]
proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}
set fenced_points {}
set fence_boxes {}
foreach region [$block getRegions] {
    set name [$region getName]
    if {$name eq "south_band"} continue
    set largest {}
    foreach box [$region getBoundaries] {
        lappend fence_boxes [box_um $box]
        lassign [box_um $box] x_min y_min x_max y_max
        if {$largest eq "" || ($x_max - $x_min) * ($y_max - $y_min) > [lindex $largest 0]} {
            set largest [list [expr {($x_max - $x_min) * ($y_max - $y_min)}] $x_min $y_min $x_max $y_max]
        }
    }
    lassign $largest area x_min y_min x_max y_max
    set group [lindex [$region getGroups] 0]
    set y [expr {($y_min + $y_max) / 2.0}]
    if {$name eq "ahb"} {
        foreach index {0 1} share {0.25 0.75} {
            set x [expr {$x_min + $share * ($x_max - $x_min)}]
            place_spare_group ahb$index $spare_register_group $x $y $group
            lappend fenced_points [list $x $y]
        }
    } else {
        regsub {^channel} $name feed group_name
        set x [expr {($x_min + $x_max) / 2.0}]
        place_spare_group $group_name $spare_fence_group $x $y $group
        lappend fenced_points [list $x $y]
    }
}

set strip_south 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cdr_chan"} {
        set strip_south [expr {max($strip_south, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
set core [box_um [$block getCoreArea]]
set blocked [concat [spare_macro_boxes $log_halo] $fence_boxes]
set spare_points [spare_grid_points [lindex $core 0] $strip_south [lindex $core 2] [lindex $core 3] \
    $spare_reach [spare_row_index] $blocked $fenced_points]
set spare_index 0
foreach point $spare_points {
    place_spare_group [format strip%02d $spare_index] $spare_strip_group {*}$point
    incr spare_index
}
global_connect
spare_report

# ELECTRICAL AND SETUP REPAIR
# Wires across the strip run up to 4.8 mm, so setup is repaired here already,
# on ideal clocks, ahead of the clock tree.
estimate_parasitics -placement
# Margins keep the fail log SRAMs' 64 fF output limit and the long strip
# wires inside their limits after routing, which the first routed top broke
# by 7 fF and 17 ps.
repair_design -slew_margin 10 -cap_margin 15 -max_wire_length $max_wire_length {*}[tool_options repair_design]
repair_timing -setup

# DETAILED PLACEMENT
source flow/cdr_top/cells.tcl
join_load_groups
detailed_placement
optimize_mirroring
check_placement

# TEST CONTROL TREES
# scan_en and test_mode are constant in every mode, so their buffer trees are
# built here for fanout alone, each buffer in the fence of its loads. Later
# repairs moved loads between those buffers without regard to the fences, and
# the routed top had 1,031 scan enable pins of the queues on nets that crossed
# the strip (top-route-11). The trees are held from here on.
set held 0
set frontier [get_nets -of_objects [get_ports {scan_en test_mode}]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set_dont_touch $net
        incr held
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {![regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} continue
            set_dont_touch $cell
            lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    set frontier $next
}
puts "test control nets held: $held"

# TIMING
# Slow corner, ideal clocks, 5% derates and the setup uncertainty of each clock.
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach clock {wclk lclk hclk lclk_out hclk_out} {
    puts "worst setup slack to $clock"
    report_checks -path_delay max -to [get_clocks $clock] -format end
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_modes

# RESULTS
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
