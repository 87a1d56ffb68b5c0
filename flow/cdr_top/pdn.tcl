source flow/cdr_top/config.tcl
source flow/cdr_top/libraries.tcl
source flow/cdr_top/straps.tcl
set build_dir $::env(TOP_BUILD)

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD, and
# the partitions' own VDD and VSS pins join the top's nets of the same name.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# PARTITION STRAPS
# The westmost partition fixes where the straps stand, by the pitch, offset and
# spacing read from its view. The others lie a whole number of strap pitches
# east of it, so every partition's straps are met.
set chans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cdr_chan"} { lappend chans $inst }
}
set chans [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $chans]
lassign [strap_grid [[lindex $chans 0] getMaster] $strap_layer $strap_width] strap_pitch chan_offset strap_spacing
set first_chan [expr {[lindex [[lindex $chans 0] getLocation] 0] / double($dbu)}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {fmod($first_chan + $chan_offset - $core_west, $strap_pitch)}]
foreach chan $chans {
    set shift [expr {([lindex [$chan getLocation] 0] / double($dbu) - $first_chan) / $strap_pitch}]
    if {abs($shift - round($shift)) > 1e-6} { error "[$chan getName] is off the strap pitch" }
}
puts [format "straps every %.2f um, first power strap at %.2f um from the core, power to ground gap %.2f um" \
    $strap_pitch $strap_offset $strap_spacing]

# CORE GRID
# TopMetal1 straps run the full height of the die at the partitions' pitch and
# offset, and are the top's supply pins. The Metal1 rails of the strip join them
# through via stacks, as in the partition. Metal5 straps in the core grid would
# run parallel to the rails and cut those stacks, so Metal5 is used over the
# fail log SRAMs only.
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing $strap_spacing -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM GRID
# The fail log SRAMs' supply pins run north-south on Metal4. Metal5 straps cross
# them and climb to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells "^$log_master\$"
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

pdngen

# VIA STACK THINNING
# Every rail met every strap of its net with a via stack from Metal1 up, one
# every 7.56 um under each strap, and each took 3 of the 22 east-west tracks of
# a gcell. In the fenced rows of the strip the last single tracks over capacity
# at global route all lay in gcells under a strap (top-grt-51 to top-grt-58).
# Each rail now keeps a stack at every second strap of its net, alternating
# from rail to rail, so that no rail runs further than two strap pitches to a
# stack.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set stacks {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && ([$sbox getDX] > 3 * $dbu || [$sbox getDY] > 3 * $dbu)} continue
            lassign [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] x y
            dict lappend stacks "$x $y" $sbox
        }
    }
    dict for {point boxes} $stacks {
        lassign $point x y
        set rail_stack 0
        foreach sbox $boxes {
            if {![$sbox isVia]} continue
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "Metal1"} { set rail_stack 1 }
        }
        if {!$rail_stack} continue
        set strap [expr {int(floor(($x / double($dbu) - $core_west - $strap_offset) / $strap_pitch + 0.25))}]
        set rail [expr {round($y / double($dbu) / $row_height / 2.0 - 0.25)}]
        if {($strap + $rail) % 2 == 0} continue
        foreach sbox $boxes { odb::dbSBox_destroy $sbox }
        incr removed
    }
}
puts "via stacks removed: $removed"

# PARTITION STRAPS
# The grid generator stops the straps at the partitions and draws none over
# their own TopMetal1 pins. Each full-height supply pin of a partition gets a
# strap of the top over its whole length and across the partition's edges, so
# that it joins the straps of the strip above and of the margin below.
set tech_layer [[ord::get_db_tech] findLayer $strap_layer]
# Each strap runs a strap width past the partition's edges, into the straps of
# the strip and of the south margin, so that no sliver is left between them.
set overlap [expr {round($strap_width * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "cdr_chan"} continue
    set outline [$inst getBBox]
    set transform [$inst getTransform]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [$block findNet [$mterm getName]]
        set swire [lindex [$net getSWires] 0]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $strap_layer} continue
                if {[$box getDY] < [$master getHeight] / 2} continue
                set rect [$box getBox]
                $transform apply $rect
                odb::dbSBox_create $swire $tech_layer [$rect xMin] [expr {[$outline yMin] - $overlap}] \
                    [$rect xMax] [expr {[$outline yMax] + $overlap}] STRIPE
            }
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# RESULTS
write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
