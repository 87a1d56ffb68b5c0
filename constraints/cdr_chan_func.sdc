# CLOCKS
# lclk and hclk come from the leaf clock gates beside the partition. Both rise
# with wclk and stay high for one wclk high time, so all three are timed as one
# synchronous family. The periods are exact halves and quarters of hclk's:
# with the rounded 11.4286 and 22.8571 ns the timer finds no common period of
# lclk and hclk and leaves 0.1 ps for paths from hclk to lclk.
set hclk_period 22.8571
set lclk_period [expr {$hclk_period / 2}]
set wclk_period [expr {$hclk_period / 4}]
set gate_high [expr {$wclk_period / 2}]

create_clock -name wclk -period $wclk_period [get_ports wclk]
create_clock -name lclk -period $lclk_period -waveform [list 0 $gate_high] [get_ports lclk]
create_clock -name hclk -period $hclk_period -waveform [list 0 $gate_high] [get_ports hclk]

set_clock_uncertainty -setup 0.17 [get_clocks wclk]
set_clock_uncertainty -setup 0.34 [get_clocks lclk]
set_clock_uncertainty -setup 0.69 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {wclk lclk hclk}]

# TEST CONTROLS
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation.
set_case_analysis 0 [get_ports test_mode]

source constraints/cdr_chan_common.sdc

# PORT BUDGETS
# The top keeps 60% of each period for its part of every boundary path, so a
# port delay is 0.6 of its clock's period and the partition has the other 40%
# from its pin register to the pin. Minimum delays are 0, because the
# registers at the far end run on this partition's own leaf clocks and may
# switch right at the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside_share 0.6
set wclk_outside [at_mean_arrival wclk]
set lclk_outside [at_mean_arrival lclk]
set hclk_outside [at_mean_arrival hclk]

# comparator words (wclk)
# 3.43 ns covers the chip's 2.6 ns at the top pins and up to 0.83 ns of wire
# from the south edge of the top into the partition.
set cmp_inputs [get_ports {cmp_data[*] cmp_valid}]
set_input_delay {*}$wclk_outside -max [expr {$outside_share * $wclk_period}] $cmp_inputs
set_input_delay {*}$wclk_outside -min 0.0 $cmp_inputs

# resets, each from the top's reset register of its own domain
set_input_delay {*}$wclk_outside -max [expr {$outside_share * $wclk_period}] [get_ports wrst_n]
set_input_delay {*}$wclk_outside -min 0.0 [get_ports wrst_n]
set_input_delay {*}$lclk_outside -max [expr {$outside_share * $lclk_period}] [get_ports lrst_n]
set_input_delay {*}$lclk_outside -min 0.0 [get_ports lrst_n]
set_input_delay {*}$hclk_outside -max [expr {$outside_share * $hclk_period}] [get_ports hrst_n]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hrst_n]

# feed, flags and fail records (lclk)
# The feed slice, flag driver and record queue registers of the top stand
# above the partition, so 6.86 ns leaves the top ample wire.
set lclk_inputs [get_ports {feed_data[*] feed_valid fail_ready}]
set_input_delay {*}$lclk_outside -max [expr {$outside_share * $lclk_period}] $lclk_inputs
set_input_delay {*}$lclk_outside -min 0.0 $lclk_inputs
set lclk_outputs [get_ports {feed_ready flag_lock flag_pass flag_fail fail_valid fail_data[*]}]
set_output_delay {*}$lclk_outside -max [expr {$outside_share * $lclk_period}] $lclk_outputs
set_output_delay {*}$lclk_outside -min 0.0 $lclk_outputs

# register bus (hclk)
# 13.71 ns covers the wire from the AHB slave at the east end of the top.
set hclk_inputs [get_ports {reg_sel reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$hclk_outside -max [expr {$outside_share * $hclk_period}] $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set hclk_outputs [get_ports {reg_ready reg_error reg_rdata[*]}]
set_output_delay {*}$hclk_outside -max [expr {$outside_share * $hclk_period}] $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# scan chain ends
# Each scan port passes an AND gate with scan_en, so while scan_en is held low
# these delays time no path; they stay so that every port has a budget.
set_input_delay {*}$wclk_outside -max [expr {$outside_share * $wclk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$wclk_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$wclk_outside -max [expr {$outside_share * $wclk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$wclk_outside -min 0.0 [get_ports {scan_out[*]}]
