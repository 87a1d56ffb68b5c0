source flow/cdr_top/config.tcl
source flow/cdr_top/libraries.tcl
set base_dir $::env(TOP_BUILD)
set build_dir $::env(ECO_BUILD)
source $::env(PNR_HOOKS)

set flow_corners {slow fast}
read_corner_libraries $flow_corners
read_db $base_dir/eco.odb
source flow/cdr_top/cells.tcl
set ::clock_tree_built 1
set_mode func
read_sdc constraints/cdr_top_func.sdc
set_propagated_clock [all_clocks]
add_test_modes cdr_top $flow_corners
set_flow_rc $flow_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports

# START STATE
# Every cell of the release database is locked, so that nothing but the new
# cells can move, and set back to placed at the end.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
}

# REGISTERS BY THEIR RTL NAMES
# Synthesis names a register after its RTL signal with the kind of flop
# appended ($_SDFFE_PP1P_ and the like), and the database escapes the brackets.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z]+_[A-Z0-9]+_$} [string map {\\ {}} [$inst getName]] -> rtl_name]} {
        dict set registers $rtl_name $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name in the start database" }
    dict get $::registers $name
}
proc register_output {name} { [[register $name] findITerm Q] getNet }

# The patched netlist names each new register; the database takes the same
# name, brackets escaped.
proc synthesized_name {pattern} {
    set file [open $::build_dir/synth.v]
    set text [read $file]
    close $file
    if {![regexp "\\\\($pattern\\S*) " $text -> name]} { error "no register $pattern in the patched netlist" }
    string map {[ \\[ ] \\]} $name
}

# A data port enters through an input buffer, and the logic hangs on that
# buffer's output.
proc port_data {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [input_loads $net] {
        if {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} { return [$output getNet] }
            }
        }
    }
    error "no input buffer on $port"
}

# NETLIST EDITS
# Nets whose pins change lose their wires and are routed again. Clock and
# scan enable nets may be held against repair, so the hold is lifted for the
# edit alone.
set touched_nets {}
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        dict set ::touched_nets [$old getName] 1
    }
    $iterm connect $net
    $net setDoNotTouch $held
    dict set ::touched_nets [$net getName] 1
}

set added_cells {}
proc add_cell {master name pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "could not create $name" }
    dict for {pin net} $pins { attach [$inst findITerm $pin] $net }
    lappend ::added_cells $inst
    return $inst
}
proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "could not create net $name" }
    return $net
}

# PLACING INTO FILL
# A new cell takes the run of abutting fill cells nearest its target that is
# wide enough, inside the fence it must join or outside every fence. The fill
# cells it covers are removed, and the rest of the run stays as it is, so
# every other cell keeps its place.
set fill_by_row {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
dict for {row_y cells} $fill_by_row {
    dict set fill_by_row $row_y [lsort -integer -index 0 $cells]
}
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set removed_fill {}

proc region_of_box {x0 y0 x1 y1} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
                if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
                    return [$region getName]
                }
                return "*"
            }
        }
    }
    return ""
}

proc place_in_fill {inst x y region} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set target_x [dbu $x]
    set target_y [dbu $y]
    set best {}
    set best_cost 1e18
    dict for {row_y cells} $::fill_by_row {
        if {abs($row_y - $target_y) > $best_cost} continue
        set start 0
        while {$start < [llength $cells]} {
            set end $start
            set covered [lindex $cells $start 0]
            while {$end < [llength $cells] && [lindex $cells $end 0] == $covered} {
                set covered [lindex $cells $end 1]
                if {$covered - [lindex $cells $start 0] >= $width} break
                incr end
            }
            if {$end < [llength $cells] && $covered - [lindex $cells $start 0] >= $width} {
                set x0 [lindex $cells $start 0]
                if {[region_of_box $x0 $row_y [expr {$x0 + $width}] [expr {$row_y + $height}]] eq $region} {
                    set cost [expr {abs($x0 + $width / 2 - $target_x) + abs($row_y - $target_y)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $row_y $start $end $x0]
                    }
                }
            }
            incr start
        }
    }
    if {$best eq {}} { error "no room in fill for [$inst getName] near $x $y" }
    lassign $best row_y start end x0
    set cells [dict get $::fill_by_row $row_y]
    foreach cell [lrange $cells $start $end] {
        lappend ::removed_fill [[lindex $cell 2] getName]
        odb::dbInst_destroy [lindex $cell 2]
    }
    dict set ::fill_by_row $row_y [lreplace $cells $start $end]
    $inst setOrient [dict get $::row_orient $row_y]
    $inst setLocation $x0 $row_y
    $inst setPlacementStatus PLACED
    if {$region ne ""} { [$::block findGroup $region] addInst $inst }
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    list [um $x] [um $y]
}

