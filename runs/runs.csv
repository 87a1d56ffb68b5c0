run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
chan-synth-1,cdr_chan,synthesis,0.02,,,,,596875.8,cdr_chan_outline.rst
chan-place-1,cdr_chan,placement,1.78,0.00,-0.57,0,,604416,cdr_chan_place_1.rst
top-synth-1,cdr_top,synthesis,-8.67,,,,,359126,cdr_top_place_1.rst
top-place-1,cdr_top,placement,-8.15,-9.82,-0.72,,,395309,cdr_top_place_1.rst
chan-route-1,cdr_chan,detailed route,1.10,0.00,0.06,0,0,660360,cdr_chan_route_1.rst
chan-route-2,cdr_chan,detailed route,0.93,0.00,0.07,0,0,660558,cdr_chan_route_1.rst
chan-signoff-1,cdr_chan,sign-off,0.94,0.00,0.05,0,0,660558,cdr_chan_signoff_1.rst
chan-place-3,cdr_chan,placement,1.39,0.00,-0.51,0,,646311,cdr_chan_route_1.rst
chan-cts-3,cdr_chan,clock tree,1.19,0.00,0.10,,,655938,cdr_chan_route_1.rst
chan-grt-3,cdr_chan,global route,1.21,0.00,0.10,0,,657090,cdr_chan_route_1.rst
chan-route-3,cdr_chan,detailed route,1.24,0.00,0.05,0,0,657090,cdr_chan_route_1.rst
chan-signoff-2,cdr_chan,sign-off,1.24,0.00,0.03,0,0,657090,cdr_chan_signoff_1.rst
top-place-2,cdr_top,placement,-0.43,-3.07,-0.63,,,477822,cdr_top_clock_tree_1.rst
top-grt-1,cdr_top,global route,,,,460422,,,cdr_top_global_route_1.rst
top-grt-a,cdr_top,global route,,,,75339,,,cdr_top_global_route_1.rst
top-grt-b,cdr_top,global route,-0.40,-1.15,0.06,0,,,cdr_top_global_route_1.rst
top-cts-1,cdr_top,clock tree,-0.31,-2.36,0.10,,,500125,cdr_top_clock_tree_1.rst
top-grt-2,cdr_top,global route,0.04,0.00,0.07,0,,518294,cdr_top_global_route_1.rst
top-route-1,cdr_top,detailed route,0.10,0.00,0.08,0,36,,cdr_top_route_1.rst
top-route-2,cdr_top,detailed route,0.03,0.00,0.06,0,0,518419,cdr_top_route_1.rst
chan-signoff-3,cdr_chan,sign-off,1.24,0.00,0.03,0,0,657090,cdr_chan_signoff_1.rst
chan-place-4,cdr_chan,placement,1.51,0.00,-0.50,0,,645883,cdr_chan_route_1.rst
chan-cts-4,cdr_chan,clock tree,1.30,0.00,0.10,,,655773,cdr_chan_route_1.rst
chan-grt-4,cdr_chan,global route,1.30,0.00,0.10,0,,656815,cdr_chan_route_1.rst
chan-route-4,cdr_chan,detailed route,1.31,0.00,0.06,0,0,656815,cdr_chan_route_1.rst
chan-signoff-4,cdr_chan,sign-off (stopped),1.31,0.00,,0,,656815,cdr_chan_signoff_1.rst
chan-place-5,cdr_chan,placement,1.51,0.00,-0.50,0,,645919,cdr_chan_route_1.rst
chan-cts-5,cdr_chan,clock tree,1.30,0.00,0.10,,,655985,cdr_chan_route_1.rst
chan-grt-5,cdr_chan,global route,1.31,0.00,0.10,0,,656873,cdr_chan_route_1.rst
chan-route-5,cdr_chan,detailed route,1.31,0.00,0.05,0,0,656878,cdr_chan_route_1.rst
chan-signoff-5,cdr_chan,sign-off,1.31,0.00,0.03,0,0,656878,cdr_chan_signoff_1.rst
top-signoff-1,cdr_top,sign-off,-0.05,-0.05,-0.03,0,,518419,cdr_top_signoff_1.rst
chan-signoff-6,cdr_chan,sign-off,1.32,0.00,0.04,0,0,657070,release_1.rst
chan-signoff-7,cdr_chan,sign-off,1.31,0.00,0.04,0,0,659908,release_1.rst
chan-signoff-8,cdr_chan,sign-off,1.31,0.00,0.04,0,0,659908,release_1.rst
top-signoff-2,cdr_top,sign-off,,,-0.03,0,0,,release_1.rst
top-eco-1,cdr_top,eco,0.66,0.00,0.10,0,0,,release_1.rst
top-eco-2,cdr_top,eco,0.66,0.00,0.10,0,0,,release_1.rst
top-signoff-7,cdr_top,sign-off,0.06,0.00,0.00,0,0,,release_1.rst
top-signoff-8,cdr_top,sign-off,0.06,0.00,0.00,0,0,,release_1.rst
chan-place-6,cdr_chan,placement,,,,1333,,646356,cdr_chan_floorplan_2.rst
chan-place-7,cdr_chan,placement,1.49,0.00,-0.61,0,,646226,cdr_chan_floorplan_2.rst
chan-grt-7,cdr_chan,global route,1.22,0.00,0.10,0,,658544,cdr_chan_floorplan_2.rst
chan-route-7,cdr_chan,detailed route,1.33,0.00,-0.02,0,0,658549,cdr_chan_floorplan_2.rst
chan-grt-8,cdr_chan,global route,0.92,0.00,0.20,0,,668479,cdr_chan_floorplan_2.rst
chan-route-8,cdr_chan,detailed route,0.95,0.00,0.11,0,0,668479,cdr_chan_floorplan_2.rst
chan-signoff-9,cdr_chan,sign-off,0.96,0.00,0.11,0,0,668479,cdr_chan_floorplan_2.rst
top-antenna-1,cdr_top,sign-off (antenna only),,,,,,,cdr_top_antenna_1.rst
top-antenna-2,cdr_top,sign-off (antenna only),0.80,,0.10,,,,cdr_top_antenna_1.rst
chan-signoff-10,cdr_chan,sign-off (PASS),0.95,0.00,0.11,0,0,669297,cdr_chan_floorplan_2.rst
top-place-3,cdr_top,placement,0.74,0.00,-0.58,,,5702459,cdr_top_closure_1.rst
top-grt-3,cdr_top,global route,-0.79,-1.35,0.10,12971,,,cdr_top_closure_1.rst
top-grt-4,cdr_top,global route,-0.04,-0.04,0.09,,,,cdr_top_closure_1.rst
top-route-3,cdr_top,detailed route (stopped),,,,,869,,cdr_top_closure_1.rst
top-grt-5,cdr_top,global route,0.96,0.00,0.09,14136,,,cdr_top_closure_1.rst
top-route-4,cdr_top,detailed route,0.64,0.00,0.03,,0,,cdr_top_closure_1.rst
top-eco-3,cdr_top,eco,0.63,0.00,0.10,,0,,cdr_top_closure_1.rst
top-signoff-9,cdr_top,sign-off (PASS),0.61,0.00,0.09,,0,,cdr_top_closure_1.rst
flat-timing-3,both,flat timing (PASS),0.62,,0.29,,,,flat_timing_2.rst
release-2,both,make signoff (clean checkout),0.61,0.00,0.09,,0,,release_2.rst
flat-timing-4,both,flat timing and hand-off reports,0.62,,0.29,,,,release_2.rst
top-modes-1,cdr_top,eco (4 threads),0.22,0.00,0.02,,0,,cdr_top_modes_eco_1.rst
top-modes-2,cdr_top,eco (4 threads),0.49,0.00,0.07,,0,,cdr_top_modes_eco_1.rst
top-modes-3,cdr_top,eco (4 threads),0.31,0.00,0.08,,0,,cdr_top_modes_eco_1.rst
flat-timing-5,both,flat timing (FAIL: forwarded clocks),0.62,,0.29,,,,cdr_top_forwarded_clocks_1.rst
top-route-5,cdr_top,detailed route,0.76,0.00,0.08,,0,,cdr_top_forwarded_clocks_1.rst
top-eco-4,cdr_top,eco,0.99,,0.10,,0,,cdr_top_forwarded_clocks_1.rst
top-signoff-10,cdr_top,sign-off (slack and clocks only),1.07,,0.10,,,,cdr_top_forwarded_clocks_1.rst
flat-timing-6,both,flat timing (FAIL: lclk_out),0.77,,0.31,,,,cdr_top_forwarded_clocks_1.rst
top-route-6,cdr_top,detailed route,-0.31,-0.31,0.04,,0,,cdr_top_forwarded_clocks_1.rst
top-eco-5,cdr_top,eco,0.86,,0.10,,0,,cdr_top_forwarded_clocks_1.rst
top-signoff-11,cdr_top,sign-off (slack and clocks only),0.94,,0.09,,,,cdr_top_forwarded_clocks_1.rst
flat-timing-7,both,flat timing (FAIL: skew within lclk),0.97,,0.31,,,,cdr_top_forwarded_clocks_1.rst
top-route-7,cdr_top,detailed route,0.62,0.00,0.05,,0,,cdr_top_forwarded_clocks_1.rst
top-eco-6,cdr_top,eco,0.63,,0.11,,0,,cdr_top_forwarded_clocks_1.rst
top-signoff-12,cdr_top,sign-off (slack and clocks only),0.65,,0.10,,,,cdr_top_forwarded_clocks_1.rst
flat-timing-8,both,flat timing (PASS),0.65,,0.31,,,,cdr_top_forwarded_clocks_1.rst
top-grt-6,cdr_top,global route (release 1.0 database),0.96,0.00,0.09,16679,,,cdr_top_congestion_1.rst
top-grt-7,cdr_top,global route,0.86,0.00,0.10,770,,,cdr_top_congestion_1.rst
top-grt-8,cdr_top,global route,1.10,0.00,0.10,301,,,cdr_top_congestion_1.rst
top-grt-9,cdr_top,global route,1.12,0.00,0.11,72,,,cdr_top_congestion_1.rst
top-grt-10,cdr_top,global route,1.02,0.00,0.10,28,,,cdr_top_congestion_1.rst
top-grt-11,cdr_top,global route,0.70,0.00,0.10,11,,,cdr_top_congestion_1.rst
top-grt-12,cdr_top,global route,0.95,0.00,0.10,5,,,cdr_top_congestion_1.rst
top-route-8,cdr_top,detailed route,1.20,0.00,0.03,9,0,,cdr_top_congestion_1.rst
top-grt-13,cdr_top,global route,0.52,0.00,0.10,3,,,cdr_top_congestion_1.rst
top-grt-14,cdr_top,global route,1.18,0.00,0.10,0,,,cdr_top_congestion_1.rst
top-route-9,cdr_top,detailed route,1.30,0.00,0.02,1,0,,cdr_top_congestion_1.rst
top-grt-15,cdr_top,global route,1.03,0.00,0.10,0,,,cdr_top_congestion_1.rst
top-route-10,cdr_top,detailed route,1.19,0.00,0.03,0,0,,cdr_top_congestion_1.rst
top-eco-7,cdr_top,eco,1.13,0.00,0.11,,0,,cdr_top_congestion_1.rst
top-signoff-13,cdr_top,sign-off (partial),1.10,0.00,0.11,,0,,cdr_top_congestion_1.rst
chan-signoff-11,cdr_chan,"sign-off (PASS, record written)",0.93,0.00,0.10,,0,,cdr_top_modes_eco_1.rst
top-signoff-14,cdr_top,sign-off (FAIL: one slew pin),1.00,0.00,0.11,0,0,,cdr_top_modes_eco_1.rst
top-signoff-15,cdr_top,sign-off (FAIL: one slew pin),0.98,0.00,0.02,0,0,,cdr_top_modes_eco_1.rst
top-signoff-16,cdr_top,"sign-off (slack, electrical, antenna, placement: PASS)",1.05,0.00,0.10,0,,,cdr_top_modes_eco_1.rst
top-signoff-17,cdr_top,"sign-off (PASS, record written)",1.05,0.00,0.10,0,0,,release_3.rst
flat-timing-9,both,flat timing at three corners (PASS),1.12,,0.09,,,,release_3.rst
release-3a,both,make signoff (stopped: record and release refused together),,,,,,,release_3.rst
chan-signoff-12,cdr_chan,sign-off at the release bars (PASS),0.93,0.00,0.10,,0,,release_3.rst
top-signoff-18,cdr_top,sign-off at the release bars (PASS),1.05,0.00,0.10,0,0,,release_3.rst
flat-timing-10,both,flat timing at three corners (PASS),1.12,,0.09,,,,release_3.rst
release-3,both,make signoff (clean checkout),1.05,0.00,0.10,0,0,,release_3.rst
