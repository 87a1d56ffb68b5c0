# SPARE CELL GROUPS
# A group is a dict of kind -> {master count}. Each call places one group at a
# point, ties every input to tie cells of its own, and holds the cells and tie
# nets from repair. Detailed placement legalizes them afterwards.

set spare_tie_fanout 8
set spare_high_pins {RESET_B}

proc spare_create_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

proc spare_create_inst {block master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare master $master_name not found"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc place_spare_group {name kinds x y {region_group ""}} {
    global spare_tie_fanout spare_high_pins
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [expr {3.78 * $dbu}]

    # Cells in three rows around the point, west to east.
    set cells {}
    foreach {kind spec} $kinds {
        lassign $spec master count
        for {set index 0} {$index < $count} {incr index} {
            lappend cells spare_${name}_${kind}_$index $master
        }
    }
    set rows 3
    set per_row [expr {int(ceil([llength $cells] / 2.0 / $rows))}]
    set placed {}
    set position 0
    foreach {inst_name master} $cells {
        set row [expr {$position / $per_row}]
        set column [expr {$position % $per_row}]
        set cell_x [expr {$x * $dbu + ($column - $per_row / 2.0) * 4.0 * $dbu}]
        set cell_y [expr {$y * $dbu + ($row - 1) * $row_height}]
        lappend placed [spare_create_inst $block $master $inst_name $cell_x $cell_y]
        incr position
    }

    # Input pins, split into those tied high and those tied low.
    set high_pins {}
    set low_pins {}
    foreach inst $placed {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in $spare_high_pins} {
                lappend high_pins $iterm
            } else {
                lappend low_pins $iterm
            }
        }
    }

    # Tie cells beside the group, each with at most spare_tie_fanout loads.
    set ties {}
    set tie_x [expr {$x * $dbu + ($per_row / 2.0 + 1) * 4.0 * $dbu}]
    set high_net [spare_create_net $block spare_${name}_high]
    set nets [list $high_net]
    set tie [spare_create_inst $block sg13g2_tiehi spare_${name}_tiehi_0 $tie_x [expr {$y * $dbu}]]
    [$tie findITerm L_HI] connect $high_net
    lappend ties $tie
    foreach iterm $high_pins {
        $iterm connect $high_net
    }
    if {[llength $high_pins] > $spare_tie_fanout} {
        error "spare group $name has [llength $high_pins] pins tied high"
    }
    set low_count [expr {int(ceil([llength $low_pins] / double($spare_tie_fanout)))}]
    for {set index 0} {$index < $low_count} {incr index} {
        set net [spare_create_net $block spare_${name}_low_$index]
        lappend nets $net
        set tie_y [expr {$y * $dbu + (($index % 3) - 1) * $row_height}]
        set tie [spare_create_inst $block sg13g2_tielo spare_${name}_tielo_$index \
            [expr {$tie_x + ($index / 3 + 1) * 2.0 * $dbu}] $tie_y]
        [$tie findITerm L_LO] connect $net
        lappend ties $tie
        set first [expr {$index * $spare_tie_fanout}]
        foreach iterm [lrange $low_pins $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
    }

    # Fence and hold
    foreach inst [concat $placed $ties] {
        if {$region_group ne ""} {
            $region_group addInst $inst
        }
        $inst setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    return [expr {[llength $placed] + [llength $ties]}]
}

# FREE GROUND
# A point is free when it lies on a row and outside every blocked box. Rows
# are indexed by their lower edge.
proc spare_row_index {} {
    set block [ord::get_db_block]
    set index [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend index [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    return [list [lsort -integer [dict keys $index]] $index]
}

proc spare_point_free {x y rows blocked} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    lassign $rows row_ys spans_by_y
    set position [lsearch -sorted -integer -bisect $row_ys $py]
    if {$position < 0} {
        return 0
    }
    set on_row 0
    foreach span [dict get $spans_by_y [lindex $row_ys $position]] {
        lassign $span x_min x_max y_max
        if {$py < $y_max && $px >= $x_min + 20 * $dbu && $px <= $x_max - 20 * $dbu} {
            set on_row 1
            break
        }
    }
    if {!$on_row} {
        return 0
    }
    foreach box $blocked {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            return 0
        }
    }
    return 1
}

# The nearest free point by Manhattan distance, searched in steps of 5 um.
proc spare_nearest_free {x y rows blocked limit} {
    if {[spare_point_free $x $y $rows $blocked]} {
        return [list $x $y]
    }
    for {set distance 5} {$distance <= $limit} {incr distance 5} {
        for {set dx -$distance} {$dx <= $distance} {incr dx 5} {
            set dy [expr {$distance - abs($dx)}]
            foreach sign {1 -1} {
                set candidate_x [expr {$x + $dx}]
                set candidate_y [expr {$y + $sign * $dy}]
                if {[spare_point_free $candidate_x $candidate_y $rows $blocked]} {
                    return [list $candidate_x $candidate_y]
                }
            }
        }
    }
    return {}
}

# STAGGERED GRID
# Rows at most reach apart from edge to edge, points at most twice the reach
# apart in a row, each row shifted by half a pitch. A point on blocked ground
# moves to the nearest free point, and one that lands within a third of the
# reach of a kept point is dropped.
proc spare_grid_points {x_min y_min x_max y_max reach rows blocked kept} {
    set width [expr {$x_max - $x_min}]
    set height [expr {$y_max - $y_min}]
    set row_count [expr {max(1, int(ceil($height / $reach)))}]
    set row_pitch [expr {$height / $row_count}]
    set column_count [expr {max(1, int(ceil($width / (2.0 * $reach))))}]
    set column_pitch [expr {$width / $column_count}]
    set points {}
    for {set row 0} {$row <= $row_count} {incr row} {
        set y [expr {$y_min + $row * $row_pitch}]
        set offset [expr {($row % 2) * $column_pitch / 2.0}]
        for {set column 0} {$column <= $column_count} {incr column} {
            set x [expr {$x_min + $offset + $column * $column_pitch}]
            if {$x > $x_max + 0.001} continue
            set point [spare_nearest_free $x $y $rows $blocked [expr {2 * $reach}]]
            if {$point eq ""} continue
            lassign $point px py
            set near 0
            foreach other [concat $kept $points] {
                lassign $other ox oy
                if {abs($px - $ox) + abs($py - $oy) < $reach / 3.0} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend points $point
            }
        }
    }
    puts [format "spare grid: %d rows %.1f um apart, %.1f um in a row, %d points" \
        [expr {$row_count + 1}] $row_pitch $column_pitch [llength $points]]
    return $points
}

# Macros with their halo, in um.
proc spare_macro_boxes {halo {north_extra 0.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
            [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo + $north_extra}]]
    }
    return $boxes
}

proc spare_report {} {
    set count [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        dict incr count [[$inst getMaster] getName]
    }
    set total 0
    dict for {master number} $count {
        puts [format "spare %-20s %4d" $master $number]
        incr total $number
    }
    puts "spare cells: $total"
}
