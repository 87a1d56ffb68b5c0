source flow/cdr_chan/config.tcl
source flow/cdr_chan/libraries.tcl
set build_dir $::env(CHAN_BUILD)

read_db $build_dir/floorplan.odb

# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 straps through via stacks. The straps run
# the full height of the partition and are its supply pins.
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# The strap offset is given from the partition's west edge, and the grid counts from the core's.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_west [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_offset - $core_west}] -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -starts_with POWER
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM GRID
# The SRAM supply pins run north-south on Metal4. Metal5 straps cross them and
# climb to the TopMetal1 straps above.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} { lappend srams [$inst getName] }
}
define_pdn_grid -name sram -macro -instances $srams
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# RESULTS
write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
