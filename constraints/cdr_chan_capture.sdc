# CLOCKS
# One capture pulse of the test controller's scan clock reaches all three clock
# pins through the opened leaf gates, so one clock has three sources here, and
# every functional path is timed on it.
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports {wclk lclk hclk}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# TEST CONTROLS
# Capture: every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Test mode holds the leaf clock gates open.
set_case_analysis 1 [get_ports test_mode]

source constraints/cdr_chan_common.sdc

# PORT BUDGETS
# As in the other modes, the top keeps 60% of the period. At the top the ports
# have half a period in capture, which leaves the top 4 ns of wire.
source /opt/signoff/sdc.tcl
set outside_share 0.6
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {cmp_data[*] cmp_valid wrst_n lrst_n hrst_n feed_data[*] feed_valid fail_ready reg_sel reg_write reg_addr[*] reg_wdata[*]}]
set data_outputs [get_ports {feed_ready flag_lock flag_pass flag_fail fail_valid fail_data[*] reg_ready reg_error reg_rdata[*]}]
set_input_delay {*}$scan_outside -max [expr {$outside_share * $scan_period}] $data_inputs
set_input_delay {*}$scan_outside -min 0.0 $data_inputs
set_output_delay {*}$scan_outside -max [expr {$outside_share * $scan_period}] $data_outputs
set_output_delay {*}$scan_outside -min 0.0 $data_outputs

# scan chain ends
# Each scan port passes an AND gate with scan_en, so while scan_en is held low
# these delays time no path; they stay so that every port has a budget.
set_input_delay {*}$scan_outside -max [expr {$outside_share * $scan_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max [expr {$outside_share * $scan_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]
