set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lockup_master [$db findMaster sg13g2_dllrq_1]

# NET WALKING
# Buffers and inverters are the only cells with one signal input and one
# signal output, so such a cell counts as a wire when a clock or a scan
# control is traced to its source.
proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$direction eq "in" && [$iterm isInputSignal]} { lappend found $iterm }
        if {$direction eq "out" && [$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

proc is_repeater {inst} {
    expr {![[$inst getMaster] isBlock] && [llength [signal_iterms $inst in]] == 1
        && [llength [signal_iterms $inst out]] == 1}
}

# A clock gate behind another clock gate (a record queue's entry behind its
# leaf) opens with test_mode like its leaf, so its flops shift in the leaf's
# domain.
proc is_clock_gate {inst} {
    expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

# Driver at the far side of any buffers and inverters: an input port, a cell's
# output, or NULL.
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm $driver]} { return $driver }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            set upstream [source_of [[$inst findITerm CLK] getNet]]
            if {[string match *dbITerm $upstream] && [is_clock_gate [$upstream getInst]]} { return $upstream }
            return $driver
        }
        if {![is_repeater $inst]} { return $driver }
        set net [[lindex [signal_iterms $inst in] 0] getNet]
    }
    return NULL
}

proc source_name {driver} {
    if {$driver eq "NULL"} { return none }
    if {[string match *dbBTerm $driver]} { return [$driver getName] }
    return [[$driver getInst] getName]
}

# Input pins reached from a net through buffers and inverters.
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set next [[lindex [signal_iterms $inst out] 0] getNet]
            if {$next ne "NULL"} { lappend found {*}[loads_of $next] }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_net {inst pin} { [$inst findITerm $pin] getNet }

# SCAN FLOPS BY DOMAIN
# A domain is the source of a flop's clock after any buffers and entry gates:
# a clock port of the partition, or a leaf clock gate at the top.
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    dict lappend domains [source_name [source_of [pin_net $inst CLK]]] $inst
}
if {[dict size $domains] == 0} { error "no scan flops; scan_replace.tcl must run first" }

# CHAIN PORTS
# A chain of this level runs from a scan_in port that feeds nothing yet to the
# scan_out port of the same index, which is still held at a constant. A pair
# of ports that already passes a partition's chain is kept apart, since it
# only gets its port gates below.
set chain_ports {}
set passing_ports {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set out [$block findBTerm [string map {scan_in scan_out} [$bterm getName]]]
    if {$net ne "NULL" && [llength [loads_of $net]] > 0} {
        set loads [loads_of $net]
        set driver [source_of [$out getNet]]
        if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]
            && $driver ne "NULL" && ![string match *dbBTerm $driver] && [[[$driver getInst] getMaster] isBlock]} {
            dict set passing_ports $index [list $bterm $out [lindex $loads 0] $driver]
        }
        continue
    }
    set driver [source_of [$out getNet]]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} continue
    if {[llength [signal_iterms [$driver getInst] in]] > 0} continue
    dict set chain_ports $index [list $bterm $out]
}
set chain_ports [lsort -integer -stride 2 -index 0 $chain_ports]
set passing_ports [lsort -integer -stride 2 -index 0 $passing_ports]
set chain_count [dict size $chain_ports]
if {$chain_count == 0} { error "no free scan_in and scan_out ports" }

