set level $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Cells without a signal pin (fill) hold no logic and no device that a
# netlist reader would know, so both netlists leave them out.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical $name
    }
}
puts "cells left out of the netlists: [lsort $physical]"

# NETLISTS
write_verilog -remove_cells $physical $out_dir/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/$level.pg.v
