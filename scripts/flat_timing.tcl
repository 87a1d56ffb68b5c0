# INPUTS
# One corner a session, so that no clock takes its latency from another
# corner. The paths come from the environment (scripts/flat_timing.mk), and
# {corner} in a SPEF path stands for the corner's name.
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set chan_instances {u_chan0 u_chan1 u_chan2 u_chan3}
set clocks {wclk lclk hclk}
set insertion_limit 5.1
set skew_limit 0.6
set verdicts {}
file mkdir $out_dir
set report [open $out_dir/report_$corner.txt w]

proc say {text} {
    puts $text
    puts $::report $text
}

# Output of a report command as a string. Some reports bypass
# with_output_to_variable, so the report's own redirection is used.
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

proc judge {status target detail} {
    lappend ::verdicts $status
    say [format "%-11s %-44s %s" $status $target $detail]
}

# A check that can't run fails, and nothing after it is judged.
proc give_up {target detail} {
    judge FAIL $target $detail
    say "FLAT TIMING FAIL ($::corner)"
    close $::report
    exit 1
}

array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![info exists cell_corner($corner)]} {
    give_up "corner" "'$corner' is not one of: [array names cell_corner]"
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set liberty_files [list $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend liberty_files $sram_dir/lib/${master}_$sram_corner($corner).lib
}
set chan_netlist $::env(FLAT_CHAN_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
# {library} stands for the kit's corner name, as sign-off names its parasitics.
set spef_names [list "{corner}" $corner "{library}" $cell_corner($corner)]
set chan_spef [string map $spef_names $::env(FLAT_CHAN_SPEF)]
set top_spef [string map $spef_names $::env(FLAT_TOP_SPEF)]
set sdc_file $::env(FLAT_SDC)
foreach file [concat $liberty_files [list $chan_netlist $top_netlist $chan_spef $top_spef $sdc_file]] {
    if {![file isfile $file] || [file size $file] == 0} {
        give_up "inputs" "missing or empty: $file"
    }
}
say "corner $corner"
foreach {role file} [list "partition netlist" $chan_netlist "top netlist" $top_netlist \
        "partition parasitics" $chan_spef "top parasitics" $top_spef "constraints" $sdc_file] {
    say [format "%-21s %s (%s)" $role $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M"]]
}

# Each SPEF must be of its own level.
proc spef_design {file} {
    set source [open $file]
    set design ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} break
    }
    close $source
    return $design
}
foreach {file level} [list $chan_spef cdr_chan $top_spef cdr_top] {
    set design [spef_design $file]
    if {$design ne $level} {
        give_up "parasitics" "$file is of design '$design', not $level"
    }
}

# NETLISTS
foreach file $liberty_files {
    if {[catch {read_liberty $file} message]} { give_up "libraries" $message }
}
if {[catch {
    read_verilog $chan_netlist
    read_verilog $top_netlist
    link_design cdr_top
} message]} {
    give_up "netlists" $message
}
foreach instance $chan_instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
        give_up "netlists" "$instance is not a linked cdr_chan"
    }
}

# PARASITICS
# Each partition instance takes the partition's SPEF at its own path. A net
# that crosses a partition pin is then read once more as one network of both
# levels' wires, because OpenSTA annotates the two parts apart and the driver
# would see only its own side.
set boundary_spef $out_dir/boundary_$corner.spef
if {[catch {
    exec python3 [file join [file dirname [info script]] join_boundary_spef.py] --top $top_spef \
        --partition $chan_spef --instances {*}$chan_instances --out $boundary_spef
} message]} {
    give_up "parasitics" "boundary nets: $message"
}
say $message
if {[catch {
    foreach instance $chan_instances {
        read_spef -path $instance $chan_spef
    }
    read_spef $top_spef
    read_spef $boundary_spef
} message]} {
    give_up "parasitics" $message
}

