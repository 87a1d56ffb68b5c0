set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir

# TIMING SETUP
# The budgets count from the mean register arrival, which the project's SDC
# finds on the routed layout with sign-off's slow parasitics. Writing the
# constraints back out fixes each budget to the register pin that the SDC
# chose, so the hand-off SDC needs no helper script.
if {$level eq "cdr_top"} {
    source flow/cdr_top/libraries.tcl
    read_corner_libraries slow
} else {
    set flow_corners {slow}
    source flow/cdr_chan/libraries.tcl
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# HAND-OFF SDC
# Six digits keep the divided periods exact multiples of wclk's. The port
# driver is named without its library, so that the file serves every corner.
set view $out_dir/${level}_$mode.sdc
write_sdc -no_timestamp -digits 6 $view
set source [open $view]
set text [read $source]
close $source
set target [open $view w]
puts -nonewline $target [regsub -all -line {^(set_driving_cell .*) -library \S+} $text {\1}]
close $target
