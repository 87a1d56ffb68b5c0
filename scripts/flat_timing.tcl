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
set forwarded_limit 0.1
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

array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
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
set early_derate 0.95
set late_derate 1.05
set_timing_derate -early -cell_delay -net_delay $early_derate
set_timing_derate -late -cell_delay -net_delay $late_derate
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
    set skew_report [open $out_dir/skew_report_$corner.rst w]
    puts $skew_report "Inter-clock skew at the crossing endpoints, $corner corner: not judged, no clock tree in [join $untreed {, }]."
    close $skew_report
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
# A spare flop takes no clock until a metal-only change connects it, so one
# without a clock is counted apart. Any other sink without a clock fails.
set unclocked 0
set unclocked_spares 0
foreach sink $sinks {
    set name [get_full_name $sink]
    set found 0
    foreach clock $clocks { incr found [info exists arrival($clock,$name)] }
    if {$found} continue
    if {[regexp {(^|/)spare_[a-z0-9]+_flop_[0-9]+/CLK$} $name]} {
        incr unclocked_spares
    } else {
        incr unclocked
    }
}

set sink_rows {}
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
        lappend sink_rows [list $clock $level [llength $times] $low $mean $high]
    }
}
say ""
lassign $latest late name clock
set detail [format "%.3f ns at %s (%s)" $late $name $clock]
if {$unclocked} { append detail ", $unclocked sinks without a clock" }
if {$unclocked_spares} { append detail ", $unclocked_spares spare flops without a clock left out" }
if {$corner ne "slow"} {
    say [format "%-11s %-44s %s" "" "insertion delay (limit at the slow corner)" $detail]
} elseif {$unclocked} {
    judge FAIL "insertion delay at most $insertion_limit ns" $detail
} else {
    judge [expr {$late <= $insertion_limit ? "PASS" : "FAIL"}] "insertion delay at most $insertion_limit ns" $detail
}

# CLOCK INSERTION REPORT
# For the hand-off: the arrival from the wclk pin at each partition's clock
# pins, at the sinks of each clock and level, and at the forwarded clock ports.
# A pin or port that no clock reaches stops the report.
proc edge_arrival {object clock} {
    set text [captured { report_arrival -digits 6 $object }]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        give_up "clock insertion report" "no $clock arrival at [get_full_name $object]"
    }
    list $early $late
}
if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit "unknown (no git checkout)"
} elseif {[catch {exec git status --porcelain --untracked-files=no} changes] || $changes ne ""} {
    append commit ", with uncommitted changes"
}
set clock_report [open $out_dir/clock_report_$corner.rst w]
set title "Clock insertion delay, $corner corner"
puts $clock_report "$title\n[string repeat = [string length $title]]\n"
puts $clock_report "Commit $commit.\n"
puts $clock_report "Written by the flat timing script (make flat-timing) from the flat netlist and"
puts $clock_report "parasitics of both levels at $cell_corner($corner), with 5% derates early and late."
puts $clock_report "Every figure is the arrival of the clock's rising edge from the wclk pin, early"
puts $clock_report "and late, in ns; lclk and hclk include the path to their leaf gates.\n"
puts $clock_report "At the partitions' clock pins (the root buffer behind each pin):\n"
puts $clock_report [format "%-9s %-6s %8s %8s" ========= ====== ======== ========]
puts $clock_report [format "%-9s %-6s %8s %8s" Partition Clock Early Late]
puts $clock_report [format "%-9s %-6s %8s %8s" ========= ====== ======== ========]
# A partition's clock pin is hierarchical in the flat netlist, so its arrival
# is read at the pin that the net behind it reaches first, the root buffer of
# the partition's tree.
foreach instance $chan_instances {
    foreach clock $clocks {
        set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/$clock] -filter "direction == input"]
        if {[llength $loads] != 1} {
            give_up "clock insertion report" "[llength $loads] loads behind $instance/$clock, one expected"
        }
        lassign [edge_arrival $loads $clock] early late
        puts $clock_report [format "%-9s %-6s %8.3f %8.3f" $instance $clock $early $late]
    }
}
puts $clock_report [format "%-9s %-6s %8s %8s\n" ========= ====== ======== ========]
puts $clock_report "At the registers and SRAMs, late:\n"
puts $clock_report [format "%-6s %-8s %6s %8s %8s %8s" ====== ======== ====== ======== ======== ========]
puts $clock_report [format "%-6s %-8s %6s %8s %8s %8s" Clock Level Sinks Min Mean Max]
puts $clock_report [format "%-6s %-8s %6s %8s %8s %8s" ====== ======== ====== ======== ======== ========]
foreach row $sink_rows {
    puts $clock_report [format "%-6s %-8s %6d %8.3f %8.3f %8.3f" {*}$row]
}
puts $clock_report [format "%-6s %-8s %6s %8s %8s %8s\n" ====== ======== ====== ======== ======== ========]
puts $clock_report "At the forwarded clock ports:\n"
puts $clock_report [format "%-9s %-8s %8s %8s" ========= ======== ======== ========]
puts $clock_report [format "%-9s %-8s %8s %8s" Port Clock Early Late]
puts $clock_report [format "%-9s %-8s %8s %8s" ========= ======== ======== ========]
# Each forwarded clock is a generated clock of its own port's name.
foreach port {lclk_out hclk_out} {
    lassign [edge_arrival [get_ports $port] $port] early late
    puts $clock_report [format "%-9s %-8s %8.3f %8.3f" $port $port $early $late]
    set port_arrival($port) [expr {($early + $late) / 2.0}]
}
puts $clock_report [format "%-9s %-8s %8s %8s\n" ========= ======== ======== ========]

