source flow/cdr_top/config.tcl
source flow/cdr_top/libraries.tcl
set base_dir $::env(TOP_BUILD)
set build_dir $::env(ECO_BUILD)
source $::env(PNR_HOOKS)

read_db $base_dir/eco.odb
source flow/cdr_top/cells.tcl

# NETLIST CHANGE
source flow/cdr_top_eco/rewire.tcl

# Nets that lost a pin lose their wires and are routed again whole. New nets
# have none, and the data nets keep theirs for a branch. A rerouted net with
# a wire above Metal3 would change a held layer, so it stops the stage.
set eco_layer_max Metal3
set top_level [[[ord::get_db_tech] findLayer $eco_layer_max] getRoutingLevel]
foreach name $eco_rerouted_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
            error "rerouted net $name has a wire on [$layer getName], above $eco_layer_max"
        }
    }
    odb::delete_dbWireShapeItr $shapes
    odb::delete_dbShape $shape
}
foreach name $eco_rerouted_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set file [open $build_dir/eco_nets.tsv w]
foreach name $eco_new_nets { puts $file "new\t$name" }
foreach name $eco_rerouted_nets { puts $file "reroute\t$name" }
foreach branch $eco_branch_nets { puts $file "branch\t[join $branch \t]" }
close $file
set file [open $build_dir/eco_spares.txt w]
foreach inst $eco_spares { puts $file [$inst getName] }
close $file

write_db $build_dir/rewired.odb
write_def $build_dir/rewired.def
