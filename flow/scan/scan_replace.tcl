set block [ord::get_db_block]
set db [ord::get_db]

# SCAN CONTROL NET
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# FLOPS AND THEIR SCAN TWINS
# Every edge-triggered register of the netlist is a flop of the kit. Its twin
# carries the same name with an s in front of the d (sg13g2_dfrbpq_1 and
# sg13g2_sdfrbpq_1), the same pins, and SCD and SCE besides.
set flops {}
set twins {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {![dict exists $twins $name]} {
        set twin [$db findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
        if {$twin eq "NULL" || [$twin getName] eq $name} {
            error "no scan twin for $name"
        }
        set pins {SCD SCE}
        foreach mterm [$master getMTerms] { lappend pins [$mterm getName] }
        foreach pin $pins {
            if {[$twin findMTerm $pin] eq "NULL"} {
                error "[$twin getName] has no pin $pin of $name"
            }
        }
        dict set twins $name $twin
    }
    lappend flops $inst
}

set area_before 0.0
set area_after 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc master_area {master} {
    expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

# SWAP
# The database cannot swap masters of different pin counts, so the twin is
# created beside the flop, takes over its nets and then its name. SCE joins
# scan_en. SCD holds the flop's own Q until the chains are stitched after
# global placement, which keeps shift quiet and adds no long wires.
set swapped {}
foreach flop $flops {
    set name [$flop getName]
    set master [$flop getMaster]
    set twin [dict get $twins [$master getName]]
    set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
    if {[$flop isPlaced]} {
        $scan_flop setOrient [$flop getOrient]
        $scan_flop setLocation {*}[$flop getLocation]
        $scan_flop setPlacementStatus [$flop getPlacementStatus]
    }
    foreach iterm [$flop getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_flop findITerm $pin] connect $net
    }
    set output [[$scan_flop findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_q"]
        [$scan_flop findITerm Q] connect $output
    }
    [$scan_flop findITerm SCD] connect $output
    [$scan_flop findITerm SCE] connect $scan_enable
    if {[$flop getGroup] ne "NULL"} {
        [$flop getGroup] addInst $scan_flop
    }
    odb::dbInst_destroy $flop
    $scan_flop rename $name
    dict incr swapped "[$master getName] [$twin getName]"
    set area_before [expr {$area_before + [master_area $master]}]
    set area_after [expr {$area_after + [master_area $twin]}]
}

# REPORT
dict for {pair count} $swapped {
    puts [format "scan swap %s -> %s: %d flops" {*}$pair $count]
}
puts [format "scan swap: %d flops, cell area %.1f -> %.1f um2 (+%.1f um2)" \
    [llength $flops] $area_before $area_after [expr {$area_after - $area_before}]]
report_design_area