# SPARE LOADS ON LEAF NETS
# A new sink joins the nearest net of the given ones that has fewer than
# eight sinks, the kit's fanout limit.
proc spare_net {nets x y} {
    set best ""
    set best_distance 1e18
    foreach net $nets {
        set sinks [llength [input_loads $net]]
        if {$sinks >= 8} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [location_of [$iterm getInst]] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    if {$best eq ""} { error "no leaf net with a free load near $x $y" }
    return $best
}

global_route -start_incremental

# EXISTING SIGNALS
set state [lmap bit {0 1 2} { register_output "u_ahb.state\[$bit\]" }]
set access_word [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} { register_output "u_ahb.access_word\[$bit\]" }]
set write_pending [register_output u_ahb.write_pending]
set access_write [register_output u_ahb.access_write]
set log_request [register_output u_ahb.log_request]
set log_acknowledge [register_output u_fail_log.log_acknowledge]
set reset_n [register_output u_resets.ahb_hrst_n]
set log_enable [register u_ahb.log_enable]
lassign [location_of $log_enable] ahb_x ahb_y

# LOAD OF THE SELECT REGISTERS
# A zero-wait LOG_CTRL write loads in its data phase (write_pending with word
# address 2), and a held one as it leaves LOG_WAIT (state 5) once the fail log
# port is free.
proc gate {master name pins} {
    set net [add_net ${name}_net]
    set output [expr {[string match *nor* $master] || [string match *inv* $master] ? "Y" : "X"}]
    set inst [add_cell $master $name [dict replace $pins $output $net]]
    place_in_fill $inst $::ahb_x $::ahb_y ahb
    return $net
}
set prefix eco_select
lassign $state s0 s1 s2
set words_high_a [gate sg13g2_nor4_1 ${prefix}_word_a [dict create A [lindex $access_word 13] B [lindex $access_word 12] C [lindex $access_word 11] D [lindex $access_word 10]]]
set words_high_b [gate sg13g2_nor4_1 ${prefix}_word_b [dict create A [lindex $access_word 9] B [lindex $access_word 8] C [lindex $access_word 7] D [lindex $access_word 6]]]
set words_high_c [gate sg13g2_nor3_1 ${prefix}_word_c [dict create A [lindex $access_word 5] B [lindex $access_word 4] C [lindex $access_word 3]]]
set word_low_zero [gate sg13g2_nor2_1 ${prefix}_word_d [dict create A [lindex $access_word 2] B [lindex $access_word 0]]]
set pending_word [gate sg13g2_and3_1 ${prefix}_pending [dict create A $write_pending B $word_low_zero C [lindex $access_word 1]]]
set load_now [gate sg13g2_and4_1 ${prefix}_load_now [dict create A $words_high_a B $words_high_b C $words_high_c D $pending_word]]
set port_free [gate sg13g2_nor2_1 ${prefix}_port_free [dict create A $log_request B $log_acknowledge]]
set wait_done [gate sg13g2_and4_1 ${prefix}_wait_done [dict create A $s2 B $s0 C $access_write D $port_free]]
set load_held [gate sg13g2_nor2b_1 ${prefix}_load_held [dict create A $s1 B_N $wait_done]]
set load [gate sg13g2_or2_1 ${prefix}_load [dict create A $load_now B $load_held]]
set reset [gate sg13g2_inv_1 ${prefix}_reset [dict create A $reset_n]]