# ORDER BY LOCATION
# Within a domain, flops are taken in bands of rows, snaking east and west.
# Each domain's snake starts at the end nearer to where the previous one
# stopped. Domains follow one another by the centre of their flops, west to
# east, so a chain changes domain as seldom as the balance allows.
set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc snake {insts band_height} {
    set bands {}
    foreach inst $insts {
        lassign [centre $inst] x y
        dict lappend bands [expr {int(floor($y / $band_height))}] [list $x $inst]
    }
    set order {}
    set east 1
    foreach band [lsort -integer -decreasing [dict keys $bands]] {
        set row [lsort -real -index 0 [dict get $bands $band]]
        if {!$east} { set row [lreverse $row] }
        foreach item $row { lappend order [lindex $item 1] }
        set east [expr {!$east}]
    }
    return $order
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set domain_centres {}
dict for {domain insts} $domains {
    set sum_x 0.0
    foreach inst $insts { set sum_x [expr {$sum_x + [lindex [centre $inst] 0]}] }
    lappend domain_centres [list $domain [expr {$sum_x / [llength $insts]}]]
}
set order {}
foreach item [lsort -real -index 1 $domain_centres] {
    set domain [lindex $item 0]
    set path [snake [dict get $domains $domain] $band_height]
    if {[llength $order] > 0 && [distance [lindex $order end] [lindex $path end]] < [distance [lindex $order end] [lindex $path 0]]} {
        set path [lreverse $path]
    }
    lappend order {*}$path
}
set domain_of {}
dict for {domain insts} $domains {
    foreach inst $insts { dict set domain_of $inst $domain }
}

# SYNCHRONIZER STAGES
# A flop that takes its D straight from another domain or from an input port,
# and whose output feeds a single flop of its own domain, has the shape of a
# synchronizer's first stage. None may end a chain, because shift would then
# hand the tester a value that the next stage never captured.
set sync_stages {}
foreach inst $order {
    set driver [source_of [pin_net $inst D]]
    if {$driver eq "NULL"} continue
    if {[string match *dbBTerm $driver]} {
        set foreign 1
    } else {
        set from [$driver getInst]
        set foreign [expr {[dict exists $domain_of $from] && [dict get $domain_of $from] ne [dict get $domain_of $inst]}]
    }
    if {!$foreign} continue
    set flop_loads {}
    foreach load [loads_of [pin_net $inst Q]] {
        if {[[$load getMTerm] getName] in {SCD SCE}} continue
        lappend flop_loads $load
    }
    if {[llength $flop_loads] != 1} continue
    set load [lindex $flop_loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $domain_of $next]
        && [dict get $domain_of $next] eq [dict get $domain_of $inst]} {
        dict set sync_stages $inst 1
    }
}
puts "scan: [dict size $sync_stages] flops have the shape of a synchronizer's first stage"

# CHAINS
# The chains take equal shares of the order, the first ones one flop more
# where the count does not divide.
set flop_count [llength $order]
set base_length [expr {$flop_count / $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base_length + ($chain < $flop_count % $chain_count)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
    set position [expr {[llength $members] - 1}]
    while {[dict exists $sync_stages [lindex $members end]]} {
        incr position -1
        if {$position < 0} { error "every flop of chain $chain looks like a synchronizer stage" }
        if {![dict exists $sync_stages [lindex $members $position]]} {
            set last [lindex $members $position]
            set members [lreplace $members $position $position]
            lappend members $last
        }
    }
    lappend chains $members
}

# STITCH
# Each flop's SCD takes the previous flop's Q. Where the chain changes domain,
# a lockup latch (sg13g2_dllrq_1) clocked by the earlier domain's clock is put
# between them: it is open while that clock is low, so the value shifted out
# on a rising edge holds until the falling edge, and the later domain's
# clock may arrive up to half a period late. Its RESET_B joins the tie-high
# net that holds the flops' RESET_B.
proc tie_high_net {inst} {
    set net [pin_net $inst RESET_B]
    set driver [source_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver] || [[$driver getMTerm] getName] ne "L_HI"} {
        error "RESET_B of [$inst getName] is not tied high"
    }
    return $net
}

proc entry_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$bterm getName]]
        $bterm connect $net
    }
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![is_repeater $inst]} break
        set next [[lindex [signal_iterms $inst out] 0] getNet]
        if {$next eq "NULL"} break
        set net $next
    }
    return $net
}

# PORT GATES
# Each scan_in port passes an AND gate with scan_en right after the port, and
# each scan_out port one right before it. Functional mode holds scan_en at 0
# by case analysis, so both ends of every chain are constant there and the
# timer drops the port paths of the chains, which carry nothing in that mode.
# Each gate is put beside its port. The gate drives the whole wire to the
# chain's first or from its last flop, up to 4 mm at the top, so it has the
# stronger output.
set gate_master [$db findMaster sg13g2_and2_2]
set scan_enable_net [entry_net [$block findBTerm scan_en]]
set port_gates {}

