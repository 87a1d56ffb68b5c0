name,figure,value
cdr_chan,bench_compared_bits_per_cycle,16
cdr_chan,bench_cycles,4475
cdr_chan,cell_area_um2,318509
cdr_chan,core_area_um2,1.21755e+06
cdr_chan,die_area_um2,1.2321e+06
cdr_chan,excepted_endpoints,0
cdr_chan,exceptions,4
cdr_chan,hold_slack_ns,0.109076
cdr_chan,period_ns,5.71427
cdr_chan,power_mw,19.5426
cdr_chan,setup_slack_ns,0.95359
cdr_chan,synth_cells,16034
cdr_chan,timed_endpoints,10012
cdr_chan,wire_length_um,960886
cdr_top,bench_compared_bits_per_cycle,16
cdr_top,bench_cycles,4475
cdr_top,cell_area_um2,507179
cdr_top,core_area_um2,6.64547e+06
cdr_top,die_area_um2,6.77912e+06
cdr_top,excepted_endpoints,10
cdr_top,exceptions,8
cdr_top,hold_slack_ns,0.089858
cdr_top,multicycles,10
cdr_top,period_ns,5.71427
cdr_top,power_mw,110.145
cdr_top,setup_slack_ns,0.61335
cdr_top,synth_cells,19023
cdr_top,timed_endpoints,20414
cdr_top,wire_length_um,3.78311e+06
