source flow/cdr_top/config.tcl
source flow/cdr_top/libraries.tcl
source flow/scan/scan_enable_polarity.tcl
source flow/cdr_top/clock_report.tcl
source flow/cdr_top/balance.tcl
set build_dir $::env(TOP_BUILD)
source $::env(PNR_HOOKS)

set flow_corners {slow fast}
read_corner_libraries $flow_corners
read_db $build_dir/place.odb
set_mode func
read_sdc constraints/cdr_top_func.sdc
set_flow_rc $flow_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

source flow/cdr_top/cells.tcl

# WCLK SINKS
# wclk itself clocks the leaves (their enable registers and gates) and the hub.
# Other sinks (lockup latches of the scan chains) join the nearest of them.
set leaves {u_leaf0 u_leaf1 u_leaf2 u_leaf3 u_leaf_log u_leaf_ahb}
set owners {}
foreach owner [concat $leaves u_hub] {
    lassign [extent [cells_of $owner]] west south east north
    dict set owners $owner [list [expr {($west + $east) / 2}] [expr {($south + $north) / 2}]]
}
set wclk_net [[$block findBTerm wclk] getNet]
set wclk_sinks {}
foreach iterm [input_loads $wclk_net] {
    set owner [lindex [split [[$iterm getInst] getName] .] 0]
    if {![dict exists $owners $owner]} {
        lassign [extent [list [$iterm getInst]]] x y
        set nearest 1e12
        dict for {name centre} $owners {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$distance < $nearest} {
                set nearest $distance
                set owner $name
            }
        }
        puts "wclk sink [[$iterm getInst] getName] joins $owner"
    }
    dict lappend wclk_sinks $owner $iterm
}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# TREE
# A node is {name x y master sinks children}. Each node's buffer drives its
# sinks and the buffers of its children. A run longer than tree_step gets
# repeaters at equal distances along its path, first along x, then along y.
proc node {name x y master sinks children} {
    dict create name $name x $x y $y master $master sinks $sinks children $children
}

proc run {name from to master step} {
    set x0 [dict get $from x]
    set y0 [dict get $from y]
    set x1 [dict get $to x]
    set y1 [dict get $to y]
    set along_x [expr {abs($x1 - $x0)}]
    set length [expr {$along_x + abs($y1 - $y0)}]
    set count [expr {$step > 0 ? int(ceil($length / $step)) - 1 : 0}]
    set child $to
    for {set index $count} {$index >= 1} {incr index -1} {
        set distance [expr {$length * $index / ($count + 1)}]
        if {$distance <= $along_x} {
            set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $along_x)}]
        }
        set child [node ${name}_$index $x $y $master {} [list $child]]
    }
    return $child
}

proc build {tree} {
    set loads [dict get $tree sinks]
    foreach child [dict get $tree children] {
        lappend loads [[build $child] findITerm A]
    }
    set inst [drive_loads [dict get $tree master] [dict get $tree name] [dict get $tree x] [dict get $tree y] $loads]
    lappend ::tree_cells $inst
    return $inst
}

# Leaf drivers stand one row north of their leaf's cells.
set leaf_nodes {}
foreach leaf $leaves {
    lassign [extent [cells_of $leaf]] west south east north
    set x [expr {($west + $east) / 2}]
    dict set leaf_nodes $leaf [node ${leaf}_wclk $x [expr {$north + $row_height}] $leaf_driver [dict get $wclk_sinks $leaf] {}]
    dict set leaf_x $leaf $x
}

# The H-tree runs one row north of the hub, or one row north of the band over
# the fail log macros where a macro lies under its span, so that none of its
# buffers falls on a macro. Its second level stands over each partition leaf,
# and the AHB leaf hangs on the nearest of those. The fail log's own tree is
# about 0.4 ns deeper than the others below their leaves, so its leaf hangs on
# the root, ahead of the H-tree's first two levels, and is padded from there.
lassign [extent [cells_of u_hub]] hub_west hub_south hub_east hub_north
set tree_y [expr {$hub_north + $row_height}]
set hub_x [expr {($hub_west + $hub_east) / 2}]
set tree_west [tcl::mathfunc::min {*}[dict values $leaf_x]]
set tree_east [tcl::mathfunc::max {*}[dict values $leaf_x]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $log_master} continue
    lassign [extent [list $inst]] west south east north
    if {$east + $log_halo > $tree_west && $west - $log_halo < $tree_east && $tree_y < $north + $log_channel} {
        set tree_y [expr {$north + $log_channel + $row_height}]
    }
}
proc point {x y} { dict create x $x y $y }

set level2 {}
foreach index {0 1 2 3} {
    set leaf u_leaf$index
    set at [point [dict get $leaf_x $leaf] $tree_y]
    set children [list [run tree_leg${index} $at [dict get $leaf_nodes $leaf] $tree_buffer $tree_step]]
    if {$index == 3} {
        lappend children [run tree_ahb $at [dict get $leaf_nodes u_leaf_ahb] $tree_buffer $tree_step]
    }
    lappend level2 [node tree_l2_$index [dict get $at x] $tree_y $tree_buffer {} $children]
}
set level1 {}
foreach {index first second} {west 0 1 east 2 3} {
    set x [expr {([dict get [lindex $level2 $first] x] + [dict get [lindex $level2 $second] x]) / 2}]
    set at [point $x $tree_y]
    lappend level1 [node tree_l1_$index $x $tree_y $tree_buffer {} [list \
        [run tree_l1_${index}_a $at [lindex $level2 $first] $tree_buffer $tree_step] \
        [run tree_l1_${index}_b $at [lindex $level2 $second] $tree_buffer $tree_step]]]
}
set root [point $hub_x $tree_y]
set children [list [run tree_log $root [dict get $leaf_nodes u_leaf_log] $tree_buffer $tree_step]]
foreach node $level1 {
    lappend children [run tree_root_[string range [dict get $node name] 8 end] $root $node $tree_buffer $tree_step]
}
set root [node tree_root $hub_x $tree_y $tree_buffer [dict get $wclk_sinks u_hub] $children]

