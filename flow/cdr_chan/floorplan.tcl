source flow/cdr_chan/config.tcl
source flow/cdr_chan/libraries.tcl
set build_dir $::env(CHAN_BUILD)

read_verilog $build_dir/synth.v
link_design cdr_chan
read_sdc constraints/cdr_chan_func.sdc
check_setup -verbose
set_flow_rc $flow_corners

# OUTLINE
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $partition_side $partition_side] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$partition_side - $core_margin_x}] [expr {$partition_side - $core_margin_y}]]

# TRACKS
# Metal1 to Metal5 take the cells' own grid in x (0.48) and y (0.42).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# MACROS
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Macros are placed exactly at the core corners, without snapping to tracks.
proc place_at {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set expected [find_macro $expected_master $expected_pattern]
set care [find_macro $care_master $care_pattern]
set capture [find_macro $capture_master $capture_pattern]
proc width_um {inst} { expr {[[$inst getMaster] getWidth] / double($::dbu)} }
proc height_um {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }

# Expected buffer in the northwest corner with its pins facing south, care
# buffer under it in the southwest corner, mirrored so that its pins face
# north. The compare sits in the band between their pin edges.
set core [[ord::get_db_block] getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set expected_south [expr {$core_north - [height_um $expected]}]
place_at $expected $core_west $expected_south R0
place_at $care $core_west $core_south MX

# The capture buffer with its halo is wider than the column east of the two
# western macros, so it stands at the east end of the band, halfway up. Each
# part of the east column then opens to the band over about 250 um; right
# under the expected buffer's halo, the north part and its pins had only the
# 24 um between the two halos and overflowed there. The buffer is never
# turned a quarter, since its Metal4 supply pins must cross the Metal5
# straps. Mirrored, its pins face north, away from the front end and toward
# the register slice and the passage to the compare.
set band_south [expr {$core_south + [height_um $care] + $macro_halo}]
set band_north [expr {$expected_south - $macro_halo}]
set row_height 3.78
set capture_south [expr {$core_south + $row_height * round((($band_south + $band_north - [height_um $capture]) / 2 \
    - $core_south) / $row_height)}]
place_at $capture [expr {$core_east - [width_um $capture]}] $capture_south MX
foreach inst [list $expected $care $capture] {
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Rows under the macros and their halos are removed, which keeps cells out of the halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Comparator pins lie on the south edge east of the care buffer, under the front end.
set south_west [expr {$core_west + [width_um $care] + $south_pin_margin}]
set south_east [expr {$core_east - $south_pin_margin}]
set_io_pin_constraint -pin_names [get_ports {cmp_data[*] cmp_valid}] -region bottom:$south_west-$south_east

# The remaining signal pins go to the north edge east of north_pin_start, in
# groups from west to east: feed, clocks and resets, flags and fail records,
# register bus, scan.
set north_groups [list \
    [get_ports {feed_data[*] feed_valid feed_ready}] \
    [get_ports {wclk lclk hclk wrst_n lrst_n hrst_n}] \
    [get_ports {flag_lock flag_pass flag_fail fail_valid fail_data[*] fail_ready}] \
    [get_ports {reg_sel reg_write reg_addr[*] reg_wdata[*] reg_ready reg_error reg_rdata[*]}] \
    [get_ports {scan_in[*] scan_out[*] scan_en test_mode}]]
set north_count 0
foreach group $north_groups { incr north_count [llength $group] }
set north_end [expr {$partition_side - $north_pin_end_margin}]
set north_step [expr {($north_end - $north_pin_start) / $north_count}]
set group_start $north_pin_start
foreach group $north_groups {
    set group_end [expr {$group_start + [llength $group] * $north_step}]
    set_io_pin_constraint -pin_names $group -region top:$group_start-$group_end
    set group_start $group_end
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -exclude left:* -exclude right:*

# SCAN FLOPS
# The scan twins go in before the grid is built, since the swap is not
# possible on a database with a grid.
source flow/scan/scan_replace.tcl

# RESULTS
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
report_design_area