# Only a driver with loads needs a network: unused macro outputs and unread
# ports have none.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
set unannotated {}
set partial ""
set section ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated} $line]} {
        set section full
    } elseif {[regexp {^Found (\d+) partially unannotated} $line -> count]} {
        set section partial
        set partial $count
    } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
        set net [get_nets -quiet $name]
        if {![llength $net]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
            lappend unannotated $name
        }
    }
}
if {$section ne "partial"} {
    give_up "parasitics" "no annotation report"
}
if {[llength $unannotated] || $partial} {
    judge FAIL "parasitics" "[llength $unannotated] loaded drivers without parasitics, $partial partly without: [lrange $unannotated 0 4]"
} else {
    judge PASS "parasitics" "every loaded net annotated"
}

# CLOCK TREE
# Without a tree a partition pin or a leaf gate drives its registers straight,
# hundreds on one net. A built tree hangs clusters of about eight on each leaf
# net, so 32 sinks on one net means that the level has no tree.
set cluster_limit 32
set sinks [all_registers -clock_pins]
array set sinks_on_net {}
foreach sink $sinks {
    set net [get_full_name [get_nets -of_objects $sink]]
    incr sinks_on_net($net)
}
array set largest {}
foreach net [array names sinks_on_net] {
    set level [expr {[regexp {^(u_chan\d+)/} $net -> instance] ? $instance : "cdr_top"}]
    if {![info exists largest($level)] || $sinks_on_net($net) > [lindex $largest($level) 0]} {
        set largest($level) [list $sinks_on_net($net) $net]
    }
}
set untreed {}
foreach level [lsort [array names largest]] {
    lassign $largest($level) count net
    say [format "clock tree %-8s largest leaf net %s with %d sinks" $level $net $count]
    if {$count > $cluster_limit} { lappend untreed $level }
}
set tree_built [expr {[llength $untreed] == 0}]

# CONSTRAINTS
# The port budgets follow the tree once it stands. The derates and common-path
# removal are set here again, so that the skew below never rests on the SDC.
set ::clock_tree_built $tree_built
if {[catch {read_sdc $sdc_file} message]} { give_up "constraints" $message }
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set ::sta_crpr_enabled 1
if {$tree_built} {
    set_propagated_clock [all_clocks]
    say "clocks propagated, 5% derates, common-path pessimism removed"
} else {
    say "clocks ideal: no clock tree in [join $untreed {, }]"
}

# SLACK
proc worst_slack {clock delay} {
    set ends [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return "" }
    set end [lindex $ends 0]
    list [expr {[$end slack] * 1e9}] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}
foreach clock [concat $clocks {lclk_out hclk_out}] {
    foreach {delay check} {max setup min hold} {
        set worst [worst_slack $clock $delay]
        if {$worst eq ""} {
            say [format "%-11s %-44s %s" "" "$check to $clock" "no paths"]
            continue
        }
        lassign $worst slack from to
        judge [expr {$slack >= 0 ? "PASS" : "FAIL"}] "$check slack to $clock" [format "%.3f ns, %s to %s" $slack $from $to]
    }
}

# Comparator inputs, whose budget counts from the mean register arrival (R10).
set cmp_ports [get_ports {cmp_data[*] cmp_valid[*]}]
set ends [find_timing_paths -from $cmp_ports -path_delay min -group_path_count 1000 -endpoint_path_count 1]
set violations 0
foreach end $ends {
    if {[$end slack] < 0} { incr violations }
}
set worst [lindex [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]] 0]
if {$worst eq ""} {
    judge FAIL "hold slack from cmp_*" "no paths from the comparator inputs"
} else {
    lassign $worst slack end
    judge [expr {$slack >= 0 ? "PASS" : "FAIL"}] "hold slack from cmp_*" \
        [format "%.3f ns at %s, %d of %d endpoints below zero" [expr {$slack * 1e9}] \
            [get_full_name [get_property $end endpoint]] $violations [llength $ends]]
    puts $report ""
    puts $report [captured {
        report_checks -from $cmp_ports -path_delay min -group_path_count 3 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 3
    }]
}

