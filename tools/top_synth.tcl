lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views $::env(TOP_VIEWS)

set_thread_count $::env(TOP_THREADS)

# LIBRARIES
# The slow corner comes first, since it sets the time unit; macros come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $views/cdr_chan_slow.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $views/cdr_chan.lef

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The partition is built on its own and enters as its placed view. Each fail
# queue is kept whole, so that its read select stays inside it and only the
# head record leaves. Flat, the select merged with the writer's channel select
# and all eight entries of every queue ran to the writer. A unit synthesized
# alone for the unit count has no queue to keep.
if {$top eq "cdr_top"} {
    set_keep_hierarchy top_fail_queue
}
read_rtl -top $top -blackbox cdr_chan {*}$rtl_files
link_design $top

# The wclk gate of each leaf is always enabled and must stay.
set_dont_touch [get_cells {u_leaf*.u_gate_w}]

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium

# RESULTS
file mkdir $out_dir/reports
write_netlist -flat -paths $out_dir/synth.v
report_cell_usage > $out_dir/reports/synth_cells.txt
report_design_area > $out_dir/reports/synth_area.txt
report_checks -path_count 10 > $out_dir/reports/synth_checks.txt
