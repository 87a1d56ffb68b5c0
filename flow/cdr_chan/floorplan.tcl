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
# Every signal pin stays where release 1.4 had it: the comparator pins on the
# south edge east of the care buffer, under the front end, and the rest on the
# north edge in groups from west to east (feed, clocks and resets, flags and
# fail records, register bus, scan). The table is written from release 1.4's
# abstract, because the pin placer orders pins by the netlist, and on release
# 1.7's RTL it moved 133 of them.
source flow/cdr_chan/pins.tcl
foreach {port layer west south east north} $edge_pins {
    place_pin -pin_name $port -layer $layer \
        -location [list [expr {($west + $east) / 2}] [expr {($south + $north) / 2}]] \
        -pin_size [list [expr {$east - $west}] [expr {$north - $south}]] -force_to_die_boundary
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no place on the edge" }
}

# SCAN FLOPS
# The scan twins go in before the grid is built, since the swap is not
# possible on a database with a grid.
source flow/scan/scan_replace.tcl

# RESULTS
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
report_design_area