# Everything below measures the clock tree, and means nothing before it.
if {!$tree_built} {
    foreach target {"insertion delay" "skew within wclk" "skew within lclk" "skew within hclk" "skew between clocks"} {
        judge "NOT JUDGED" $target "no clock tree in [join $untreed {, }]"
    }
    set crossing [open $out_dir/crossing_skew_$corner.txt w]
    puts $crossing "Inter-clock skew at the crossing endpoints, $corner corner: not judged, no clock tree in [join $untreed {, }]."
    close $crossing
    say "FLAT TIMING FAIL ($corner)"
    close $report
    exit 1
}

# INSERTION DELAY
# Arrival of each clock's rising edge at every flop, latch and SRAM clock pin,
# from the wclk pin, early and late. The divided clocks' arrival includes the
# path from the wclk pin to their gates.
proc location {name} {
    expr {[regexp {^(u_chan\d+)/} $name -> instance] ? $instance : "cdr_top"}
}
array set arrival {}
foreach sink $sinks {
    set name [get_full_name $sink]
    set text [captured { report_arrival -digits 6 $sink }]
    foreach clock $clocks {
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]
                || [regexp "\\($clock \\^\\) r ---:--- f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            set arrival($clock,$name) [list $early $late]
        }
    }
}
set unclocked 0
foreach sink $sinks {
    set name [get_full_name $sink]
    set found 0
    foreach clock $clocks { incr found [info exists arrival($clock,$name)] }
    if {!$found} { incr unclocked }
}

say ""
say "Clock arrival at the sinks, late (ns)"
say [format "%-6s %-8s %7s %8s %8s %8s %8s" clock level sinks min mean max spread]
set latest {0 ""}
foreach clock $clocks {
    foreach level [concat cdr_top $chan_instances all] {
        set times {}
        foreach key [array names arrival $clock,*] {
            set name [string range $key [string length $clock,] end]
            if {$level ne "all" && [location $name] ne $level} continue
            set late [lindex $arrival($key) 1]
            lappend times $late
            if {$late > [lindex $latest 0]} { set latest [list $late $name $clock] }
        }
        if {![llength $times]} continue
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        say [format "%-6s %-8s %7d %8.3f %8.3f %8.3f %8.3f" $clock $level [llength $times] $low $mean $high [expr {$high - $low}]]
        set spread($clock,$level) [expr {$high - $low}]
    }
}
say ""
lassign $latest late name clock
set detail [format "%.3f ns at %s (%s)" $late $name $clock]
if {$unclocked} { append detail ", $unclocked sinks without a clock" }
if {$corner ne "slow"} {
    say [format "%-11s %-44s %s" "" "insertion delay (limit at the slow corner)" $detail]
} elseif {$unclocked} {
    judge FAIL "insertion delay at most $insertion_limit ns" $detail
} else {
    judge [expr {$late <= $insertion_limit ? "PASS" : "FAIL"}] "insertion delay at most $insertion_limit ns" $detail
}

# SKEW WITHIN EACH CLOCK
# From here the clock uncertainty is set to zero, so that the timer's skew
# holds only latencies and the common-path credit.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach view {setup hold} {
    set text [captured { report_clock_skew -$view -digits 3 }]
    puts $report $text
    foreach clock $clocks {
        if {[regexp "Clock $clock\\n(?:\[^\\n\]*\\n)*?\\s*(-?\[0-9.\]+) $view skew" $text -> value]} {
            set path_skew($clock,$view) $value
        }
    }
}
foreach clock $clocks {
    set worst 0.0
    set detail [format "spread %.3f ns" $spread($clock,all)]
    foreach view {setup hold} {
        if {![info exists path_skew($clock,$view)]} {
            append detail ", $view: no paths"
            continue
        }
        append detail [format ", worst path %s view %.3f ns" $view $path_skew($clock,$view)]
        set worst [expr {max($worst, abs($path_skew($clock,$view)))}]
    }
    set worst [expr {max($worst, $spread($clock,all))}]
    judge [expr {$worst <= $skew_limit ? "PASS" : "FAIL"}] "skew within $clock at most $skew_limit ns" $detail
}