# FORWARDED CLOCKS
# Each forwarded clock at its pin against the mean arrival of its clock at
# every register and SRAM, both midway between early and late.
puts $clock_report "Each forwarded clock at its pin against its clock's mean arrival at the"
puts $clock_report "registers and SRAMs of both levels, both midway between early and late, so"
puts $clock_report "that the derates cancel. The limit is $forwarded_limit ns either way.\n"
puts $clock_report [format "%-9s %-6s %8s %9s %8s" ========= ====== ======== ========= ========]
puts $clock_report [format "%-9s %-6s %8s %9s %8s" Port Clock Pin Registers Offset]
puts $clock_report [format "%-9s %-6s %8s %9s %8s" ========= ====== ======== ========= ========]
foreach {port clock} {lclk_out lclk hclk_out hclk} {
    set times [lmap key [array names arrival $clock,*] { tcl::mathop::+ {*}$arrival($key) }]
    if {![llength $times]} { give_up "forwarded clocks" "no $clock registers" }
    set mean [expr {[tcl::mathop::+ {*}$times] / (2.0 * [llength $times])}]
    set offset [expr {$port_arrival($port) - $mean}]
    puts $clock_report [format "%-9s %-6s %8.3f %9.3f %+8.3f" $port $clock $port_arrival($port) $mean $offset]
    judge [expr {abs($offset) <= $forwarded_limit ? "PASS" : "FAIL"}] "$port within $forwarded_limit ns of mean $clock" \
        [format "%+.3f ns, pin %.3f ns against %.3f ns over %d sinks" $offset $port_arrival($port) $mean [llength $times]]
}
puts $clock_report [format "%-9s %-6s %8s %9s %8s" ========= ====== ======== ========= ========]
close $clock_report
say "clock insertion report in clock_report_$corner.rst"

# SKEW AT THE REGISTERS
# The skew of a path is taken from its two registers' clock latencies, each
# the arrival at the clock pin less the ideal time of that clock edge, so it
# holds the divided clocks' path from the wclk pin as well. The timer's own
# path skew leaves a generated clock's source latency out of the launch side
# and keeps it on the capture side, so it is not used. The clock uncertainty
# is set to zero, so that a path's required time holds only the capture
# latency and the common-path credit, which are read back against ours.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set agreement 0.001

