# CHANGED PATHS
# Slack at the registers that the select change reaches, on the top's netlist
# and sign-off's parasitics of one corner, with the partition by its view of
# that corner, in the functional mode. The slow corner gives setup and the
# fast corner hold. The test modes' input delays come from sign-off's helper,
# which counts on sign-off's own timing session, so they are left to sign-off.
set corner $::env(ECO_PATHS_CORNER)
set netlist $::env(ECO_PATHS_NETLIST)
set views $::env(ECO_PATHS_VIEWS)
set out $::env(ECO_PATHS_OUT)
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set spef [string map [list {{library}} $cell_corner($corner)] $::env(ECO_PATHS_SPEF)]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner($corner).lib \
    $views/cdr_chan_$corner.lib]
foreach file [concat $libraries [list $netlist $spef]] {
    if {![file isfile $file]} { puts "missing: $file"; exit 1 }
}
foreach file $libraries { read_liberty $file }
read_verilog $netlist
link_design cdr_top

set report [open $out w]
foreach mode {func} {
    read_sdc constraints/cdr_top_$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    set pins [get_pins -quiet {u_ahb.log_select*/D u_ahb.log_enable*/D u_ahb.log_clear*/D u_ahb.log_request*/D}]
    if {[llength $pins] != 7} { puts "found [llength $pins] of the 7 register pins"; exit 1 }
    foreach pin [lsort [lmap object $pins { get_full_name $object }]] {
        set slack ""
        foreach path [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
        }
        puts $report [format "%-8s %-7s %-5s %-48s %s" $corner $mode [expr {$delay eq "max" ? "setup" : "hold"}] \
            $pin [expr {$slack eq "" ? "unconstrained" : [format %.3f $slack]}]]
    }
    foreach pin [expr {[info exists ::env(ECO_PATHS_THROUGH)] ? $::env(ECO_PATHS_THROUGH) : {}}] {
        set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} { puts "no path through $pin"; exit 1 }
        puts $report [format "%-8s %-7s %-5s %-48s %.3f" $corner $mode [expr {$delay eq "max" ? "setup" : "hold"}] \
            "through $pin" [get_property $path slack]]
    }
    set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0]
    puts $report [format "%-8s %-7s %-5s %-48s %.3f" $corner $mode [expr {$delay eq "max" ? "setup" : "hold"}] \
        "worst of the top: [get_full_name [get_property $worst endpoint]]" [get_property $worst slack]]
}
close $report
