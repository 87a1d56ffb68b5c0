# SESSION
# The files come from the environment (see check_handoff.py). Every step is
# announced, so that the caller can place each warning in its step.
set level $::env(CHECK_LEVEL)

proc step {name} {
    puts "CHECK STEP $name"
}

proc record {args} {
    puts "CHECK [join $args { }]"
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# LAYOUT VIEW
# The abstract alone, with the technology LEF, as the chip's floorplan reads it.
if {$::env(CHECK_STEP) eq "lef"} {
    step tech
    read_lef $platform_dir/lef/sg13g2_tech.lef

    step lef
    read_lef $::env(CHECK_LEF)
    set master [[ord::get_db] findMaster $level]
    if {$master ne "NULL"} {
        set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
        record MASTER $level [expr {[$master getWidth] / double($microns)}] \
            [expr {[$master getHeight] / double($microns)}]
        foreach term [$master getMTerms] {
            set layers {}
            foreach pin [$term getMPins] {
                foreach shape [$pin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer ne "NULL"} {
                        lappend layers [$layer getName]
                    }
                }
            }
            record PIN [$term getName] [$term getSigType] [$term getIoType] {*}[lsort -unique $layers]
        }
    }
}

# NETLIST WITH SUPPLIES
# Linked against LEF views alone, since the kit's Liberty files declare no
# supply pins and a reader that has them reports every supply connection as
# an unknown port. Without Liberty the link notes each master's missing
# timing view once (ORD-2011), which this session, checking connections
# only, suppresses.
if {$::env(CHECK_STEP) eq "netlist"} {
    suppress_message ORD 2011
    step kit
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $srams {
        read_lef $sram_dir/lef/$master.lef
    }
    if {[info exists ::env(CHECK_PARTITION_LEF)]} {
        step partition
        read_lef $::env(CHECK_PARTITION_LEF)
    }

    step netlist
    read_verilog $::env(CHECK_NETLIST)
    link_design $level
    set block [ord::get_db_block]
    record INSTANCES [llength [$block getInsts]]
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    record UNCONNECTED_SUPPLY $unconnected
}
step done
