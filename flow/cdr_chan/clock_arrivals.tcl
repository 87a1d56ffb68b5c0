# CLOCK ARRIVALS
# Arrival of each clock's rising edge at every register and SRAM clock pin,
# midway between early and late, at one corner. Returns {pin seconds ...}.
proc clock_arrivals {clock corner} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

# Insertion delay, spread and mean of every clock at each corner, and the
# largest gap between the clocks' means. Returns {corner {clock mean ...} ...}.
proc report_clock_arrivals {corners} {
    set means {}
    foreach corner $corners {
        foreach clock {wclk lclk hclk} {
            set arrivals [clock_arrivals $clock $corner]
            set times [dict values $arrivals]
            if {![llength $times]} {
                puts [format "clock %-4s %-4s no sinks with a propagated arrival" $clock $corner]
                continue
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set macro_times {}
            dict for {pin time} $arrivals {
                if {[string match *u_macro/* $pin]} { lappend macro_times [format %.3f $time] }
            }
            puts [format "clock %-4s %-4s sinks %4d  insertion %.3f to %.3f ns  spread %.3f ns  mean %.3f ns  SRAM pins %s" \
                $clock $corner [llength $times] $low $high [expr {$high - $low}] $mean $macro_times]
            dict set means $corner $clock $mean
        }
        set values [dict values [dict get $means $corner]]
        puts [format "clock means %-4s largest gap %.3f ns" $corner \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    return $means
}
