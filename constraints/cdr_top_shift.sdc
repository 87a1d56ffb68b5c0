# SCAN CLOCK
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports wclk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]

# FORWARDED CLOCKS
# The leaf gates are open in test mode, so both forwarded clocks carry scan_clk.
create_generated_clock -name lclk_out -source [get_pins u_leaf_log.u_gate_l.u_cell/GCLK] \
    -master_clock scan_clk -combinational [get_ports lclk_out]
# The AHB leaf's hclk gate drives hclk_out in shift as in functional mode.
create_generated_clock -name hclk_out -source [get_pins u_leaf_ahb.u_gate_h.u_cell/GCLK] \
    -master_clock scan_clk -combinational [get_ports hclk_out]

set_clock_uncertainty -setup 1.2 [get_clocks {lclk_out hclk_out}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate, so scan_clk reaches all flops undivided.
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ALL DATA PORTS
set outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {cmp_data[*] cmp_valid[*] feed_data[*] feed_valid[*] div_rst_n wrst_n lrst_n
    hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max [expr {$scan_period / 2}] $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

set data_outputs [get_ports {feed_ready[*] flag_lock[*] flag_pass[*] flag_fail[*] hrdata[*] hreadyout hresp scan_out[*]}]
set_output_delay {*}$outside -max [expr {$scan_period / 2}] $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
