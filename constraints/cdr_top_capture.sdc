# SCAN CLOCK
# One capture pulse on the wclk pin. Test mode opens every leaf gate, so the
# functional paths of all three domains are timed on this one clock.
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports wclk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]

# FORWARDED CLOCKS
# The leaf gates are open in test mode, so both forwarded clocks carry scan_clk.
create_generated_clock -name lclk_out -source [get_pins u_leaf_log.u_gate_l.u_cell/GCLK] \
    -master_clock scan_clk -combinational [get_ports lclk_out]
# The AHB leaf's hclk gate drives hclk_out in capture as in functional mode.
create_generated_clock -name hclk_out -source [get_pins u_leaf_ahb.u_gate_h.u_cell/GCLK] \
    -master_clock scan_clk -combinational [get_ports hclk_out]

set_clock_uncertainty -setup 1.2 [get_clocks {lclk_out hclk_out}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Capture: every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Test mode opens every clock gate, so scan_clk reaches all flops undivided.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set port_budget [expr {$scan_period / 2}]

# WEST AND SOUTH PORTS
set outside [at_mean_arrival scan_clk]
set scan_clocked_inputs [get_ports {cmp_data[*] cmp_valid[*] div_rst_n wrst_n scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max $port_budget $scan_clocked_inputs
set_input_delay {*}$outside -min 0.0 $scan_clocked_inputs

# Each scan port passes an AND gate with scan_en, so while scan_en is held low
# the scan_out delays time no path; they stay so that every port has a budget.
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# PATTERN FEED AND FLAGS
# The pattern source and the flag receivers run on lclk_out, which carries the
# scan clock in test mode, so the north ports count from its pin as in
# functional mode.
set feed_inputs [get_ports {feed_data[*] feed_valid[*] lrst_n}]
set_input_delay -clock lclk_out -max $port_budget $feed_inputs
set_input_delay -clock lclk_out -min 0.0 $feed_inputs

set north_outputs [get_ports {feed_ready[*] flag_lock[*] flag_pass[*] flag_fail[*]}]
set_output_delay -clock lclk_out -max $port_budget $north_outputs
set_output_delay -clock lclk_out -min 0.0 $north_outputs

# AHB
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay -clock hclk_out -max $port_budget $ahb_inputs
set_input_delay -clock hclk_out -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay -clock hclk_out -max $port_budget $ahb_outputs
set_output_delay -clock hclk_out -min 0.0 $ahb_outputs

# READY RELEASE
# The functional mode's multicycle paths to feed_ready and hreadyout do not
# apply: the scan load sets the forcing registers freely, and the open gates
# give lclk_out and hclk_out an edge at every scan clock edge, so these paths
# keep one cycle.
