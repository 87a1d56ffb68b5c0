source flow/cdr_top/config.tcl
source flow/cdr_top/libraries.tcl
set build_dir $::env(TOP_BUILD)
source $::env(PNR_HOOKS)

set flow_corners {slow fast}
read_corner_libraries $flow_corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc constraints/cdr_top_func.sdc
set_propagated_clock [all_clocks]
set_flow_rc $flow_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# The first whole sign-off run of this layout left these, each fixed below on
# the routed database:
# - two nets at partition inputs 2.5 and 4% over the antenna ratio, which the
#   router's own check passed;
# - the scan nets between the scan ports and the far partitions (up to 827 fF
#   and 3.75 ns of slew in shift mode), which design repair passed by because
#   functional mode holds them constant;
# - 24 scan ports meeting a gate with no buffer;
# - one fail log SRAM output at 65 fF against 64, and two hold misses of
#   0.03 ns into its data inputs at the fast corner.
# The first ECO run left the SRAM output, two strip nets 17% over their slew
# limit at sign-off's maximum RC, and 0.003 ns of hold.
extract_flow_parasitics $flow_corners $build_dir/eco_start.spef
remove_fillers
global_route -start_incremental

# SCAN PORT BUFFERS
# buffer_ports passed these ports by: the scan outputs are constant in
# functional mode, and the scan inputs meet the scan_en gates at once.
set port_buffer sg13g2_buf_4
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set net [get_nets -of_objects $port]
    set index [regsub -all {\D} [get_name $port] ""]
    set kind [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    set other [get_pins -of_objects $net]
    if {[llength $other] == 1 && [string match sg13g2_buf_* [get_property [get_cells -of_objects $other] ref_name]]} continue
    insert_buffer -net $net -buffer_cell $port_buffer \
        -buffer_name scan_${kind}_port_buffer_$index -net_name scan_${kind}_port_$index
}

# FAIL LOG READ DATA
# The SRAM outputs allow 64 fF, and design repair leaves a net that a macro
# drives as it is, so each read data net whose register lies more than 100 um
# from the pin gets a buffer at the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_buffers 0
foreach macro_name {u_fail_log.u_log_low.u_macro u_fail_log.u_log_high.u_macro} {
    set macro [$block findInst $macro_name]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set far 0
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            lassign [[$load getInst] getLocation] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > 100 * $dbu} { set far 1 }
        }
        if {!$far} continue
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
            -buffer_name log_read_buffer_$read_buffers -net_name log_read_$read_buffers
        incr read_buffers
    }
}
puts "fail log read data: $read_buffers buffers"

# SHIFT-MODE REPAIR
# With scan_en free, the scan nets are no longer constant, so design repair
# buffers them for shift mode; the functional constraints come back after it.
# The margins cover the sign-off extraction, which takes the maximum RC as
# 1.12 times the nominal that this session uses: with 20% the long strip nets
# still came out 17% over their slew limit there.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 40 {*}[tool_options repair_design]
set_case_analysis 0 [get_ports scan_en]

# HOLD INTO THE FAIL LOG
# The sign-off extraction takes the minimum RC as 0.88 times the nominal, which
# left 0.003 ns of hold missing with a 0.05 ns margin.
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin 15
detailed_placement
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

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