# READ OF LOG_CTRL
# A GLOBAL_READ (state 2) of word 2 answers when the fail log port is free. The
# old hrdata[7:4] cones give 0 there, so the bits are ORed in at the D pins.
set idle_ends [gate sg13g2_nor2_1 ${prefix}_read_state [dict create A $s2 B $s0]]
set read_word [gate sg13g2_and4_1 ${prefix}_read_word [dict create A $idle_ends B $s1 C $word_low_zero D [lindex $access_word 1]]]
set read_now [gate sg13g2_and3_1 ${prefix}_read [dict create A $read_word B $port_free C $reset_n]]

# SELECT REGISTERS
set clock_leaves {}
set scan_enables {}
foreach inst [$block getInsts] {
    if {![inside_region $inst [$block findRegion ahb]]} continue
    foreach pin {CLK SCE} list {clock_leaves scan_enables} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {$pin eq "CLK" && ![string match clknet_leaf_*_leaf_ahb_hclk_* [$net getName]]} continue
        dict set $list [$net getName] $net
    }
}
set clock_leaves [dict values $clock_leaves]
set scan_enables [dict values $scan_enables]

set chain_before [register_output u_ahb.log_enable]
set chain_after {}
foreach iterm [$chain_before getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { lappend chain_after $iterm }
}
if {[llength $chain_after] != 1} { error "u_ahb.log_enable does not feed exactly one scan input" }

set select_nets {}
set select_flops {}
for {set n 0} {$n < 4} {incr n} {
    set name [synthesized_name "u_ahb\\.log_select\\\[$n\\\]\\\$_"]
    set q [add_net "u_ahb.log_select\\\[$n\\\]"]
    set held [add_net ${prefix}_hold_$n]
    set next [add_net ${prefix}_next_$n]
    set tie [add_net ${prefix}_tie_$n]
    set data [port_data "hwdata\[[expr {4 + $n}]\]"]
    set mux [add_cell sg13g2_mux2_1 ${prefix}_mux_$n [dict create A0 $q A1 $data S $load X $held]]
    place_in_fill $mux $ahb_x $ahb_y ahb
    set force [add_cell sg13g2_or2_1 ${prefix}_set_$n [dict create A $held B $reset X $next]]
    place_in_fill $force $ahb_x $ahb_y ahb
    set tie_cell [add_cell sg13g2_tiehi ${name}_tie [dict create L_HI $tie]]
    place_in_fill $tie_cell $ahb_x $ahb_y ahb
    set flop [add_cell sg13g2_sdfrbpq_1 $name [dict create D $next Q $q RESET_B $tie SCD $chain_before]]
    place_in_fill $flop $ahb_x $ahb_y ahb
    lassign [location_of $flop] x y
    attach [$flop findITerm CLK] [spare_net $clock_leaves $x $y]
    attach [$flop findITerm SCE] [spare_net $scan_enables $x $y]
    set chain_before $q
    lappend select_nets $q
    lappend select_flops $flop

    # read answer
    set hrdata_flop [register "u_ahb.hrdata\[[expr {4 + $n}]\]"]
    set d_pin [$hrdata_flop findITerm D]
    set old_d [$d_pin getNet]
    set new_d [add_net ${prefix}_read_$n]
    set answer [add_cell sg13g2_a21o_1 ${prefix}_answer_$n [dict create A1 $read_now A2 $q B1 $old_d X $new_d]]
    attach $d_pin $new_d
    place_in_fill $answer $ahb_x $ahb_y ahb
}
attach [lindex $chain_after 0] $chain_before