# Clock pins from the clock's source port down to a pin: the driver of each
# net, and through a cell its one clock input.
proc clock_chain {pin} {
    set name [get_full_name $pin]
    if {[info exists ::chain($name)]} { return $::chain($name) }
    set drivers {}
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {[$other is_driver] && ([$other is_top_level_port] || [$other is_leaf])} { lappend drivers $other }
    }
    $others finish
    if {[llength $drivers] != 1} { error "clock net at $name has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
        set chain [list [get_full_name $driver]]
    } else {
        set inputs {}
        foreach input [get_pins -of_objects [$driver instance] -filter "direction==input"] {
            if {[sta::is_clock $input]} { lappend inputs $input }
        }
        if {[llength $inputs] != 1} { error "[get_full_name $driver] has [llength $inputs] clock inputs" }
        set chain [concat [clock_chain [lindex $inputs 0]] [list [get_full_name $driver]]]
    }
    set ::chain($name) $chain
    return $chain
}

proc arrival_text {name} {
    if {![info exists ::arrival_text($name)]} {
        set object [get_pins -quiet $name]
        if {![llength $object]} { set object [get_ports $name] }
        set ::arrival_text($name) [captured { report_arrival -digits 6 $object }]
    }
    return $::arrival_text($name)
}

# {early late} latency of one clock edge at a pin, or {} where that clock
# does not arrive. Every cell of the clock network passes an edge unchanged.
proc latency {name clock transition} {
    set key "$name $clock $transition"
    if {[info exists ::latency_of($key)]} { return $::latency_of($key) }
    set symbol [expr {$transition eq "rise" ? "\\^" : "v"}]
    if {![regexp "\\($clock $symbol\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" [arrival_text $name] -> rise_early rise_late fall_early fall_late]} {
        return [set ::latency_of($key) {}]
    }
    lassign [expr {$transition eq "rise" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}] early late
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no $transition arrival of $clock at $name"
    }
    set edge [expr {[lindex [[get_clocks $clock] waveform] [expr {$transition eq "rise" ? 0 : 1}]] * 1e9}]
    set ::latency_of($key) [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

# Above a divided clock's gate only its master arrives.
proc common_latency {name clock transition} {
    set found [latency $name $clock $transition]
    if {[llength $found]} { return $found }
    set present [lsort -unique [lmap {whole other} [regexp -all -inline {\((\S+) [\^v]\)} [arrival_text $name]] { set other }]]
    if {[llength $present] != 1} { error "$name carries the clocks {$present}, none of them $clock" }
    set found [latency $name [lindex $present 0] $transition]
    if {![llength $found]} { error "no $transition arrival of [lindex $present 0] at $name" }
    return $found
}

# Setup view: late launch less early capture. Hold view: late capture less
# early launch. Both less the credit at the last driver the two clock paths
# share, which is the smaller late-early difference there of the two edges.
proc register_skew {launch_pin launch_clock launch_edge capture_pin capture_clock capture_edge} {
    set launch_chain [clock_chain [get_pins $launch_pin]]
    set capture_chain [clock_chain [get_pins $capture_pin]]
    set common ""
    foreach launch_node $launch_chain capture_node $capture_chain {
        if {$launch_node ne $capture_node} break
        set common $launch_node
    }
    lassign [latency $launch_pin $launch_clock $launch_edge] launch_early launch_late
    lassign [latency $capture_pin $capture_clock $capture_edge] capture_early capture_late
    if {$launch_early eq ""} { error "no $launch_clock arrival at $launch_pin" }
    if {$capture_early eq ""} { error "no $capture_clock arrival at $capture_pin" }
    set credit 0.0
    if {$common ne ""} {
        lassign [common_latency $common $launch_clock $launch_edge] early late
        set credit [expr {$late - $early}]
        lassign [common_latency $common $capture_clock $capture_edge] early late
        set credit [expr {min($credit, $late - $early)}]
    }
    dict create setup [expr {$launch_late - $capture_early - $credit}] hold [expr {$capture_late - $launch_early - $credit}] \
        credit $credit common $common launch [list $launch_early $launch_late] capture [list $capture_early $capture_late]
}

# Launch register clock pin, clock and edge of a path end. The clock path
# ends at the last pin that carries a clock.
proc launch_of {end} {
    set path [$end path]
    set clock_pin ""
    foreach pin [lreverse [$path pins]] {
        if {![sta::is_clock $pin]} break
        set clock_pin $pin
    }
    if {$clock_pin eq ""} { error "no launch clock pin on the path to [get_full_name [$end pin]]" }
    if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock symbol]} {
        error "launch clock of the path to [get_full_name [$end pin]] not read from its tag '[$path tag]'"
    }
    list [get_full_name $clock_pin] $clock [expr {$symbol eq "^" ? "rise" : "fall"}]
}