proc place_beside {inst bterm} {
    set box [$bterm getBBox]
    set core [$::block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc port_gate {name input bterm} {
    set gate [odb::dbInst_create $::block $::gate_master $name]
    set output [odb::dbNet_create $::block "${name}_x"]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $::scan_enable_net
    [$gate findITerm X] connect $output
    place_beside $gate $bterm
    dict set ::port_gates $name 1
    return $output
}

# The gate takes every load of the scan_in port's net, past any port buffer,
# and its output net is returned.
proc gate_input {bterm index} {
    set net [entry_net $bterm]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set output [port_gate "scan_in_gate_$index" $net $bterm]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

# The gate drives the scan_out port from the given net. The repeaters and tie
# cell that held the port at a constant are removed once they drive nothing,
# since synthesis may have shared them among the ports.
proc gate_output {bterm net index} {
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect [port_gate "scan_out_gate_$index" $net $bterm]
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set inst [[lindex [$old_net getITerms] 0] getInst]
        set inputs [signal_iterms $inst in]
        if {[llength $inputs] > 1 || [[$inst getMaster] isBlock]} break
        set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old_net
        set old_net $next
    }
}

# Chains that pass a partition are gated inside the partition, at its own
# ports, and get no second gate here: a gate at the top would also change the
# partition's inputs in functional mode against the synthesized netlist.

# A delay cell beside the chain's first flop holds the shift-mode hold check
# there, which counts from the mean clock arrival and which the top's first
# chain missed by 0.09 ns without it. It sits away from the port, where the
# port buffers would replace it.
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]

proc hold_delay {net index first} {
    set delay [odb::dbInst_create $::block $::delay_master "scan_in_delay_$index"]
    set delayed [odb::dbNet_create $::block "scan_in_delay_${index}_x"]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    set box [$first getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED

    # Functional mode holds its input constant, and design repair removes
    # buffers on constant nets unless they are kept.
    $delay setDoNotTouch 1
    return $delayed
}

# Chains of this level
set lockups 0
set records {}
foreach members $chains {index ports} $chain_ports {
    lassign $ports scan_in scan_out
    set previous NULL
    set net [hold_delay [gate_input $scan_in $index] $index [lindex $members 0]]
    set position 0
    foreach inst $members {
        if {$previous ne "NULL" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
            set name "scan_lockup_${index}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            lassign [centre $previous] ax ay
            lassign [centre $inst] bx by
            $latch setLocation [expr {round(($ax + $bx) / 2 * $dbu)}] [expr {round(($ay + $by) / 2 * $dbu)}]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [pin_net $previous CLK]
            [$latch findITerm RESET_B] connect [tie_high_net $previous]
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            lappend records [list $index $position lockup $name [dict get $domain_of $previous]]
            incr lockups
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        lappend records [list $index $position flop [$inst getName] [dict get $domain_of $inst]]
        set net [pin_net $inst Q]
        set previous $inst
        incr position
    }
    gate_output $scan_out $net $index
}

# CHECKS
# A port gate is one of the AND gates above with its B input from the scan_en
# port. The walk steps through it to the driver of its A input.
proc is_port_gate {inst} {
    expr {[dict exists $::port_gates [$inst getName]]
        && [source_name [source_of [pin_net $inst B]]] eq "scan_en"}
}

proc through_gate {driver what} {
    if {$driver eq "NULL" || [string match *dbBTerm $driver] || ![is_port_gate [$driver getInst]]} {
        error "$what has no scan_en gate"
    }
    source_of [pin_net [$driver getInst] A]
}

proc check_entry {scan_in gate_output what} {
    set loads [loads_of [$scan_in getNet]]
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "A" || ![is_port_gate [$load getInst]]} {
        error "$what: [$scan_in getName] feeds more than its scan_en gate"
    }
    if {[through_gate $gate_output $what] ne $scan_in} {
        error "$what does not start at [$scan_in getName]"
    }
}

# Every chain is read back from its scan_out port through the port gate, SCD
# and the lockup latches' D, and must give the order above.
foreach members $chains {index ports} $chain_ports {
    lassign $ports scan_in scan_out
    set found {}
    set driver [through_gate [source_of [$scan_out getNet]] "chain $index"]
    while {1} {
        if {$driver eq "NULL"} { error "chain $index is cut" }
        if {[string match *dbBTerm $driver]} { error "chain $index has no scan_en gate at [$scan_in getName]" }
        set inst [$driver getInst]
        if {[is_port_gate $inst]} break
        if {[$inst findITerm SCD] ne "NULL"} {
            set found [linsert $found 0 $inst]
            set driver [source_of [pin_net $inst SCD]]
        } elseif {[[$inst getMaster] getName] eq [$lockup_master getName]} {
            set driver [source_of [pin_net $inst D]]
        } else {
            error "chain $index runs into [$inst getName]"
        }
    }
    check_entry $scan_in $driver "chain $index"
    if {$found ne $members} {
        error "chain $index does not read back as stitched"
    }
}

# A chain that passes a partition runs from the scan_in port to the
# partition's pin and from the partition's pin to the scan_out port, through
# buffers alone.
dict for {index ports} $passing_ports {
    lassign $ports scan_in scan_out block_in block_out
    if {[source_of [$scan_out getNet]] ne $block_out} {
        error "chain $index does not reach [$scan_out getName] from [[$block_out getInst] getName]"
    }
    set loads [loads_of [$scan_in getNet]]
    if {[llength $loads] != 1 || [lindex $loads 0] ne $block_in} {
        error "chain $index: [$scan_in getName] does not reach [[$block_in getInst] getName] alone"
    }
}

# The scan controls come straight from their ports through buffers alone, and
# reach only scan enables, clock gate test pins and the port gates, so no flop
# holds or shifts them. A leaf gate's test pin takes test_mode and a gate
# behind it (a record queue entry's) scan_en. At the top, the RTL's own gates between the scan ports
# and the partitions' scan pins take scan_en as well: a two-input cell whose
# output reaches only a partition's scan_in pin or a scan_out port.
proc chain_gate_ends {net} {
    set ends {}
    foreach bterm [$net getBTerms] { lappend ends [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend ends {*}[chain_gate_ends [[lindex [signal_iterms $inst out] 0] getNet]]
        } elseif {[[$inst getMaster] isBlock]} {
            lappend ends "block:[[$iterm getMTerm] getName]"
        } else {
            lappend ends "cell:[$inst getName]"
        }
    }
    return $ends
}

proc is_chain_gate {inst} {
    if {[[$inst getMaster] isBlock]} { return 0 }
    set outputs [signal_iterms $inst out]
    if {[llength [signal_iterms $inst in]] != 2 || [llength $outputs] != 1} { return 0 }
    set ends [chain_gate_ends [[lindex $outputs 0] getNet]]
    if {[llength $ends] == 0} { return 0 }
    foreach end $ends {
        if {![string match "block:scan_in*" $end] && ![string match "scan_out*" $end]} { return 0 }
    }
    return 1
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCE] eq "NULL" || [$master isBlock]} continue
    set source [source_of [pin_net $inst SCE]]
    set expected [expr {[$master findMTerm SCD] ne "NULL" ? "scan_en" : "test_mode"}]
    if {[is_clock_gate $inst]} {
        set upstream [source_of [pin_net $inst CLK]]
        if {[string match *dbITerm $upstream] && [is_clock_gate [$upstream getInst]]} { set expected scan_en }
    }
    if {[source_name $source] ne $expected} {
        error "SCE of [$inst getName] comes from [source_name $source], not from the port $expected"
    }
}
foreach port {scan_en test_mode} {
    set bterm [$block findBTerm $port]
    if {[$bterm getNet] eq "NULL"} continue
    foreach load [loads_of [$bterm getNet]] {
        set pin [[$load getMTerm] getName]
        set inst [$load getInst]
        if {$pin eq "SCE" || ([[$inst getMaster] isBlock] && $pin eq $port)} continue
        if {$port eq "scan_en" && $pin eq "B" && [dict exists $port_gates [$inst getName]]} continue
        if {$port eq "scan_en" && [is_chain_gate $inst]} continue
        error "$port reaches [$inst getName]/$pin"
    }
}

# RECORD
set chain_file [file join $build_dir scan_chains.tsv]
set out [open $chain_file w]
puts $out "chain\tposition\tkind\tinstance\tdomain"
foreach record $records { puts $out [join $record "\t"] }
close $out

foreach members $chains {index ports} $chain_ports {
    set changes 0
    foreach record $records {
        if {[lindex $record 0] == $index && [lindex $record 2] eq "lockup"} { incr changes }
    }
    set wire 0.0
    foreach a [lrange $members 0 end-1] b [lrange $members 1 end] { set wire [expr {$wire + [distance $a $b]}] }
    puts [format "scan chain %s: %d flops, %d lockup latches, %.0f um between flops, %s to %s" $index \
        [llength $members] $changes $wire [[lindex $ports 0] getName] [[lindex $ports 1] getName]]
}
puts "scan: $flop_count flops in $chain_count chains, $lockups lockup latches, [dict size $domains] clock domains"
puts "scan: [dict size $port_gates] scan_en gates at the scan ports, [dict size $passing_ports] chains through partitions"
