set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source flow/cdr_chan/config.tcl
source flow/cdr_chan/libraries.tcl
set build_dir $::env(CHAN_BUILD)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/route.odb

# CONSTRAINTS
# The views are timed from the functional SDC without its set_driving_cell
# lines. Those name the slow library, and write_timing_model would count the
# port driver into every arc of every corner's view. Nested SDC files of the
# project are copied in line.
proc copy_without_drivers {path target} {
    set source [open $path]
    set lines [split [read $source] "\n"]
    close $source
    foreach line $lines {
        set words [string trim $line]
        if {[regexp {^source\s+(constraints/\S+)$} $words -> nested]} {
            copy_without_drivers $nested $target
        } elseif {![string match set_driving_cell* $words]} {
            puts $target $line
        }
    }
}
set view_sdc $view_dir/cdr_chan_views_$corner.sdc
set target [open $view_sdc w]
copy_without_drivers constraints/cdr_chan_func.sdc $target
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_flow_rc $flow_corners
extract_flow_parasitics $flow_corners $view_dir/cdr_chan_$corner.spef

# TIMING VIEW
write_timing_model -library_name cdr_chan_$cell_corner($corner) -cell_name cdr_chan $view_dir/cdr_chan_$corner.lib

# LAYOUT VIEW
# The partition's supply pins are its TopMetal1 straps, and it has no other
# wire on that layer. The abstract keeps no TopMetal1 obstruction, so that
# the top's straps can land on the pins, and no other obstruction covers a
# pin on its layer.
if {$corner eq "slow"} {
    set view $view_dir/cdr_chan.lef
    write_abstract_lef $view
    puts [exec python3 flow/common/trim_obstructions.py --lef $view \
        --tech $platform_dir/lef/sg13g2_tech.lef --drop-layer $strap_layer]

    source flow/cdr_chan/abstract_antennas.tcl
    annotate_abstract_antennas $view
}
