# CLOCK ARRIVALS
# Arrival of a clock's rising edge at a pin, midway between early and late, at
# one corner, or nothing where the clock does not reach it.
proc clock_arrival {clock pin corner} {
    set head "($clock ^) r "
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set at [string first $head $text]
    if {$at < 0} { return {} }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return {} }
    expr {($early + $late) / 2.0}
}

# Clock tree delay inside the partition from its view, at a clock pin: the
# mean of the earliest and latest tree path at a pin transition of 0.1 ns.
proc internal_latency {clock corner} {
    global chan_views
    if {[info exists ::internal_cache($clock,$corner)]} { return $::internal_cache($clock,$corner) }
    set source [open $chan_views/cdr_chan_$corner.lib]
    set text [read $source]
    close $source
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 10}]]
    set body [string range $text $start $end]
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $body]
        regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $body -> template row
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        regexp $pattern $text -> index
        set slews [split $index ,]
        set delays [split $row ,]
        set slew 0.1
        for {set i 1} {$i < [llength $slews]} {incr i} {
            if {[lindex $slews $i] >= $slew} break
        }
        set s0 [lindex $slews [expr {$i - 1}]]
        set s1 [lindex $slews $i]
        set d0 [lindex $delays [expr {$i - 1}]]
        set d1 [lindex $delays $i]
        lappend values [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    set ::internal_cache($clock,$corner) [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Register clock pins of the top on one clock, SRAM clock pins included.
proc top_sinks {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match u_chan* [get_full_name $pin]]} continue
        lappend found $pin
    }
    return $found
}

# Insertion delay from the wclk pin and spread of every clock at each corner,
# for the top's registers and for the partitions' registers (the arrival at
# the partition's clock pin plus the tree inside it), and the forwarded clocks'
# arrival at their pins against those means. Returns
# {corner {clock {top_mean chan_mean}}}.
proc report_clock_arrivals {corners} {
    set result {}
    foreach corner $corners {
        foreach clock {wclk lclk hclk} {
            set times {}
            foreach pin [top_sinks $clock] {
                set time [clock_arrival $clock $pin $corner]
                if {$time ne ""} { lappend times $time }
            }
            set chan_times {}
            set chan_pins {}
            for {set index 0} {$index < 4} {incr index} {
                set time [clock_arrival $clock [get_pins u_chan$index/$clock] $corner]
                if {$time eq ""} continue
                lappend chan_pins [format %.3f $time]
                lappend chan_times [expr {$time + [internal_latency $clock $corner]}]
            }
            if {![llength $times] || ![llength $chan_times]} {
                puts [format "clock %-4s %-4s no propagated arrivals" $clock $corner]
                continue
            }
            set low [tcl::mathfunc::min {*}$times {*}$chan_times]
            set high [tcl::mathfunc::max {*}$times {*}$chan_times]
            set top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set chan_mean [expr {[tcl::mathop::+ {*}$chan_times] / [llength $chan_times]}]
            puts [format "clock %-4s %-4s top sinks %4d %.3f to %.3f ns, mean %.3f | partition pins %s, registers %.3f to %.3f ns, mean %.3f | insertion %.3f to %.3f, spread %.3f ns" \
                $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                $top_mean $chan_pins [tcl::mathfunc::min {*}$chan_times] [tcl::mathfunc::max {*}$chan_times] \
                $chan_mean $low $high [expr {$high - $low}]]
            dict set result $corner $clock [list $top_mean $chan_mean]
        }

        # Forwarded clocks at their pins
        foreach {port clock} {lclk_out lclk hclk_out hclk} {
            set time [clock_arrival $port [get_ports $port] $corner]
            if {$time eq "" || ![dict exists $result $corner $clock]} {
                puts [format "forwarded %-8s %-4s no propagated arrival" $port $corner]
                continue
            }
            lassign [dict get $result $corner $clock] top_mean chan_mean
            puts [format "forwarded %-8s %-4s at its pin %.3f ns | %+.3f ns from the mean of the top's %s sinks, %+.3f ns from the partitions'" \
                $port $corner $time [expr {$time - $top_mean}] $clock [expr {$time - $chan_mean}]]
        }
    }
    return $result
}
