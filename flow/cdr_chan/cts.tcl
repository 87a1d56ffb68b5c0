set flow_corners {slow fast}
source flow/cdr_chan/config.tcl
source flow/cdr_chan/libraries.tcl
source flow/cdr_chan/clock_arrivals.tcl
source flow/scan/scan_enable_polarity.tcl
set build_dir $::env(CHAN_BUILD)
source $::env(PNR_HOOKS)

read_db $build_dir/place.odb
set_mode func
read_sdc constraints/cdr_chan_func.sdc
set_flow_rc $flow_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set_dont_use $dont_use_cells

# CLOCK TREES
# wclk, lclk and hclk each get a tree from their own pin. The trees get no
# non-default rules, since timing repair behind a tree that has them can stop
# on ODB-0445.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers \
    -root_buf $cts_root_buffer -apply_ndr none {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $flow_corners

# CLOCK BALANCE
# The three clocks cross in every direction, so their mean arrivals must
# agree. lclk has by far the most sinks and sets the aim. wclk and hclk get
# delay cells after their pins, ahead of their whole trees, until they come
# near the aim at the slow corner. A clock later than the aim is left as it is.
proc clock_mean {clock corner} {
    set times [dict values [clock_arrivals $clock $corner]]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
# Slow-corner delays of the cells that can pad a root, from a first trial.
set pad_delays {sg13g2_buf_16 0.10 sg13g2_dlygate4sd1_1 0.31 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd3_1 0.75}
set aim [expr {[clock_mean lclk slow] - $clock_mean_aim}]
foreach clock {wclk hclk} {
    for {set pad 0} {$pad < 4} {incr pad} {
        set gap [expr {$aim - [clock_mean $clock slow]}]
        if {abs($gap) <= $clock_mean_tolerance} break
        set pad_cell ""
        set best $gap
        dict for {cell delay} $pad_delays {
            if {abs($gap - $delay) < $best} {
                set pad_cell $cell
                set best [expr {abs($gap - $delay)}]
            }
        }
        if {$pad_cell eq ""} break
        insert_buffer -net [get_nets -of_objects [get_ports $clock]] -buffer_cell $pad_cell \
            -buffer_name ${clock}_balance_$pad -net_name ${clock}_balanced_$pad
        set_dont_touch [get_cells ${clock}_balance_$pad*]
        puts [format "clock balance: %s %.3f ns before its aim, %s after its pin" $clock $gap $pad_cell]
        detailed_placement
        estimate_parasitics -placement
    }
}
report_clock_arrivals $flow_corners

# PORT BUDGETS BEHIND THE TREE
# The port delays count from the mean register arrival once the tree stands.
set ::clock_tree_built 1
read_sdc constraints/cdr_chan_func.sdc
set_propagated_clock [all_clocks]
add_test_modes cdr_chan $flow_corners
set_flow_rc $flow_corners
estimate_parasitics -placement
report_modes

# TIMING REPAIR
repair_design {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
restore_scan_enable_polarity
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
    report_checks -path_delay max -scene $corner -group_path_count 1 -format end
    report_checks -path_delay min -scene $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_modes

# RESULTS
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
