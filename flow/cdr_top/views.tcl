# PARTITION VIEWS
# One session per corner: with several corners loaded, every view would get the
# slow corner's clock-to-output and hide hold misses at the top.
source flow/cdr_top/libraries.tcl
set corner $::env(VIEW_CORNER)
set out $chan_views
file mkdir $out

read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $chan_srams {
    read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}
read_db $::env(CHAN_VIEW_SOURCE)

# CONSTRAINTS
# set_driving_cell names the slow library and would count a port driver into
# every arc of every corner's view, so the views are written without it. The
# views also serve the top's shift mode, so scan_en is left free: the scan
# ports then keep their arcs, and the top's own case analysis on scan_en
# chooses the mode.
proc copy_constraints {path target} {
    set source [open $path]
    foreach line [split [read $source] "\n"] {
        set words [string trim $line]
        if {[regexp {^source\s+(constraints/\S+)$} $words -> nested]} {
            copy_constraints $nested $target
        } elseif {![string match "set_driving_cell*" $words]
                  && ![regexp {^set_case_analysis\s+0\s+\[get_ports scan_en\]} $words]} {
            puts $target $line
        }
    }
    close $source
}
set constraints [file join $out cdr_chan_views_$corner.sdc]
set target [open $constraints w]
copy_constraints constraints/cdr_chan_func.sdc $target
close $target

# The partition's clock trees are built, so the view carries their insertion
# delay (clock tree path arcs) and the port budgets count from the mean
# register arrival.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_flow_rc [list $corner]

# A routed partition is extracted; a placed one has estimated wires.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_flow_parasitics [list $corner] [file join $out cdr_chan_$corner.spef]
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name cdr_chan_$corner -cell_name cdr_chan [file join $out cdr_chan_$corner.lib]

# LAYOUT VIEW
# The partition holds nothing but its supply straps on TopMetal1, and those are
# its pins. The view keeps no obstruction on that layer, so that the top's straps
# can land on the pins, and no other obstruction covers a pin on its layer.
if {$corner eq "slow"} {
    set view [file join $out cdr_chan.lef]
    write_abstract_lef $view
    puts [exec python3 flow/common/trim_obstructions.py --lef $view \
        --tech $platform_dir/lef/sg13g2_tech.lef --drop-layer TopMetal1]

    source flow/cdr_chan/abstract_antennas.tcl
    annotate_abstract_antennas $view
}
