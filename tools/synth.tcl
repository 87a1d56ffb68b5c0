# Words: TOP OUT_DIR SDC RTL_FILE..., run from the project root.
lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 8

# LIBRARIES
# The slow corner comes first, because the first library sets the time unit.
# The macros come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Pads, probes, the clock gate cells and the double-drive reset flop stay out.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# REGISTERS
# Every register of the source stays under its own name and polarity, so that
# sign-off's register pairing and the equivalence check can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

# RESULTS
file mkdir $out_dir
write_netlist $out_dir/synth.v
report_cell_usage
report_design_area
report_checks -path_count 5
