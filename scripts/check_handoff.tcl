# SESSION
# One corner a session. The files come from the environment (see
# check_handoff.py), and every step is announced, so that the caller can
# place each warning and error in the step that printed it.
set corner $::env(CHECK_CORNER)
set level $::env(CHECK_LEVEL)

proc step {name} {
    puts "CHECK STEP $name"
}

proc record {args} {
    puts "CHECK [join $args { }]"
}

# Output of a report command as a string.
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

# PORT FIGURES
# Each data port is timed against each clock in turn, from and to that clock's
# own registers only, launched at its first edge and without exceptions, so
# that every figure counts from the block's clock pin as a Liberty arc does.
# Every register and every start point is taken, not only the path of least
# slack, since clock reconvergence credit differs between them.
# A setup or hold figure is the data delay from the port plus the register's
# check less the register's clock latency, and an output figure is the
# arrival at the port. A forwarded clock is measured by its rising arrival at
# its port.
proc port_figures {clock_outputs} {
    set sources $clock_outputs
    set clocks {}
    foreach clock [all_clocks] {
        set names [lmap source [get_property $clock sources] {get_full_name $source}]
        lappend sources {*}$names
        if {![llength [lmap name $names {expr {$name in $clock_outputs ? $name : [continue]}}]]} {
            lappend clocks $clock
        }
    }
    set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $sources ? [continue] : $port}}]
    set outputs [lmap port [all_outputs] {expr {[get_full_name $port] in $sources ? [continue] : $port}}]

    foreach port $inputs {
        set name [get_full_name $port]
        set found 0
        foreach clock $clocks {
            set_input_delay 0 -clock $clock $port
            foreach end [find_timing_paths -from $port -to $clock -path_delay min_max -group_path_count 100000 \
                             -endpoint_path_count 1] {
                if {![$end is_check]} {
                    continue
                }
                # An input delay on a generated clock carries that clock's
                # source latency, so the data delay counts from the port's
                # own arrival.
                set start [lindex [get_property $end points] 0]
                set delay [expr {[sta::time_sta_ui [$end data_arrival_time]] - [get_property $start arrival]}]
                set latency [sta::time_sta_ui [$end target_clk_delay]]
                set margin [sta::time_sta_ui [$end margin]]
                set endpoint [get_full_name [$end pin]]
                if {[$end min_max] eq "max"} {
                    record FIGURE setup $name [get_name $clock] [expr {$delay + $margin - $latency}] $endpoint
                } else {
                    record FIGURE hold $name [get_name $clock] [expr {$latency + $margin - $delay}] $endpoint
                }
                set found 1
            }
        }
        if {!$found} {
            record FIGURE_NONE $name
        }
    }
    foreach port $outputs {
        set name [get_full_name $port]
        set found 0
        foreach clock $clocks {
            set_output_delay 0 -clock $clock $port
            foreach end [find_timing_paths -from $clock -to $port -path_delay min_max -group_path_count 1000 \
                             -endpoint_path_count 1000 -unique_paths_to_endpoint] {
                set startpoint [get_full_name [get_property $end startpoint]]
                set kind [expr {[$end min_max] eq "max" ? "output_max" : "output_min"}]
                record FIGURE $kind $name [get_name $clock] [sta::time_sta_ui [$end data_arrival_time]] $startpoint
                set found 1
            }
        }
        if {!$found} {
            record FIGURE_NONE $name
        }
    }

    sta::worst_slack_cmd max
    foreach name $clock_outputs {
        set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
        foreach side {max min} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path ne "NULL"} {
                record FIGURE clock_$side $name [lindex [split [$path tag] " "] 3] \
                    [sta::time_sta_ui [$path arrival]] $name
            }
        }
    }
}

# LIBERTY MODEL
# The block's Liberty cell alone, in a wrapper that ties each of its pins to a
# port, timed as the chip's timer will time it.
if {[info exists ::env(CHECK_MODEL_NETLIST)]} {
    step model
    read_liberty $::env(CHECK_LIB)
    read_verilog $::env(CHECK_MODEL_NETLIST)
    link_design ${level}_model
    read_sdc $::env(CHECK_MODEL_SDC)
    port_figures $::env(CHECK_CLOCK_OUTPUTS)
    step done
    exit
}

# KIT LIBRARIES
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

step kit
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $srams {
    read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}

# VIEWS
# The top's netlist is linked against the partition's hand-off Liberty.
if {[info exists ::env(CHECK_PARTITION_LIB)]} {
    step partition_liberty
    read_liberty $::env(CHECK_PARTITION_LIB)
}

step liberty
read_liberty $::env(CHECK_LIB)

step netlist
read_verilog $::env(CHECK_NETLIST)
link_design $level
foreach port [get_ports *] {
    set pins [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]
    record PORT [get_full_name $port] [get_property $port direction] $pins
}
foreach pin [get_lib_pins -of_objects [get_lib_cells */$level]] {
    record LIBPIN [get_name $pin] [get_property $pin direction]
}
record INSTANCES [llength [get_cells *]]

# PARASITICS
# A driver without parasitics counts only where its net has a load; the
# unused outputs of the SRAMs' write ports and unread inputs have none.
step spef
read_spef $::env(CHECK_SPEF)
set text [captured {report_parasitic_annotation -report_unannotated}]
set listing 0
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        record UNANNOTATED_COUNT $count
        set listing 1
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        record PARTIAL_COUNT $count
        set listing 2
        continue
    }
    set name [string trim $line]
    if {$name eq "" || !$listing} {
        continue
    }
    # A port's net carries the port's name.
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set nets [get_nets -quiet -of_objects $driver]
    } else {
        set driver [get_ports -quiet $name]
        set nets [get_nets -quiet $name]
    }
    set loads 0
    if {$driver ne ""} {
        # An open output, such as a spare cell's, has no net, which the
        # timer gives as NULL.
        foreach net $nets {
            if {$net eq "NULL"} continue
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
    } else {
        set loads unknown
    }
    record [expr {$listing == 1 ? "UNANNOTATED" : "PARTIAL"}] $name $loads
}

# CONSTRAINTS
# With the hand-off SDC, the worst setup slack from or to each data port
# names the ports that the Liberty comparison reports first.
if {[info exists ::env(CHECK_SDC)]} {
    step sdc
    read_sdc $::env(CHECK_SDC)
    foreach clock [all_clocks] {
        record CLOCK [get_name $clock]
        foreach source [get_property $clock sources] {
            record CLOCK_SOURCE [get_full_name $source]
        }
    }
    record WORST_SETUP [sta::time_sta_ui [sta::worst_slack_cmd max]]
    record WORST_HOLD [sta::time_sta_ui [sta::worst_slack_cmd min]]
    foreach port [all_inputs] {
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
            record PORT_SLACK [get_full_name $port] [sta::time_sta_ui [$end slack]]
        }
    }
    foreach port [all_outputs] {
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
            record PORT_SLACK [get_full_name $port] [sta::time_sta_ui [$end slack]]
        }
    }
}

# ROUTED LAYOUT
# The same figures from the routed block, on the hand-off SDC without port
# delays, drivers and exceptions.
if {[info exists ::env(CHECK_COMPARE_SDC)]} {
    step layout
    read_sdc $::env(CHECK_COMPARE_SDC)
    port_figures $::env(CHECK_CLOCK_OUTPUTS)
}
step done
