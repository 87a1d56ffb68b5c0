name,figure,value
cdr_chan,bench_compared_bits_per_cycle,16
cdr_chan,bench_cycles,4485
cdr_chan,cell_area_um2,322228
cdr_chan,core_area_um2,1.21755e+06
cdr_chan,die_area_um2,1.2321e+06
cdr_chan,excepted_endpoints,0
cdr_chan,exceptions,6
cdr_chan,hold_slack_ns,0.096896
cdr_chan,period_ns,5.71427
cdr_chan,power_mw,18.5231
cdr_chan,setup_slack_ns,0.893695
cdr_chan,synth_cells,15924
cdr_chan,timed_endpoints,15032
cdr_chan,wire_length_um,954945
cdr_top,bench_compared_bits_per_cycle,16
cdr_top,bench_cycles,4485
cdr_top,cell_area_um2,502912
cdr_top,core_area_um2,7.37422e+06
cdr_top,die_area_um2,7.51682e+06
cdr_top,excepted_endpoints,10
cdr_top,exceptions,10
cdr_top,hold_slack_ns,0.061054
cdr_top,multicycles,10
cdr_top,period_ns,5.71427
cdr_top,power_mw,88.2126
cdr_top,setup_slack_ns,1.10476
cdr_top,synth_cells,11388
cdr_top,timed_endpoints,30769
cdr_top,wire_length_um,2.83517e+06
cdr_top_eco,bench_compared_bits_per_cycle,16
cdr_top_eco,bench_cycles,4485
cdr_top_eco,cell_area_um2,499606
cdr_top_eco,core_area_um2,7.37422e+06
cdr_top_eco,die_area_um2,7.51682e+06
cdr_top_eco,excepted_endpoints,10
cdr_top_eco,exceptions,10
cdr_top_eco,hold_slack_ns,0.065741
cdr_top_eco,multicycles,10
cdr_top_eco,period_ns,5.71427
cdr_top_eco,power_mw,91.2542
cdr_top_eco,setup_slack_ns,1.18794
cdr_top_eco,synth_cells,11327
cdr_top_eco,timed_endpoints,30721
cdr_top_eco,wire_length_um,2.82161e+06