# SKEW BETWEEN CLOCKS
# Every path that crosses between two of the clocks, up to paths_per_endpoint
# of them to each endpoint. The skew is the capture clock's latency less the
# launch clock's, after the common-path credit: in the setup view launch is
# late and capture early, in the hold view the other way round.
set paths_per_endpoint 10
set rows {}
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} continue
        foreach {delay view} {max setup min hold} {
            set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                -group_path_count 1000000 -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint]
            foreach end $ends {
                # register to register only: ports have no clock path of their own
                if {![$end is_check] || [[get_property $end startpoint] is_top_level_port]} continue
                set from [get_full_name [get_property $end startpoint]]
                set to [get_full_name [get_property $end endpoint]]
                set skew [expr {-[$end clk_skew] * 1e9}]
                lappend rows [list $launch $capture $view $skew [location $from] [location $to] $from $to]
            }
        }
    }
}

set crossing [open $out_dir/crossing_skew_$corner.txt w]
proc both {text} {
    puts $::crossing $text
    puts $::report $text
}
both "Inter-clock skew at the crossing endpoints, $corner corner"
both "Skew is the capture clock's arrival less the launch clock's at the two registers of a path, with"
both "5% derates early and late and common-path pessimism removed. Limit [format %.1f $skew_limit] ns either way."
both ""
both [format "%-12s %-9s %-9s %6s %9s %9s %9s" "clocks" "launch" "capture" "paths" "setup" "hold" "worst"]
foreach row $rows {
    lassign $row launch capture view skew from_level to_level
    set key "$launch $capture $from_level $to_level"
    if {![info exists group($key)]} { set group($key) [dict create setup {} hold {} count 0] }
    dict lappend group($key) $view $skew
    dict incr group($key) count
}
set crossing_worst 0.0
foreach key [lsort [array names group]] {
    lassign $key launch capture from_level to_level
    set setup [dict get $group($key) setup]
    set hold [dict get $group($key) hold]
    set setup_worst [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : 0.0}]
    set hold_worst [expr {[llength $hold] ? [tcl::mathfunc::max {*}$hold] : 0.0}]
    set worst [expr {max(abs($setup_worst), abs($hold_worst))}]
    set crossing_worst [expr {max($crossing_worst, $worst)}]
    both [format "%-12s %-9s %-9s %6d %9.3f %9.3f %9.3f" "$launch>$capture" $from_level $to_level \
        [expr {[llength $setup] + [llength $hold]}] $setup_worst $hold_worst $worst]
}
both ""
both "Worst crossing paths (ns)"
both [format "%-12s %-5s %7s  %s" "clocks" "view" "skew" "launch register > capture register"]
foreach row [lrange [lsort -decreasing -command {apply {{a b} {
        set x [expr {abs([lindex $a 3])}]
        set y [expr {abs([lindex $b 3])}]
        expr {$x < $y ? -1 : $x > $y ? 1 : 0}}}} $rows] 0 19] {
    lassign $row launch capture view skew from_level to_level from to
    both [format "%-12s %-5s %7.3f  %s > %s" "$launch>$capture" $view $skew $from $to]
}
close $crossing

if {![llength $rows]} {
    judge FAIL "skew between clocks at most $skew_limit ns" "no crossing paths found"
} else {
    judge [expr {$crossing_worst <= $skew_limit ? "PASS" : "FAIL"}] "skew between clocks at most $skew_limit ns" \
        [format "worst %.3f ns over %d crossing paths, table in crossing_skew_%s.txt" $crossing_worst [llength $rows] $corner]
}

# VERDICT
set failed [expr {[lsearch -exact $verdicts FAIL] >= 0 || [lsearch -exact $verdicts "NOT JUDGED"] >= 0}]
say "FLAT TIMING [expr {$failed ? "FAIL" : "PASS"}] ($corner)"
close $report
exit $failed