# The timer's credit on a path end, from its required time: the capture edge
# is the one of the capture clock's edges nearest to the remainder.
proc timer_credit {end delay} {
    set edge [$end target_clk_edge]
    set period [expr {[[$edge clock] period] * 1e9}]
    set arrival [expr {[[$end target_clk_path] arrival] * 1e9}]
    set required [expr {[$end data_required_time] * 1e9}]
    set margin [expr {[$end margin] * 1e9}]
    if {$delay eq "max"} {
        set rest [expr {$required + $margin - $arrival}]
        return [expr {$rest - round($rest / $period) * $period}]
    }
    set rest [expr {$required - $margin - $arrival}]
    expr {round($rest / $period) * $period - $rest}
}

proc level_pair {launch capture} {
    set from [location $launch]
    set to [location $capture]
    if {$from eq "cdr_top" && $to eq "cdr_top"} { return "top>top" }
    if {$from eq "cdr_top"} { return "top>partition" }
    if {$to eq "cdr_top"} { return "partition>top" }
    expr {$from eq $to ? "one partition" : "partition>partition"}
}

# A gate of the clock tree checks its enable against its own clock pin.
proc is_clock_gate {pin} {
    foreach output [get_pins -of_objects [[get_pins $pin] instance] -filter "direction==output"] {
        if {[sta::is_clock $output]} { return 1 }
    }
    return 0
}

# The worst register-to-register path from one clock to each endpoint of
# another, in the setup and the hold search. The path ends are read out
# before any arrival report, because a report frees them.
proc register_paths {launch capture} {
    set found {}
    foreach delay {max min} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
            -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $ends {
            if {![$end is_check] || [[get_property $end startpoint] is_top_level_port]} continue
            set target [$end target_clk_path]
            set edge [$end target_clk_edge]
            lappend found [concat [launch_of $end] [list [get_full_name [$target pin]] [get_name [$edge clock]] \
                [expr {[$edge transition] eq "^" ? "rise" : "fall"}] $delay [timer_credit $end $delay] \
                [expr {([$target arrival] - [$edge time]) * 1e9}] [get_full_name [$end pin]]]]
        }
    }
    return $found
}

proc add_pair {launch_pin launch_clock launch_edge capture_pin capture_clock capture_edge} {
    set key [list $launch_pin $launch_edge $capture_pin $capture_edge]
    if {[dict exists $::pairs $key]} return
    set skew [register_skew $launch_pin $launch_clock $launch_edge $capture_pin $capture_clock $capture_edge]
    dict set skew clocks "$launch_clock>$capture_clock"
    dict set skew levels [level_pair $launch_pin $capture_pin]
    dict set skew gate [is_clock_gate $capture_pin]
    dict set ::pairs $key $skew
}

