# PARTITION STRAPS
# Centres of a partition's full-height supply straps on the strap layer, in
# microns from its west edge, read from its view.
proc strap_centres {master net layer} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set centres {}
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer} continue
            if {[$box getDY] < [$master getHeight] / 2} continue
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    lsort -real $centres
}

# Pitch, offset of the first power strap and gap between a power and the next
# ground strap, as the partition's grid was drawn.
proc strap_grid {master layer width} {
    set power [strap_centres $master VDD $layer]
    set ground [strap_centres $master VSS $layer]
    set pitch [expr {[lindex $power 1] - [lindex $power 0]}]
    set offset [lindex $power 0]
    foreach centre $ground {
        if {$centre > $offset} { set next_ground $centre; break }
    }
    list $pitch $offset [expr {$next_ground - $offset - $width}]
}
