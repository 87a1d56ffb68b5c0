set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# CELL PLACING
# A new clock cell goes on the row segment nearest the given point, on the
# site grid, and joins the fence that holds the point. Detailed placement
# settles it among its neighbours.
proc place_cell {inst x y} {
    set best ""
    set best_distance 1e12
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set dx [expr {max(0.0, max([um [$box xMin]] - $x, $x - [um [$box xMax]]))}]
        set dy [expr {max(0.0, max([um [$box yMin]] - $y, $y - [um [$box yMax]]))}]
        if {$dx + $dy < $best_distance} {
            set best_distance [expr {$dx + $dy}]
            set best $row
        }
    }
    set box [$best getBBox]
    set site_width [[$best getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set column [expr {round(([dbu $x] - [$box xMin]) / double($site_width))}]
    set column [expr {max(0, min($column, ([$box xMax] - [$box xMin] - $width) / $site_width))}]
    $inst setOrient [$best getOrient]
    $inst setLocation [expr {[$box xMin] + $column * $site_width}] [$box yMin]
    $inst setPlacementStatus PLACED
    foreach region [$::block getRegions] {
        foreach boundary [$region getBoundaries] {
            if {[dbu $x] >= [$boundary xMin] && [dbu $x] <= [$boundary xMax]
                && [dbu $y] >= [$boundary yMin] && [dbu $y] <= [$boundary yMax]} {
                [$::block findGroup [$region getName]] addInst $inst
            }
        }
    }
}

# A buffer of the given master is put in front of the loads (pins or ports,
# all on one net). It takes their net as its input and drives them through a
# new net named after it, with _net added, since a netlist cannot hold a cell
# and a wire of one name. Returns the buffer.
# A source net of the trunk or the H-tree, and a head buffer that gets a
# delay cell in front, stay untouchable.
proc drive_loads {master name x y loads} {
    set source_net [[lindex $loads 0] getNet]
    set held [$source_net isDoNotTouch]
    $source_net setDoNotTouch 0
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    foreach load $loads {
        set owner [expr {[string match *dbITerm* $load] ? [$load getInst] : ""}]
        set owner_held [expr {$owner ne "" ? [$owner isDoNotTouch] : 0}]
        if {$owner_held} { $owner setDoNotTouch 0 }
        $load disconnect
        $load connect $net
        if {$owner_held} { $owner setDoNotTouch 1 }
    }
    [$inst findITerm A] connect $source_net
    $source_net setDoNotTouch $held
    [$inst findITerm X] connect $net
    place_cell $inst $x $y
    return $inst
}

proc input_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc cells_of {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match "$prefix.*" [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# Lower left and upper right corner, in microns, of a group of cells.
proc extent {insts} {
    set boxes [lmap inst $insts { $inst getBBox }]
    list [um [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]] \
        [um [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]] \
        [um [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]] \
        [um [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

# FENCE MEMBERSHIP
# Buffers, inverters and tie cells that the tree builder and repair add join no
# fence, so the legaliser puts those that serve a fence's cells outside it, and
# their wires cross the fence's edge by the hundred (the scan enable and clock
# buffers of a record queue, top-grt-20). Before each legalisation such a cell
# joins the group that holds all of its loads, if it stands inside that
# group's fence. A repeater on a long wire into a fence stays free: joined, it
# was moved 1,666 um into the AHB fence and its wire broke the slew limit by
# 1.9 ns (top-signoff-19).
proc inside_region {inst region} {
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

proc join_load_groups {} {
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$::block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} continue
            if {![regexp {^sg13g2_(buf|inv|dlygate|tie)} [[$inst getMaster] getName]]} continue
            set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
            if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
            set net [[lindex $outputs 0] getNet]
            if {[llength [$net getBTerms]]} continue
            set groups {}
            foreach load [input_loads $net] {
                set group [[$load getInst] getGroup]
                dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] 1
            }
            if {[dict size $groups] != 1 || [lindex [dict keys $groups] 0] eq ""} continue
            set group [$::block findGroup [lindex [dict keys $groups] 0]]
            if {![inside_region $inst [$group getRegion]]} continue
            $group addInst $inst
            incr joined
            set changed 1
        }
    }
    puts "cells joined to the fences of their loads: $joined"
    return $joined
}