# Skews of every register pair between the clocks, keyed by the two clock
# pins and edges. Each endpoint that a path reaches is paired with every
# register in its fan-in at which the launch clock arrives, on the edge that
# launches there. The timer's capture arrival and credit on each path must
# agree with ours.
proc measure {clock_pairs} {
    set launch_edges [dict create]
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock [all_clocks] -clock_pins] {
            dict set launch_edges [get_full_name $pin] $edge 1
        }
    }
    set ::pairs [dict create]
    set paths 0
    set endpoints 0
    set disagreements {}
    foreach {launch capture} $clock_pairs {
        set found [register_paths $launch $capture]
        set captures [dict create]
        foreach record $found {
            incr paths
            lassign $record launch_pin launch_clock launch_edge capture_pin capture_clock capture_edge delay \
                timer_credit timer_arrival endpoint
            add_pair $launch_pin $launch_clock $launch_edge $capture_pin $capture_clock $capture_edge
            dict set captures $endpoint [list $capture_pin $capture_clock $capture_edge]
            lassign [latency $capture_pin $capture_clock $capture_edge] early late
            set arrival [expr {$delay eq "max" ? $early : $late}]
            set credit [dict get $::pairs [list $launch_pin $launch_edge $capture_pin $capture_edge] credit]
            if {abs($arrival - $timer_arrival) > $::agreement || abs($credit - $timer_credit) > $::agreement} {
                lappend disagreements [format "%s > %s (%s): capture %.4f against the timer's %.4f, credit %.4f against %.4f" \
                    $launch_pin $capture_pin $delay $arrival $timer_arrival $credit $timer_credit]
            }
        }
        dict for {endpoint capture_side} $captures {
            incr endpoints
            foreach start [get_fanin -to [get_pins $endpoint] -flat -startpoints_only -trace_arcs enabled] {
                set start_name [get_full_name $start]
                if {![dict exists $launch_edges $start_name]} continue
                foreach edge [dict keys [dict get $launch_edges $start_name]] {
                    if {[llength [latency $start_name $launch $edge]]} { add_pair $start_name $launch $edge {*}$capture_side }
                }
            }
        }
    }
    dict create pairs $::pairs paths $paths endpoints $endpoints disagreements $disagreements
}

# A pair is a crossing, a pair within one clock, or an enable register and a
# clock gate of the register's own clock. That gate belongs to the tree, and
# its own setup and hold checks time the path. A gate's enable launched by
# another clock is a crossing like any other.
proc pair_class {skew} {
    lassign [split [dict get $skew clocks] >] launch capture
    if {$launch ne $capture} { return crossing }
    expr {[dict get $skew gate] ? "gate" : "within"}
}

# Worst setup and hold view, and pair count, of each clock pair and level pair.
proc skew_rows {pairs which} {
    set rows [dict create]
    dict for {key skew} $pairs {
        if {[pair_class $skew] ne $which} continue
        set row [list [dict get $skew clocks] [dict get $skew levels]]
        if {![dict exists $rows $row]} { dict set rows $row [dict create count 0 setup -1e9 hold -1e9] }
        dict with rows $row {
            incr count
            set setup [expr {max($setup, [dict get $skew setup])}]
            set hold [expr {max($hold, [dict get $skew hold])}]
        }
    }
    return $rows
}

proc rows_worst {rows} {
    set worst -1e9
    dict for {row values} $rows { set worst [expr {max($worst, [dict get $values setup], [dict get $values hold])}] }
    return $worst
}

proc table_lines {rows} {
    set rule [format "%-11s %-19s %6s %10s %10s" =========== =================== ====== ========== ==========]
    set lines [list $rule [format "%-11s %-19s %6s %10s %10s" Clocks Levels Paths "Setup (ns)" "Hold (ns)"] $rule]
    foreach row [lsort -index 0 [lsort -index 1 [dict keys $rows]]] {
        set values [dict get $rows $row]
        lappend lines [format "%-11s %-19s %6d %10.3f %10.3f" [lindex $row 0] [lindex $row 1] \
            [dict get $values count] [dict get $values setup] [dict get $values hold]]
    }
    lappend lines $rule
}

proc worst_pairs {pairs count which} {
    set ranked {}
    dict for {key skew} $pairs {
        if {[pair_class $skew] ne $which} continue
        foreach view {setup hold} {
            lappend ranked [list [dict get $skew $view] $view [dict get $skew clocks] [lindex $key 0] [lindex $key 2] \
                [dict get $skew common] {*}[dict get $skew launch] {*}[dict get $skew capture] [dict get $skew credit]]
        }
    }
    lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$count - 1}]
}

