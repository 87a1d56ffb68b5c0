# TOP VIEWS
# One session per corner: with several corners loaded, the fast view would get
# the slow corner's delays and hide hold misses in the chip.
source flow/cdr_top/libraries.tcl
set corner $::env(VIEW_CORNER)
set out_dir $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK)
file mkdir $out_dir $work_dir

read_corner_libraries [list $corner]
read_db $::env(HANDOFF_DATABASE)

# The view is timed on sign-off's parasitics of this corner, the same file
# that goes out as the corner's SPEF.
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The functional SDC without its set_driving_cell lines. Those name the slow
# library, and write_timing_model would count the port driver into every arc
# of every corner's view.
set source [open constraints/cdr_top_func.sdc]
set lines [split [read $source] "\n"]
close $source
set constraints $work_dir/cdr_top_views_$corner.sdc
set target [open $constraints w]
foreach line $lines {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $target $line
    }
}
close $target

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# TIMING VIEW
# The model writer keeps, for an output that both wclk registers and registers
# of the divided clocks reach (feed_ready and hreadyout, through their reset
# release), the wclk registers' paths alone. A second model without those
# paths holds the others, and make merges the two.
write_timing_model -library_name cdr_top_$corner -cell_name cdr_top $work_dir/cdr_top_${corner}_all.lib
set_false_path -from [get_clocks wclk]
write_timing_model -library_name cdr_top_$corner -cell_name cdr_top $work_dir/cdr_top_${corner}_divided.lib

# LAYOUT VIEW
# The block routes up to TopMetal1, so the abstract obstructs nothing above
# it and TopMetal2 stays free for the chip. No obstruction covers a pin on its
# layer, as in the partition's abstract.
if {$corner eq "slow"} {
    set view $out_dir/cdr_top.lef
    write_abstract_lef $view
    puts [exec python3 flow/common/trim_obstructions.py --lef $view --tech $platform_dir/lef/sg13g2_tech.lef]

    # The pins' gate and diffusion areas are checked against the database, as
    # for the partition's abstract.
    source flow/cdr_chan/abstract_antennas.tcl
    annotate_abstract_antennas $view
}
