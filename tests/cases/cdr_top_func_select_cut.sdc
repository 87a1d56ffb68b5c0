source constraints/cdr_top_func.sdc

# SELECT PATHS CUT
# A false path from the channel select registers to the record queues' entry
# gates leaves the gates' enable checks without an hclk path. The flat timing
# must fail on the slacks that it then cannot read.
set_false_path -from [get_cells {u_ahb.log_select*}] -to [get_pins {u_queue*.g_entry*.u_gate.u_cell/GATE}]