set clock_pairs {}
foreach launch $clocks {
    foreach capture $clocks { lappend clock_pairs $launch $capture }
}
set started [clock seconds]
if {[catch {measure $clock_pairs} measured]} {
    give_up "skew measurement" $measured
}
set pairs [dict get $measured pairs]
set disagreements [dict get $measured disagreements]
say ""
say [format "Skew measured on %d register pairs at %d endpoints, %d paths read back, in %d s" \
    [dict size $pairs] [dict get $measured endpoints] [dict get $measured paths] [expr {[clock seconds] - $started}]]
if {[llength $disagreements]} {
    judge FAIL "skew measurement against the timer's paths" "[llength $disagreements] paths disagree: [lindex $disagreements 0]"
} else {
    judge PASS "skew measurement against the timer's paths" \
        "capture arrival and common-path credit within [expr {$agreement * 1000}] ps on every path"
}

# SKEW WITHIN EACH CLOCK
set within [skew_rows $pairs within]
set gates [skew_rows $pairs gate]
foreach clock $clocks {
    set rows [dict filter $within script {row values} { string equal [lindex $row 0] "$clock>$clock" }]
    if {![dict size $rows]} {
        judge FAIL "skew within $clock at most $skew_limit ns" "no register pairs found"
        continue
    }
    set worst [rows_worst $rows]
    judge [expr {$worst <= $skew_limit ? "PASS" : "FAIL"}] "skew within $clock at most $skew_limit ns" \
        [format "worst %.3f ns over %d register pairs, spread %.3f ns" $worst \
            [tcl::mathop::+ {*}[lmap values [dict values $rows] { dict get $values count }]] $spread($clock,all)]
}

# SKEW BETWEEN CLOCKS
set crossings [skew_rows $pairs crossing]
set crossing_worst [rows_worst $crossings]
set skew_report [open $out_dir/skew_report_$corner.rst w]
proc both {text} {
    puts $::skew_report $text
    puts $::report $text
}
set title "Inter-clock skew at the crossing endpoints, $corner corner"
both $title
both [string repeat = [string length $title]]
both ""
# The commit names the source of the layouts whose netlists and parasitics are read.
if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit "unknown (no git checkout)"
} elseif {[catch {exec git status --porcelain --untracked-files=no} changes] || $changes ne ""} {
    append commit ", with uncommitted changes"
}
both "Commit $commit."
both ""
both "Written by the flat timing script (make flat-timing) from the flat netlist and"
both "parasitics of both levels at $cell_corner($corner), with 5% derates early and late"
both "and common-path pessimism removed. The skew of a path is the difference of its"
both "two registers' clock latencies from the wclk pin, each the arrival less the"
both "ideal time of its clock edge. The setup view is the late launch latency less the"
both "early capture latency, the hold view the late capture latency less the early"
both "launch latency, both less the common-path credit. Paths counts the register"
both "pairs: every endpoint that a timed path reaches from the launch clock, with every"
both "register of that clock in its fan-in. The limit is $skew_limit ns in either view."
both ""
foreach line [table_lines $crossings] { both $line }
set absent {}
foreach levels {top>top top>partition partition>top "one partition" partition>partition} {
    if {![llength [dict filter $crossings script {row values} { string equal [lindex $row 1] $levels }]]} { lappend absent $levels }
}
both ""
if {[dict size $crossings]} {
    both [format "The worst crossing reads %.3f ns, %s the limit." $crossing_worst \
        [expr {$crossing_worst <= $skew_limit ? "within" : "above"}]]
} else {
    both "No crossing register pairs were found, which fails the check."
}
if {[llength $absent]} {
    both "No crossing register pair at the levels [join $absent {, }]."
}
both ""
both "Skew within each clock, on the same register pairs and in the same way:"
both ""
foreach line [table_lines $within] { both $line }
if {[dict size $gates]} {
    both ""
    both "Enable registers against the clock pin of a clock gate of their own clock,"
    both "which belong to the tree and are not held to the limit:"
    both ""
    foreach line [table_lines $gates] { both $line }
}

