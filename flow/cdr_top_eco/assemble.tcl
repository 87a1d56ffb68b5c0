source flow/cdr_top/config.tcl
source flow/cdr_top/libraries.tcl
set build_dir $::env(ECO_BUILD)
source $::env(PNR_HOOKS)

# ECO'D DATABASE
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$log_master.lef
read_lef $chan_views/cdr_chan.lef
read_def $build_dir/spliced.def
write_db $build_dir/eco.odb

# CHECKS
# The router's own check of the whole routed top, and the antenna check.
file mkdir $build_dir/reports
detailed_route -check_only -output_drc $build_dir/reports/eco_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max
check_antennas -report_file $build_dir/reports/eco_antennas.rpt