# The chain list that the scan simulation reads gets the four registers after
# u_ahb.log_enable, in the same clock domain.
set file [open $base_dir/scan_chains.tsv]
set lines [split [string trimright [read $file] \n] \n]
close $file
set chains {}
set inserted 0
foreach line $lines {
    lassign [split $line \t] chain position kind instance domain
    lappend chains $line
    if {$kind eq "flop" && [string map {\\ {}} $instance] eq [string map {\\ {}} [$log_enable getName]]} {
        foreach flop $select_flops {
            lappend chains [join [list $chain $position $kind [$flop getName] $domain] \t]
        }
        incr inserted
    }
}
if {$inserted != 1} { error "u_ahb.log_enable is not in the chain list once" }
set file [open $build_dir/scan_chains.tsv w]
set count {}
foreach line $chains {
    lassign [split $line \t] chain position kind instance domain
    if {$chain ne "chain"} {
        set position [expr {[dict exists $count $chain] ? [dict get $count $chain] : 0}]
        dict set count $chain [expr {$position + 1}]
    }
    puts $file [join [list $chain $position $kind $instance $domain] \t]
}
close $file

# SELECT NETS
# Each bit leaves the fence through a buffer and is repeated every 800 um of
# Manhattan route, in free rows outside the fences, to the select gate in front
# of its queue's first gate.
set repeater_pitch 800.0
for {set n 0} {$n < 4} {incr n} {
    set record [[[$block findInst u_chan$n] findITerm fail_valid] getNet]
    set queue_loads {}
    foreach iterm [input_loads $record] {
        if {[string match "u_queue$n.*" [[$iterm getInst] getName]]} { lappend queue_loads $iterm }
    }
    if {[llength $queue_loads] == 0} { error "no queue gate on the record valid of channel $n" }
    lassign [location_of [[lindex $queue_loads 0] getInst]] queue_x queue_y
    lassign [location_of [lindex $select_flops $n]] x y

    set source [lindex $select_nets $n]
    set length [expr {abs($queue_x - $x) + abs($queue_y - $y)}]
    set repeaters [expr {int($length / $repeater_pitch)}]
    for {set step 0} {$step <= $repeaters} {incr step} {
        # the first buffer stands at the register, the others along the route
        set along [expr {$step * $length / ($repeaters + 1)}]
        set horizontal [expr {abs($queue_x - $x)}]
        if {$along <= $horizontal} {
            set target_x [expr {$x + ($queue_x < $x ? -$along : $along)}]
            set target_y $y
        } else {
            set target_x $queue_x
            set target_y [expr {$y + ($queue_y < $y ? -1 : 1) * ($along - $horizontal)}]
        }
        set net [add_net ${prefix}_line_${n}_$step]
        set buffer [add_cell sg13g2_buf_4 ${prefix}_repeater_${n}_$step [dict create A $source X $net]]
        place_in_fill $buffer $target_x $target_y [expr {$step == 0 ? "ahb" : ""}]
        set source $net
    }

    set gated [add_net ${prefix}_record_$n]
    set gate_cell [add_cell sg13g2_and2_1 ${prefix}_gate_$n [dict create A $record B $source X $gated]]
    foreach iterm $queue_loads { attach $iterm $gated }
    place_in_fill $gate_cell $queue_x $queue_y queue$n
}

# ROUTES
# Every net whose pins changed loses its wires, so the router takes it again
# whole; new nets have none.
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

