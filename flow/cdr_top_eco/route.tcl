source flow/cdr_top/config.tcl
source flow/cdr_top/libraries.tcl
set build_dir $::env(ECO_BUILD)
source $::env(PNR_HOOKS)

# SCRATCH DESIGN
# The router takes neighbours and clock trunks up again when it routes a
# changed net, whatever their wire type, so it works on a scratch copy read
# from the DEF, in which every held net is special and its wires stand as
# fixed special shapes. Only the changed nets are routed here, and their new
# wires are spliced into the rewired DEF afterwards.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$log_master.lef
read_lef $chan_views/cdr_chan.lef
read_def $build_dir/rewired.def
set block [ord::get_db_block]

set classes {}
set branches {}
set file [open $build_dir/eco_nets.tsv]
foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    dict set classes [lindex $fields 1] [lindex $fields 0]
    if {[lindex $fields 0] eq "branch"} { dict set branches [lindex $fields 1] [lrange $fields 2 end] }
}
close $file

# HELD WIRES
# Each wire becomes special shapes of its own net, segment by segment and
# via by via, patches included.
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set swire [odb::dbSWire_create $net FIXED]
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::delete_dbWireShapeItr $shapes
    odb::delete_dbShape $shape
    odb::dbWire_destroy $wire
}

# A branch net keeps its old wires as its own special shapes, and the
# router joins only the spare's pin to one pin of the net, its anchor. The
# other pins are left off the net here, since they stay joined by the held
# shapes, which the router then reports as touching them. An anchor whose
# pin the held via shuts in gives way to the net's next pin, by distance
# from the spare. The pins that a run before found shut in come in
# ECO_SHUT_PINS.
set shut_pins [expr {[info exists ::env(ECO_SHUT_PINS)] ? $::env(ECO_SHUT_PINS) : {}}]
proc pin_distance {iterm x y} {
    set box [[$iterm getInst] getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

set branch_pins {}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $classes $name]} {
        hold_wire $net
        $net setSpecial
        incr held
        continue
    }
    if {[dict get $classes $name] ne "branch"} continue
    hold_wire $net
    lassign [dict get $branches $name] anchor_inst anchor_pin spare_inst spare_pin
    set spare_box [[$block findInst $spare_inst] getBBox]
    set x [expr {([$spare_box xMin] + [$spare_box xMax]) / 2}]
    set y [expr {([$spare_box yMin] + [$spare_box yMax]) / 2}]
    set candidates {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq $spare_inst} continue
        lappend candidates [list [pin_distance $iterm $x $y] $iterm]
        $iterm disconnect
    }
    set candidates [lmap entry [lsort -real -index 0 $candidates] { lindex $entry 1 }]
    while {"[[[lindex $candidates 0] getInst] getName]/[[[lindex $candidates 0] getMTerm] getName]" in $shut_pins} {
        set candidates [lrange $candidates 1 end]
    }
    [lindex $candidates 0] connect $net
    dict set branch_pins $name $candidates
}
puts "held nets: $held"

# ROUTES
# The change is routed on Metal2 and Metal3 alone, with Metal1 for the pins,
# so that Via3 and every layer above it stay as they are.
set eco_layer_max Metal3
set_routing_layers -signal $signal_layer_min-$eco_layer_max
global_route -verbose
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $eco_layer_max \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 1

set file [open $build_dir/eco_anchors.tsv w]
dict for {name candidates} $branch_pins {
    set anchor [lindex $candidates 0]
    puts $file "$name\t[[$anchor getInst] getName]\t[[$anchor getMTerm] getName]"
}
close $file

# ROUTED CHANGE
# The held shapes go before the DEF is written, since only the changed nets'
# wires are taken from it.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $build_dir/routed_scratch.def
