# WORD CLOCK
# A quarter of the hclk period, so that the divided clocks come out at exactly
# 11.42855 and 22.8571 ns, none longer than specified.
set wclk_period 5.714275
create_clock -name wclk -period $wclk_period [get_ports wclk]
set_clock_uncertainty -setup 0.17 [get_clocks wclk]

# DIVIDED CLOCKS
set lclk_gates [get_pins u_leaf*.u_gate_l.u_cell/GCLK]
set hclk_gates [get_pins u_leaf*.u_gate_h.u_cell/GCLK]

# lclk is defined on the output of every leaf's lclk gate, since each leaf gates
# wclk by its own copy of the enable. The gate cell has no arc from its enable to
# its output, so the latency follows wclk through the gate alone.
create_generated_clock -name lclk -source [get_ports wclk] -edges {1 2 5} $lclk_gates
set_clock_uncertainty -setup 0.34 [get_clocks lclk]

# hclk is made the same way and is high for one wclk high time in every four periods.
create_generated_clock -name hclk -source [get_ports wclk] -edges {1 2 9} $hclk_gates
set_clock_uncertainty -setup 0.69 [get_clocks hclk]

# FORWARDED CLOCKS
# lclk_out and hclk_out are the fail log leaf's lclk and the AHB leaf's hclk,
# carried to the ports, so the north and east interfaces are timed against
# the clock as it leaves the block.
create_generated_clock -name lclk_out -source [get_pins u_leaf_log.u_gate_l.u_cell/GCLK] \
    -master_clock lclk -combinational [get_ports lclk_out]
set_clock_uncertainty -setup 0.34 [get_clocks lclk_out]

create_generated_clock -name hclk_out -source [get_pins u_leaf_ahb.u_gate_h.u_cell/GCLK] \
    -master_clock hclk -combinational [get_ports hclk_out]
set_clock_uncertainty -setup 0.69 [get_clocks hclk_out]

set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Scan is off in functional operation, as the port table requires.
set_case_analysis 0 [get_ports scan_en]
# The clock gates follow their enables only while test_mode is low.
set_case_analysis 0 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# COMPARATOR INTERFACE
set outside [at_mean_arrival wclk]
set cmp_inputs [get_ports {cmp_data[*] cmp_valid[*]}]
set_input_delay {*}$outside -max 2.6 $cmp_inputs
set_input_delay {*}$outside -min 0.0 $cmp_inputs

# WORD CLOCK RESETS
set wclk_resets [get_ports {div_rst_n wrst_n}]
set_input_delay {*}$outside -max [expr {$wclk_period / 2}] $wclk_resets
set_input_delay {*}$outside -min 0.0 $wclk_resets

# PATTERN FEED AND FLAGS
set lclk_period [expr {2 * $wclk_period}]
set feed_inputs [get_ports {feed_data[*] feed_valid[*]}]
set_input_delay -clock lclk_out -max 5.1 $feed_inputs
set_input_delay -clock lclk_out -min 0.0 $feed_inputs
set_output_delay -clock lclk_out -max 5.1 [get_ports {feed_ready[*]}]
set_output_delay -clock lclk_out -min 0.0 [get_ports {feed_ready[*]}]

set flags [get_ports {flag_lock[*] flag_pass[*] flag_fail[*]}]
set_output_delay -clock lclk_out -max 5.7 $flags
set_output_delay -clock lclk_out -min 0.0 $flags

set_input_delay -clock lclk_out -max [expr {$lclk_period / 2}] [get_ports lrst_n]
set_input_delay -clock lclk_out -min 0.0 [get_ports lrst_n]

# AHB
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay -clock hclk_out -max 12.5 $ahb_inputs
set_input_delay -clock hclk_out -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay -clock hclk_out -max 12.5 $ahb_outputs
set_output_delay -clock hclk_out -min 0.0 $ahb_outputs

# SCAN PORTS
# Each scan port passes an AND gate with scan_en, so while scan_en is held low
# the scan_in and scan_out delays time no path; they stay so that every port
# has a budget.
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max [expr {$wclk_period / 2}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max [expr {$wclk_period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# READY RELEASE AFTER THE DIVIDER RESET
# The wclk registers that hold feed_ready and hreadyout low after div_rst_n set
# while the divided clocks stop and clear only in a wclk cycle that ends with an
# edge of the port's own clock (assertions release_at_lclk_edge and
# release_at_hclk_edge in top_resets). The next edge of that clock is two or four
# wclk periods later, so the release path gets two or four wclk cycles, and the
# hold check stays at the launching edge.
set feed_release [get_cells {u_resets.g_feed_block[*].block*}]
set_multicycle_path -setup -start 2 -from $feed_release -to [get_ports {feed_ready[*]}]
set_multicycle_path -hold -start 1 -from $feed_release -to [get_ports {feed_ready[*]}]

# hreadyout clears at an hclk edge, four wclk periods after the launch.
set hready_release [get_cells {u_resets.hready_block*}]
set_multicycle_path -setup -start 4 -from $hready_release -to [get_ports hreadyout]
set_multicycle_path -hold -start 3 -from $hready_release -to [get_ports hreadyout]