# TIMING OF THE SELECT PATHS BEFORE DETAILED ROUTING
proc select_paths {delay} {
    set report ""
    foreach scene [get_scenes] {
        foreach path [find_timing_paths -path_delay $delay -scenes $scene \
                -through [get_nets ${::prefix}_line_*_0] -group_path_count 8 -endpoint_path_count 1] {
            append report [format "%-16s %-4s %8.3f  %s\n" [get_name $scene] $delay [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $report
}
puts "select paths after global routing:\n[select_paths max][select_paths min]"

# HOLD ON THE NEW PATHS
# Every path through a new net or into a new register, the scan hops
# included, is read at every scene. Where one is under the ECO's hold guard,
# a delay cell goes in front of its endpoint, in the endpoint's fence, and the
# reading is repeated, twice at most.
proc new_path_hold_misses {} {
    set through [get_nets "${::prefix}_* u_ahb.log_select*"]
    set into [get_cells u_ahb.log_select*]
    set misses {}
    foreach paths [list [find_timing_paths -path_delay min -through $through -slack_max $::eco_hold_guard \
            -group_path_count 1000 -endpoint_path_count 1] \
            [find_timing_paths -path_delay min -to $into -slack_max $::eco_hold_guard \
            -group_path_count 1000 -endpoint_path_count 1]] {
        foreach path $paths {
            dict set misses [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
        }
    }
    dict values $misses
}
set delay_cells 0
for {set round 0} {$round < 2} {incr round} {
    set misses [new_path_hold_misses]
    puts "new paths under the hold guard, round $round: [llength $misses]"
    if {[llength $misses] == 0} break
    global_route -start_incremental
    foreach pin $misses {
        set iterm [sta::sta_to_db_pin $pin]
        set owner [$iterm getInst]
        set group [$owner getGroup]
        set net [add_net ${prefix}_delay_${delay_cells}_net]
        set delay [add_cell sg13g2_dlygate4sd3_1 ${prefix}_delay_$delay_cells [dict create A [$iterm getNet] X $net]]
        attach $iterm $net
        lassign [location_of $owner] x y
        place_in_fill $delay $x $y [expr {$group eq "NULL" ? "" : [$group getName]}]
        incr delay_cells
    }
    foreach name [dict keys $touched_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_connect
    global_route -end_incremental
    estimate_parasitics -global_routing
}
if {[llength [new_path_hold_misses]] > 0} { error "new paths still under the hold guard after two rounds of delay cells" }

detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max -verbose 1
puts "antenna violations after routing: [check_antennas]"

# FILL
# Only the gaps left beside the new cells take new fill.
filler_placement $fill_cells
global_connect

# UNLOCK
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
    }
}
check_placement

# CHANGES
set report [open $build_dir/reports/eco_changes.txt w]
set moved {}
set resized {}
set removed {}
dict for {name start} $start_cells {
    lassign $start master location
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match sg13g2_fill_* $master]} { lappend removed "$name $master" }
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend resized "$name $master [[$inst getMaster] getName]"
    } elseif {[$inst getLocation] ne $location} {
        lappend moved "$name $master"
    }
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added "[$inst getName] [[$inst getMaster] getName] [location_of $inst]"
    }
}
# Fill comes and goes beside the new cells and is counted apart.
set fill_added [lsearch -all -inline $added "* sg13g2_fill_*"]
set added [lsearch -all -inline -not $added "* sg13g2_fill_*"]
set cells [open $build_dir/reports/eco_cells.txt w]
puts $cells [join $added \n]
close $cells
puts $report "added [llength $added]\n[join $added \n]"
puts $report "fill added [llength $fill_added]\nfill removed [llength $removed_fill]"
puts $report "removed [llength $removed]\n[join $removed \n]"
puts $report "resized [llength $resized]\n[join $resized \n]"
puts $report "moved [llength $moved]\n[join $moved \n]"
puts $report "rerouted nets [dict size $touched_nets]\n[join [dict keys $touched_nets] \n]"
close $report
puts "eco changes: added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved], rerouted nets [dict size $touched_nets], fill added [llength $fill_added] and removed [llength $removed_fill]"

# CHECKS
check_antennas
detailed_route -check_only -output_drc $build_dir/reports/eco_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max

# RESULTS
write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# TIMING
extract_flow_parasitics $flow_corners $build_dir/eco.spef
puts "select paths after routing:\n[select_paths max][select_paths min]"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_modes