close $skew_report

puts $report ""
puts $report "Worst register pairs (ns): latency early and late of launch and capture, credit at the common driver"
foreach which {crossing within gate} {
    foreach worst [worst_pairs $pairs 10 $which] {
        lassign $worst skew view clock_pair from to common launch_early launch_late capture_early capture_late credit
        puts $report [format "%-8s %-11s %-5s %7.3f  %s (%.3f %.3f) > %s (%.3f %.3f), %.3f at %s" $which $clock_pair $view $skew \
            $from $launch_early $launch_late $to $capture_early $capture_late $credit $common]
    }
}
if {[llength $disagreements]} {
    puts $report ""
    puts $report "Paths that disagree with the timer"
    foreach line [lrange $disagreements 0 49] { puts $report $line }
}

if {![dict size $crossings]} {
    judge FAIL "skew between clocks at most $skew_limit ns" "no crossing register pairs found"
} else {
    judge [expr {$crossing_worst <= $skew_limit ? "PASS" : "FAIL"}] "skew between clocks at most $skew_limit ns" \
        [format "worst %.3f ns over %d register pairs, table in skew_report_%s.rst" $crossing_worst \
            [tcl::mathop::+ {*}[lmap values [dict values $crossings] { dict get $values count }]] $corner]
}


# PLANTED DELAY
# FLAT_PLANT names a partition instance and one or more delays (ns). Each
# delay in turn is added to the net from that partition's lclk gate, and the
# crossings are measured again. A pair's skew must move by exactly the delay,
# late-derated on the side whose late latency counts and early-derated on
# the other, and nothing else may move. The largest delay must fail the limit.
if {[info exists ::env(FLAT_PLANT)] && [llength $::env(FLAT_PLANT)]} {
    set plant_tolerance 0.0001
    set plant_verdicts {}
    proc plant_judge {status target detail} {
        lappend ::plant_verdicts $status
        judge $status $target $detail
    }
    set delays [lassign $::env(FLAT_PLANT) plant_partition]
    if {![llength $delays]} { give_up "planted delay" "no delay given in FLAT_PLANT" }

    # The gate is the one lclk source on the clock path to the partition's
    # lclk pin.
    set partition_pin [get_pins -quiet $plant_partition/lclk]
    if {[llength $partition_pin] != 1} { give_up "planted delay" "no pin $plant_partition/lclk" }
    set lclk_sources [lmap source [get_property [get_clocks lclk] sources] { get_full_name $source }]
    set gates {}
    foreach node [clock_chain $partition_pin] {
        if {$node in $lclk_sources} { lappend gates $node }
    }
    if {[llength $gates] != 1 || [get_property [[get_pins [lindex $gates 0]] instance] ref_name] ne "sg13g2_slgcp_1"} {
        give_up "planted delay" "no single lclk gate on the clock path to $plant_partition/lclk: $gates"
    }
    set gate_name [lindex $gates 0]
    set gate_output [get_pins $gate_name]
    set loads {}
    set others [$gate_output connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {[$other is_leaf] && [$other is_load]} { lappend loads $other }
    }
    $others finish
    say ""
    say "planted delay on the net from $gate_name to [llength $loads] loads: [join [lmap load $loads { get_full_name $load }] {, }]"

    # Wire delays as extracted, per load and edge.
    set scene [lindex [sta::scenes] 0]
    set extracted {}
    foreach load $loads {
        set edge [lindex [get_timing_edges -from $gate_output -to $load] 0]
        if {$edge eq ""} { give_up "planted delay" "no wire arc to [get_full_name $load]" }
        foreach arc [$edge timing_arcs] {
            lappend extracted $load [$arc to_edge_name] [expr {[$edge arc_delay $arc $scene max] * 1e9}]
        }
    }

    set crossing_pairs {}
    foreach {launch capture} $clock_pairs {
        if {$launch ne $capture} { lappend crossing_pairs $launch $capture }
    }
    set baseline [dict filter $pairs script {key skew} { string equal [pair_class $skew] crossing }]
    foreach delay $delays {
        foreach {load transition wire} $extracted {
            set_assigned_delay -net -$transition -from $gate_output -to $load [expr {$wire + $delay}]
        }
        array unset ::arrival_text
        array unset ::latency_of
        if {[catch {measure $crossing_pairs} planted]} { give_up "planted delay" $planted }
        # Enable pairs of the clock gates are counted apart, as in the baseline.
        set moved [dict filter [dict get $planted pairs] script {key skew} { string equal [pair_class $skew] crossing }]
        set affected 0
        set missing 0
        set wrong {}
        dict for {key skew} $baseline {
            if {![dict exists $moved $key]} {
                incr missing
                continue
            }
            set launch_chain [clock_chain [get_pins [lindex $key 0]]]
            set capture_chain [clock_chain [get_pins [lindex $key 2]]]
            set launch_below [expr {$gate_name in $launch_chain && $gate_name ni $capture_chain}]
            set capture_below [expr {$gate_name in $capture_chain && $gate_name ni $launch_chain}]
            if {$launch_below || $capture_below} { incr affected }
            set expected(setup) [expr {($launch_below ? $late_derate * $delay : 0) - ($capture_below ? $early_derate * $delay : 0)}]
            set expected(hold) [expr {($capture_below ? $late_derate * $delay : 0) - ($launch_below ? $early_derate * $delay : 0)}]
            foreach view {setup hold} {
                set change [expr {[dict get $moved $key $view] - [dict get $skew $view]}]
                if {abs($change - $expected($view)) > $plant_tolerance} {
                    lappend wrong [format "%s > %s %s view moved %.5f ns, expected %.5f ns" \
                        [lindex $key 0] [lindex $key 2] $view $change $expected($view)]
                }
            }
        }
        set planted_crossings [skew_rows $moved crossing]
        set planted_worst [rows_worst $planted_crossings]
        say ""
        say "crossings with $delay ns planted"
        foreach line [table_lines $planted_crossings] { say $line }
        foreach line [lrange $wrong 0 19] { say $line }
        if {[llength [dict get $planted disagreements]]} {
            plant_judge FAIL "planted $delay ns: measurement against the timer" \
                "[llength [dict get $planted disagreements]] paths disagree: [lindex [dict get $planted disagreements] 0]"
        }
        set detail [format "%d of %d crossing pairs below the gate, %d views off by more than %.1f ps, %d pairs lost, %d new" \
            $affected [dict size $baseline] [llength $wrong] [expr {$plant_tolerance * 1000}] $missing \
            [expr {[dict size $moved] - [dict size $baseline] + $missing}]]
        plant_judge [expr {$affected && ![llength $wrong] && !$missing && [dict size $moved] == [dict size $baseline] ? "PASS" : "FAIL"}] \
            "planted $delay ns: skew moves by the delay" $detail
        if {$delay == [tcl::mathfunc::max {*}$delays]} {
            plant_judge [expr {$planted_worst > $skew_limit ? "PASS" : "FAIL"}] "planted $delay ns: limit fails" \
                [format "worst crossing %.3f ns against %.1f ns" $planted_worst $skew_limit]
        }
    }
    set failed [expr {[lsearch -exact $plant_verdicts FAIL] >= 0}]
    say "PLANTED DELAY [expr {$failed ? "FAIL" : "PASS"}] ($corner)"
    close $report
    exit $failed
}

# VERDICT
set failed [expr {[lsearch -exact $verdicts FAIL] >= 0 || [lsearch -exact $verdicts "NOT JUDGED"] >= 0}]
say "FLAT TIMING [expr {$failed ? "FAIL" : "PASS"}] ($corner)"
close $report
exit $failed
