# CLOCK BALANCE
# Every register of the top and of the partitions is brought to the arrival of
# the latest group. A group is a partition (its registers arrive at its clock
# pins plus the tree inside it, from its view) or one of the top's head
# buffers with the tree below it. Delay cells go in front of a partition's
# three clock pins alike, or in front of a head, so a whole group moves at
# once and its own tree stays as built. A forwarded clock is padded, at its
# port, to the mean arrival of its own clock.

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc partition_arrival {index corner} {
    mean [lmap clock {wclk lclk hclk} {
        expr {[clock_arrival $clock [get_pins u_chan$index/$clock] $corner] + [internal_latency $clock $corner]}
    }]
}

# Clock pins of registers and SRAMs below a cell, through the buffers of the
# tree and the record queues' entry gates.
proc sinks_below {inst} {
    set found {}
    set output [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]
    set net [[$inst findITerm $output] getNet]
    foreach iterm [input_loads $net] {
        set load [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate|slgcp)} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
            lappend found {*}[sinks_below $load]
        } else {
            lappend found [list [$load getName] [[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# The head buffers that the tree stage put in, with the clock of each.
proc clock_heads {} {
    set heads {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[regexp {^(leaf\d|leaf_log|leaf_ahb)_(w|l|h)clk_(top|entries)$} $name -> leaf clock]} {
            dict set heads $name ${clock}clk
        } elseif {[regexp {^(leaf\d|leaf_log|leaf_ahb|hub)_registers$} $name]} {
            dict set heads $name wclk
        } elseif {$name eq "lclk_out_driver"} {
            dict set heads $name lclk
        } elseif {$name eq "hclk_out_driver"} {
            dict set heads $name hclk
        }
    }
    return $heads
}

# A forwarded clock counts at its port, as its own generated clock, so that
# the port buffer and its wires behind the driver are balanced too.
proc head_arrival {name clock corner} {
    if {[string match *_driver $name]} {
        set port [string range $name 0 end-[string length _driver]]
        return [clock_arrival $port [get_ports $port] $corner]
    }
    set inst [$::block findInst $name]
    set sinks [sinks_below $inst]
    set times {}
    foreach sink $sinks {
        set time [clock_arrival $clock [get_pins [string map {[ \\[ ] \\]} [lindex $sink 0]]/[lindex $sink 1]] $corner]
        if {$time ne ""} { lappend times $time }
    }
    mean $times
}

# Mean arrival of one clock over its groups: the four partitions' registers
# and the top's heads of that clock.
proc clock_mean {clock heads} {
    set times {}
    for {set index 0} {$index < 4} {incr index} {
        lappend times [expr {[clock_arrival $clock [get_pins u_chan$index/$clock] slow] + [internal_latency $clock slow]}]
    }
    dict for {name head_clock} $heads {
        if {$head_clock eq $clock && ![string match *_driver $name]} {
            lappend times [head_arrival $name $clock slow]
        }
    }
    mean $times
}

# A pad never takes a group more than the tolerance past the aim. A nearer
# pad that overshot left u_chan3's registers 0.13 ns late on the routed top and
# broke the skew within wclk.
proc pad_cell_for {gap} {
    set pad_cell ""
    set best $gap
    dict for {cell delay} $::clock_pad_cells {
        if {$delay > $gap + $::clock_pad_tolerance} continue
        if {abs($gap - $delay) < $best} {
            set pad_cell $cell
            set best [expr {abs($gap - $delay)}]
        }
    }
    return $pad_cell
}

# One round at the slow corner: pads the partitions first, then each head, up
# to the latest group, then the forwarded clocks. Returns the aim.
proc balance_clocks {tag} {
    set heads [clock_heads]
    set arrivals {}
    for {set index 0} {$index < 4} {incr index} {
        dict set arrivals chan$index [partition_arrival $index slow]
    }
    dict for {name clock} $heads {
        dict set arrivals $name [head_arrival $name $clock slow]
    }
    # The forwarded clocks follow the registers and never set the aim.
    set registers [dict filter $arrivals key chan* *_registers *_top *_entries]
    set aim [tcl::mathfunc::max {*}[dict values $registers]]
    puts [format "clock balance %s: aim %.3f ns, set by %s" $tag $aim \
        [lindex [lsort -stride 2 -index 1 -real -decreasing $registers] 0]]

    for {set index 0} {$index < 4} {incr index} {
        for {set pad 0} {$pad < 3} {incr pad} {
            set gap [expr {$aim - [partition_arrival $index slow]}]
            set cell [expr {$gap > $::clock_pad_tolerance ? [pad_cell_for $gap] : ""}]
            if {$cell eq ""} break
            foreach clock {wclk lclk hclk} {
                set pin [[$::block findInst u_chan$index] findITerm $clock]
                set gate [[lindex [lmap iterm [[$pin getNet] getITerms] {
                    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
                }] 0] getInst]
                lassign [extent [list $gate]] x y
                drive_loads $cell chan${index}_${clock}_pad_${tag}$pad $x $y [list $pin]
            }
            puts [format "clock balance %s: u_chan%d %.3f ns early, %s before its clock pins" $tag $index $gap $cell]
            detailed_placement
            estimate_parasitics {*}$::parasitics_source
        }
    }

    # The forwarded clocks go last, each to the mean arrival of its clock's
    # groups once those are padded, plus its clock's forwarded_lead. A
    # forwarded clock's driver on the same gate as a head moves behind that
    # head's delay cells too, so that both pass the same cells. On a chain of its own, the forwarded clock read
    # 0.08 ns later on global routes than extracted, while the registers'
    # trees read 0.02 to 0.04 ns earlier.
    set forwarded [dict filter $heads key *_driver]
    dict for {name clock} [dict merge [dict remove $heads {*}[dict keys $forwarded]] $forwarded] {
        set target $aim
        if {[dict exists $forwarded $name]} {
            set target [expr {[clock_mean $clock $heads] + [dict get $::forwarded_lead $clock]}]
        }
        for {set pad 0} {$pad < 4} {incr pad} {
            set gap [expr {$target - [head_arrival $name $clock slow]}]
            set cell [expr {$gap > $::clock_pad_tolerance ? [pad_cell_for $gap] : ""}]
            if {$cell eq ""} break
            set head [$::block findInst $name]
            lassign [extent [list $head]] x y
            set loads [list [$head findITerm A]]
            if {![dict exists $forwarded $name]} {
                foreach iterm [input_loads [[$head findITerm A] getNet]] {
                    if {[dict exists $forwarded [[$iterm getInst] getName]]} { lappend loads $iterm }
                }
            }
            drive_loads $cell ${name}_pad_${tag}$pad $x $y $loads
            puts [format "clock balance %s: %s %.3f ns early, %s added%s" $tag $name $gap $cell \
                [expr {[llength $loads] > 1 ? " ahead of [[[lindex $loads 1] getInst] getName] too" : ""}]]
            detailed_placement
            estimate_parasitics {*}$::parasitics_source
        }
    }
    for {set index 0} {$index < 4} {incr index} {
        puts [format "clock balance %s: u_chan%d registers at %.3f ns" $tag $index [partition_arrival $index slow]]
    }
    dict for {name clock} $heads {
        puts [format "clock balance %s: %s at %.3f ns" $tag $name [head_arrival $name $clock slow]]
    }
    dict for {name clock} $forwarded {
        puts [format "clock balance %s: %s mean %.3f ns" $tag $clock [clock_mean $clock $heads]]
    }

    # Heads, delay cells and the forwarded clocks' port buffers stay as they
    # are from here on.
    foreach inst [$::block getInsts] {
        if {[dict exists $heads [$inst getName]] || [string match *_pad* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach port {lclk_out hclk_out} {
        foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
    }
    return $aim
}