# TRUNK
# From the wclk pin the trunk climbs the west margin, which has no rows, to the
# strip, and runs east a little north of the H-tree to the root.
set pin_box [[lindex [[$block findBTerm wclk] getBPins] 0] getBBox]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set core [$block getCoreArea]
set trunk_x [expr {[um [$core xMin]] + 4.0}]
set trunk_y [expr {$tree_y + $trunk_rise}]
set strip_entry [run trunk_strip [point $trunk_x $trunk_y] $root $tree_buffer $tree_step]
set strip_node [node trunk_strip $trunk_x $trunk_y $tree_buffer {} [list $strip_entry]]
set trunk [node trunk_pin $trunk_x $pin_y $tree_buffer {} [list $strip_node]]

set tree_cells {}
build $trunk
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $tree_cells {
    set net [[$inst findITerm X] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}
puts [format "wclk trunk and H-tree: %d buffers, tree at y %.2f um, trunk at y %.2f um" \
    [llength $tree_cells] $tree_y $trunk_y]

# Arrival of wclk at the output of every buffer of the trunk and the H-tree.
proc report_tree {corners} {
    foreach corner $corners {
        foreach inst $::tree_cells {
            lassign [extent [list $inst]] x y
            puts [format "tree %-24s %-4s at %7.1f %7.1f um  wclk %.3f ns" [$inst getName] $corner $x $y \
                [clock_arrival wclk [get_pins [$inst getName]/X] $corner]]
        }
    }
}

# LEAF AND HUB REGISTERS
# The enable registers of each leaf and the hub's registers take wclk from a
# head buffer of their own beside the gates, so that they can be padded to the
# partitions' registers like every other register of the top.
set top_nets {}
foreach owner [concat $leaves u_hub] {
    set driver [$block findInst [expr {$owner eq "u_hub" ? "tree_root" : "${owner}_wclk"}]]
    set registers {}
    foreach iterm [input_loads [[$driver findITerm X] getNet]] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} continue
        if {[[$iterm getMTerm] getName] ni {CLK GATE_N}} continue
        lappend registers $iterm
    }
    if {![llength $registers]} continue
    lassign [extent [list $driver]] x y
    set name [string range $owner 2 end]_registers
    drive_loads $leaf_driver $name $x [expr {$y + $row_height}] $registers
    lappend top_nets ${name}_net
}

# BELOW THE LEAF GATES
# Each gate drives its partition's clock pin straight. The top's own sinks on
# the gate are moved behind a head buffer, whose net gets a tree of its own,
# and a forwarded clock port gets a driver of its own. A record queue's entry
# gates get a head of their own, so that the clock balance can pad the
# registers behind them, a gate and a tree later than their neighbours, apart
# from the others.
foreach leaf $leaves {
    foreach clock {w l h} {
        set gate [$block findInst $leaf.u_gate_$clock.u_cell]
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sinks {}
        set ports {}
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "cdr_chan"} continue
            set output [[lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet]
            if {$output ne "NULL" && [llength [$output getBTerms]]} {
                dict set ports [[lindex [$output getBTerms] 0] getName] $iterm
            } else {
                lappend sinks $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            dict set ports [$bterm getName] $bterm
        }
        lassign [extent [list $gate]] x y
        set entry_gates {}
        set registers {}
        foreach iterm $sinks {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
                lappend entry_gates $iterm
            } else {
                lappend registers $iterm
            }
        }
        if {[llength $registers]} {
            set name [string range $leaf 2 end]_${clock}clk_top
            drive_loads $leaf_driver $name $x [expr {$y + $row_height}] $registers
            lappend top_nets ${name}_net
        }
        if {[llength $entry_gates]} {
            set name [string range $leaf 2 end]_${clock}clk_entries
            drive_loads $leaf_driver $name $x [expr {$y + $row_height}] $entry_gates
            lappend top_nets ${name}_net
        }
        dict for {port load} $ports {
            set name ${port}_driver
            drive_loads $leaf_driver $name $x [expr {$y + $row_height}] [list $load]
        }
    }
}

# Each entry gate's registers get a tree of their own below it.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match u_queue* [$inst getName]]} {
        lappend top_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
join_load_groups
detailed_placement

# The tree builder makes the trees below the heads alone.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $top_nets -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers \
    -root_buf $cts_root_buffer -apply_ndr none {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
join_load_groups
detailed_placement
estimate_parasitics -placement
report_tree $flow_corners
report_clock_arrivals $flow_corners

# CLOCK BALANCE
set parasitics_source {-placement}
balance_clocks cts
report_clock_arrivals $flow_corners

# PORT BUDGETS BEHIND THE TREE
# The test modes join here, once the tree is built and balanced for the
# functional clocks.
set ::clock_tree_built 1
read_sdc constraints/cdr_top_func.sdc
set_propagated_clock [all_clocks]
add_test_modes cdr_top $flow_corners
set_flow_rc $flow_corners
estimate_parasitics -placement
report_clock_arrivals $flow_corners
puts "timing after the tree, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_modes

# TIMING REPAIR
# Margins keep the fail log SRAMs' 64 fF output limit and the long strip
# wires inside their limits after routing, which the first routed top broke
# by 7 fF and 17 ps.
repair_design -slew_margin 10 -cap_margin 15 {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_scan_enable_polarity
join_load_groups
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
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
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_modes

# RESULTS
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
