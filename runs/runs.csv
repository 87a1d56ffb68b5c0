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
top-synth-2,cdr_top,synthesis (each fail queue kept whole),,,,,,,cdr_top_strip_1.rst
top-place-4,cdr_top,"placement (trial: queue regions over whole partition spans, stopped)",-3.55,-13.74,,,,,cdr_top_strip_1.rst
top-place-5,cdr_top,"placement (trial: as top-place-4, exclusive type, stopped)",-5.90,-97.11,,,,,cdr_top_strip_1.rst
top-grt-16,cdr_top,"global route (trial: 480 um, queue fences at fill 0.6)",0.96,,0.15,534,,,cdr_top_strip_1.rst
top-grt-17,cdr_top,"global route (trial: 480 um, queue fill 0.7)",,,,91,,,cdr_top_strip_1.rst
top-grt-18,cdr_top,"global route (trial: 440 um, queue fill 0.7)",,,,338,,,cdr_top_strip_1.rst
top-grt-19,cdr_top,"global route (trial: 400 um, queue fill 0.7)",,,,3786,,,cdr_top_strip_1.rst
top-grt-20,cdr_top,"global route (trial: 480 um, queue fill 0.75)",,,,175,,,cdr_top_strip_1.rst
top-grt-21,cdr_top,"global route (trial: 440 um, queue fill 0.75)",,,,426,,,cdr_top_strip_1.rst
top-grt-22,cdr_top,"global route (trial: 440 um, queue fill 0.8)",,,,456,,,cdr_top_strip_1.rst
top-grt-23,cdr_top,"global route (trial: 400 um, queue fill 0.8)",,,,2585,,,cdr_top_strip_1.rst
top-grt-24,cdr_top,"global route (trial: 480 um, fill 0.7, buffers join their fences)",,,,215,,,cdr_top_strip_1.rst
top-grt-25,cdr_top,"global route (trial: 440 um, as top-grt-24)",,,,2062,,,cdr_top_strip_1.rst
top-grt-26,cdr_top,"global route (trial: 400 um, as top-grt-24; figures not kept)",,,,,,,cdr_top_strip_1.rst
top-grt-27,cdr_top,"global route (trial: 360 um, as top-grt-24; figures not kept)",,,,,,,cdr_top_strip_1.rst
top-grt-28,cdr_top,"global route (trial: 480 um, queue fill 0.7, feed corridor)",0.81,,0.15,5,,,cdr_top_strip_1.rst
top-grt-29,cdr_top,"global route (trial: 440 um, as top-grt-28)",0.83,,0.15,82,,,cdr_top_strip_1.rst
top-grt-30,cdr_top,"global route (trial: 400 um, as top-grt-28)",0.55,,0.14,320,,,cdr_top_strip_1.rst
top-grt-31,cdr_top,"global route (trial: 360 um, as top-grt-28)",,,,7986,,,cdr_top_strip_1.rst
top-grt-32,cdr_top,"global route (trial: 480 um, AHB fence 60 um high)",0.83,,0.15,6,,,cdr_top_strip_1.rst
top-grt-33,cdr_top,"global route (trial: 500 um, as top-grt-28)",0.81,,0.15,9,,,cdr_top_strip_1.rst
top-grt-34,cdr_top,"global route (trial: 520 um, as top-grt-28)",0.23,,0.15,9,,,cdr_top_strip_1.rst
top-grt-35,cdr_top,"global route (trial: 480 um, AHB fence east of the corridor)",0.97,,0.15,7,,,cdr_top_strip_1.rst
top-grt-36,cdr_top,"global route (trial: 440 um, as top-grt-35)",1.03,,0.15,16,,,cdr_top_strip_1.rst
top-grt-37,cdr_top,"global route (trial: 400 um, as top-grt-35)",0.57,,0.15,185,,,cdr_top_strip_1.rst
top-grt-38,cdr_top,"global route (trial: 360 um, as top-grt-35)",,,,6669,,,cdr_top_strip_1.rst
top-grt-39,cdr_top,"global route (trial: 480 um, queue fill 0.75)",1.00,,0.15,1,,,cdr_top_strip_1.rst
top-grt-40,cdr_top,"global route (trial: 440 um, queue fill 0.75)",1.06,,0.15,10,,,cdr_top_strip_1.rst
top-grt-41,cdr_top,"global route (trial: 500 um, queue fill 0.7)",0.87,,0.15,1,,,cdr_top_strip_1.rst
top-grt-42,cdr_top,"global route (trial: 520 um, queue fill 0.7)",1.05,,0.15,2,,,cdr_top_strip_1.rst
top-grt-43,cdr_top,"global route (trial: 480 um, feed fence along the corridor (not kept))",0.61,,0.14,1387,,,cdr_top_strip_1.rst
top-grt-44,cdr_top,"global route (trial: 440 um, as top-grt-43)",0.69,,0.15,2416,,,cdr_top_strip_1.rst
top-grt-45,cdr_top,"global route (trial: 400 um, as top-grt-43)",,,,5836,,,cdr_top_strip_1.rst
top-grt-46,cdr_top,"global route (trial: 440 um, as top-grt-43, fill 0.75)",0.73,,0.09,1322,,,cdr_top_strip_1.rst
top-grt-47,cdr_top,"global route (trial: 480 um, feed fence 70 um high)",0.78,,0.15,42,,,cdr_top_strip_1.rst
top-grt-48,cdr_top,"global route (trial: 480 um, queue fill 0.8)",0.91,,0.15,9,,,cdr_top_strip_1.rst
top-grt-49,cdr_top,"global route (trial: 460 um, queue fill 0.75)",1.08,,0.15,9,,,cdr_top_strip_1.rst
top-grt-50,cdr_top,"global route (trial: 500 um, queue fill 0.75)",0.57,,0.15,6,,,cdr_top_strip_1.rst
top-grt-51,cdr_top,"global route (trial: 440 um, trimmed abstract)",1.03,,0.15,7,,,cdr_top_strip_1.rst
top-grt-52,cdr_top,"global route (trial: 460 um, trimmed abstract)",1.09,,0.15,9,,,cdr_top_strip_1.rst
top-grt-53,cdr_top,"global route (trial: 480 um, trimmed abstract)",0.98,,0.15,5,,,cdr_top_strip_1.rst
top-grt-54,cdr_top,"global route (trial: 500 um, trimmed abstract)",0.97,,0.15,4,,,cdr_top_strip_1.rst
top-grt-55,cdr_top,"global route (trial: 480 um, band of 80 um)",,,,4,,,cdr_top_strip_1.rst
top-grt-56,cdr_top,"global route (trial: 480 um, Metal3 adjustment 0.25)",,,,4,,,cdr_top_strip_1.rst
top-grt-57,cdr_top,"global route (trial: 480 um, corridor 10 um wider)",,,,5,,,cdr_top_strip_1.rst
top-grt-58,cdr_top,"global route (trial: 480 um, queue fill 0.7)",,,,7,,,cdr_top_strip_1.rst
top-grt-59,cdr_top,"global route (trial: 480 um, via stack at every second strap)",0.97,,0.15,0,,,cdr_top_strip_1.rst
top-grt-60,cdr_top,"global route (trial: 440 um, as top-grt-59)",0.95,,0.15,7,,,cdr_top_strip_1.rst
top-grt-61,cdr_top,"global route (trial: 400 um, as top-grt-59)",0.88,,0.15,21,,,cdr_top_strip_1.rst
top-grt-62,cdr_top,"global route (trial: 460 um, as top-grt-59)",0.89,,0.15,1,,,cdr_top_strip_1.rst
top-grt-63,cdr_top,"global route (trial: 440 um, as top-grt-59, queue fill 0.8)",0.93,,0.15,4,,,cdr_top_strip_1.rst
top-grt-64,cdr_top,"global route (trial: 440 um, test control trees held)",0.53,,0.15,1,,,cdr_top_strip_1.rst
top-grt-65,cdr_top,"global route (trial: 420 um, as top-grt-64)",0.78,,0.15,29,,,cdr_top_strip_1.rst
top-grt-66,cdr_top,"global route (trial: 400 um, as top-grt-64)",0.87,,0.15,25,,,cdr_top_strip_1.rst
top-route-11,cdr_top,"routing (abstract cut back by the spacing, trees not yet held)",1.15,0.00,0.04,0,0,,cdr_top_strip_1.rst
top-eco-8,cdr_top,"ECO (stopped: one track over in its global route, 302 buffers)",1.15,,0.11,1,,,cdr_top_strip_1.rst
top-eco-9,cdr_top,"ECO (stopped: one track over in its global route, 198 buffers)",1.15,,0.11,1,,,cdr_top_strip_1.rst
top-eco-10,cdr_top,"ECO (hold pad 0.06 ns: 111 buffers, no overflow)",1.15,,0.11,0,0,,cdr_top_strip_1.rst
top-route-12,cdr_top,"routing (trial: test control trees held, four threads)",1.06,0.00,0.04,0,0,,cdr_top_strip_1.rst
top-route-13,cdr_top,"routing (test control trees held)",1.06,0.00,0.04,0,0,,cdr_top_strip_1.rst
top-eco-11,cdr_top,"ECO (24 buffers, 8 resized; a repeater moved 1,666 um into the AHB fence)",1.06,,0.13,0,0,,cdr_top_strip_1.rst
top-signoff-19,cdr_top,"sign-off (FAIL: slew at four pins, repeater moved into the AHB fence)",,,,0,,,cdr_top_strip_1.rst
top-route-14,cdr_top,"routing (a cell joins its loads' fence only from inside it)",1.09,0.00,0.10,0,0,,cdr_top_strip_1.rst
top-eco-12,cdr_top,"ECO (no fault, 0 cells changed)",1.09,,0.10,0,0,,cdr_top_strip_1.rst
top-signoff-20,cdr_top,"sign-off (FAIL: DRC M2.b and M4.b at 30 partition pins)",1.12,0.00,0.09,0,30,,cdr_top_pin_access_1.rst
top-grt-67,cdr_top,"global route (abstract cut out of the pins only; stopped, one track over)",,,,3,,,cdr_top_strip_1.rst
top-grt-68,cdr_top,"global route (trial: 480 um, lane between second box and corridor)",1.13,,0.15,0,,,cdr_top_strip_1.rst
top-grt-69,cdr_top,"global route (trial: 460 um, as top-grt-68)",0.91,,0.15,1,,,cdr_top_strip_1.rst
top-grt-70,cdr_top,"global route (trial: 500 um, as top-grt-68)",1.01,,0.15,0,,,cdr_top_strip_1.rst
top-grt-71,cdr_top,global route (lane between second box and corridor),1.13,0.00,0.15,0,,,cdr_top_strip_1.rst
top-route-15,cdr_top,"routing (stopped: its own global route one track over)",,,,1,,,cdr_top_strip_1.rst
top-route-16,cdr_top,"routing (guides of the global-route stage; router's final check clean)",1.14,0.00,0.10,0,0,,cdr_top_strip_1.rst
top-eco-13,cdr_top,"ECO (no fault, 0 cells changed)",1.14,,0.10,0,0,,cdr_top_strip_1.rst
top-signoff-21,cdr_top,"sign-off (PASS, record written)",1.13,0.00,0.08,0,0,,cdr_top_strip_1.rst
chan-signoff-13,cdr_chan,sign-off at the release bars (PASS),0.93,0.00,0.10,,0,,release_4.rst
top-signoff-22,cdr_top,sign-off at the release bars (PASS),1.13,0.00,0.08,0,0,,release_4.rst
flat-timing-11,both,flat timing at three corners (PASS),1.13,,0.08,,,,release_4.rst
release-4,both,make signoff (clean checkout),1.13,0.00,0.08,0,0,,release_4.rst
top-synth-3,cdr_top,synthesis (record queue entries behind clock gates),,,,,,5309031,cdr_top_strip_2.rst
top-place-6,cdr_top,"floorplan (stopped at the grid check: rows west of a macro at the strip's west end)",,,,,,,cdr_top_strip_2.rst
top-grt-72,cdr_top,"global route (trial: 480 um, macros over u_chan1 and u_chan2)",0.91,,0.15,13,,,cdr_top_strip_2.rst
top-grt-73,cdr_top,"global route (trial: 480 um, macros over u_chan0 and u_chan3)",0.85,,0.15,26,,,cdr_top_strip_2.rst
top-grt-74,cdr_top,"global route (trial: 480 um, macros over u_chan0 and u_chan2)",0.84,,0.15,6,,,cdr_top_strip_2.rst
top-grt-75,cdr_top,"global route (trial: 480 um, macros over u_chan0 and u_chan1)",0.84,,0.15,2,,,cdr_top_strip_2.rst
top-grt-76,cdr_top,"global route (trial: 400 um, macros over u_chan1 and u_chan2)",1.00,,0.15,30,,,cdr_top_strip_2.rst
top-grt-77,cdr_top,"global route (trial: 400 um, macros over u_chan0 and u_chan2)",0.70,,0.15,13,,,cdr_top_strip_2.rst
top-grt-78,cdr_top,"global route (trial: 480 um, feed flanks, entry gates on a head of their own)",1.11,,0.15,1,,,cdr_top_strip_2.rst
top-grt-79,cdr_top,"global route (trial: 400 um, as top-grt-78)",1.04,,0.15,4,,,cdr_top_strip_2.rst
top-grt-80,cdr_top,"global route (trial: 360 um, as top-grt-78)",0.99,,0.15,262,,,cdr_top_strip_2.rst
top-grt-81,cdr_top,"global route (trial: 440 um, as top-grt-78)",0.97,,0.15,1,,,cdr_top_strip_2.rst
top-grt-82,cdr_top,"global route (trial: 440 um, as top-grt-78, seed 2)",0.97,,0.15,1,,,cdr_top_strip_2.rst
top-grt-83,cdr_top,"global route (trial: 480 um, as top-grt-78, seed 2)",0.53,,0.15,1,,,cdr_top_strip_2.rst
top-grt-84,cdr_top,"global route (trial: 420 um, as top-grt-78)",0.98,,0.15,10,,,cdr_top_strip_2.rst
top-grt-85,cdr_top,"global route (trial: 480 um, AHB fence at a fill of 0.5)",0.84,,0.15,6,,,cdr_top_strip_2.rst
top-grt-86,cdr_top,"global route (trial: 440 um, as top-grt-85)",0.95,,0.15,2,,,cdr_top_strip_2.rst
top-grt-87,cdr_top,"global route (trial: 440 um, as top-grt-85, seed 2)",0.97,,0.15,6,,,cdr_top_strip_2.rst
top-grt-88,cdr_top,"global route (trial: 420 um, as top-grt-85)",0.93,,0.15,11,,,cdr_top_strip_2.rst
top-grt-89,cdr_top,"global route (trial: 400 um, as top-grt-85)",1.05,,0.15,6,,,cdr_top_strip_2.rst
top-grt-90,cdr_top,"global route (trial: 480 um, AHB fence west of u_chan3's corridor)",1.12,,0.15,0,,,cdr_top_strip_2.rst
top-grt-91,cdr_top,"global route (trial: 440 um, as top-grt-90)",0.79,,0.15,0,,,cdr_top_strip_2.rst
top-grt-92,cdr_top,"global route (trial: 440 um, as top-grt-90, seed 2)",0.96,,0.15,0,,,cdr_top_strip_2.rst
top-grt-93,cdr_top,"global route (trial: 420 um, as top-grt-90)",0.82,,0.15,3,,,cdr_top_strip_2.rst
top-grt-94,cdr_top,"global route (trial: 400 um, as top-grt-90)",0.77,,0.15,4,,,cdr_top_strip_2.rst
top-grt-95,cdr_top,"global route (trial: 420 um, as top-grt-90, seed 2)",1.01,,0.15,0,,,cdr_top_strip_2.rst
top-grt-96,cdr_top,"global route (trial: 480 um, as top-grt-90, seed 2)",0.97,,0.15,0,,,cdr_top_strip_2.rst
top-grt-97,cdr_top,"global route (440 um, entry gates on test_mode)",0.79,0.00,0.15,0,,,cdr_top_strip_2.rst
top-route-17,cdr_top,"routing (440 um, entry gates on test_mode)",,,,0,0,,cdr_top_strip_2.rst
top-eco-14,cdr_top,"ECO (440 um, entry gates on test_mode)",0.95,,0.13,0,0,,cdr_top_strip_2.rst
top-signoff-23,cdr_top,"sign-off (stopped: the review moved the entry gates' test enable)",,,,,,,cdr_top_strip_2.rst
top-synth-4,cdr_top,synthesis (entry gates on scan_en),,,,,,5309198,cdr_top_strip_2.rst
top-grt-98,cdr_top,"global route (440 um, entry gates on scan_en; stopped, one track over)",0.89,,0.15,1,,,cdr_top_strip_2.rst
top-grt-99,cdr_top,"global route (trial: 440 um, as top-grt-98, seed 3)",0.58,,0.15,1,,,cdr_top_strip_2.rst
top-grt-100,cdr_top,"global route (trial: 460 um, as top-grt-98)",0.98,,0.15,2,,,cdr_top_strip_2.rst
top-grt-101,cdr_top,"global route (trial: 460 um, as top-grt-98, seed 2)",0.98,,0.15,0,,,cdr_top_strip_2.rst
top-grt-102,cdr_top,"global route (trial: 460 um, as top-grt-98, seed 3)",0.98,,0.15,0,,,cdr_top_strip_2.rst
top-grt-103,cdr_top,"global route (trial: 440 um, queue fill 0.7)",1.06,,0.15,2,,,cdr_top_strip_2.rst
top-grt-104,cdr_top,"global route (trial: 440 um, queue fill 0.7, seed 2)",0.93,,0.15,4,,,cdr_top_strip_2.rst
top-grt-105,cdr_top,"global route (trial: 440 um, queue fill 0.7, seed 3)",1.13,,0.15,1,,,cdr_top_strip_2.rst
top-grt-106,cdr_top,"global route (trial: 440 um, second boxes east of the columns)",0.92,,0.15,0,,,cdr_top_strip_2.rst
top-grt-107,cdr_top,"global route (trial: 440 um, as top-grt-106, seed 2)",1.03,,0.15,2,,,cdr_top_strip_2.rst
top-grt-108,cdr_top,"global route (trial: 440 um, as top-grt-106, seed 3)",0.98,,0.15,1,,,cdr_top_strip_2.rst
top-grt-109,cdr_top,"global route (trial: 480 um, as top-grt-98)",0.90,,0.15,0,,,cdr_top_strip_2.rst
top-grt-110,cdr_top,"global route (trial: 480 um, as top-grt-98, seed 3)",0.65,,0.15,0,,,cdr_top_strip_2.rst
top-grt-111,cdr_top,"global route (480 um, entry gates on scan_en)",0.90,0.00,0.15,0,,,cdr_top_strip_2.rst
top-route-18,cdr_top,"routing (480 um, entry gates on scan_en)",,,,0,0,,cdr_top_strip_2.rst
top-eco-15,cdr_top,"ECO (480 um, entry gates on scan_en)",1.13,,0.07,0,0,,cdr_top_strip_2.rst
top-signoff-24,cdr_top,"sign-off (stopped: the RTL check cannot model the entries read as a memory)",,,,,,,cdr_top_strip_2.rst
top-synth-5,cdr_top,synthesis (each entry in a register of its own),,,,,,5309198,cdr_top_strip_2.rst
top-grt-112,cdr_top,global route (release 1.3 layout),1.07,0.00,0.15,0,,,cdr_top_strip_2.rst
top-route-19,cdr_top,routing (release 1.3 layout),,,,0,0,,cdr_top_strip_2.rst
top-eco-16,cdr_top,ECO (release 1.3 layout),1.14,,0.05,0,0,,cdr_top_strip_2.rst
top-signoff-25,cdr_top,"sign-off (record written, later replaced; levels failed on the partition's earlier report only)",1.13,0.00,0.05,0,0,,cdr_top_strip_2.rst
flat-timing-12,both,"flat timing, slow corner, of top-signoff-25 (FAIL: lclk_out -0.108 ns from its clock's mean)",,,,,,,cdr_top_strip_2.rst
top-grt-113,cdr_top,"global route (forwarded clocks padded to their mean plus 0.06 ns)",0.86,0.00,0.15,0,,,cdr_top_strip_2.rst
top-route-20,cdr_top,"routing (as top-grt-113)",,,,0,0,,cdr_top_strip_2.rst
top-eco-17,cdr_top,"ECO (as top-grt-113, no change)",1.10,,0.10,0,0,,cdr_top_strip_2.rst
top-signoff-26,cdr_top,"sign-off (stopped after the flat timing failed)",,,,,,,cdr_top_strip_2.rst
flat-timing-13,both,"flat timing of top-signoff-26 (FAIL at slow: hclk_out +0.102 ns)",,,,,,,cdr_top_strip_2.rst
top-grt-114,cdr_top,"global route (a lead of its own for each forwarded clock)",1.02,0.00,0.15,0,,,cdr_top_strip_2.rst
top-route-21,cdr_top,"routing (as top-grt-114)",,,,0,0,,cdr_top_strip_2.rst
top-eco-18,cdr_top,"ECO (96 hold buffers, 25 cells resized)",1.16,,0.12,0,0,,cdr_top_strip_2.rst
top-signoff-27,cdr_top,"sign-off (record written; levels failed on the partition's earlier report only)",1.10,0.00,0.11,0,0,,cdr_top_strip_2.rst
flat-timing-14,both,flat timing at three corners of top-signoff-27 (PASS),1.10,,0.11,,,,cdr_top_strip_2.rst
chan-signoff-14,cdr_chan,sign-off at the release bars (PASS),0.93,0.00,0.10,,0,,release_5.rst
top-signoff-28,cdr_top,sign-off at the release bars (PASS),1.10,0.00,0.11,0,0,,release_5.rst
flat-timing-15,both,flat timing at three corners (PASS),1.10,,0.11,,,,release_5.rst
release-5,both,make signoff (clean checkout),1.10,0.00,0.11,0,0,,release_5.rst
select-synth-1,cdr_top,"synthesis of the patched RTL of release 1.4 (11,345 cells by sign-off's count)",,,,,,5309425.8,cdr_top_eco_1.rst
select-eco-1,cdr_top,"functional ECO on the release 1.3 top (49 cells added, none removed or moved)",1.16,,0.12,0,0,,cdr_top_eco_1.rst
select-signoff-1,cdr_top,"sign-off of the ECO'd top with the release 1.3 bench (FAIL: bench on LOG_CTRL, frozen on 4 new clock sinks)",1.10,0.00,0.11,0,0,,cdr_top_eco_1.rst
flat-timing-16,both,"flat timing of the ECO'd top (FAIL: skew between clocks 1.041 ns slow at entry gates)",1.10,,0.11,,,,cdr_top_eco_1.rst
flat-timing-17,both,flat timing of the ECO'd top at three corners (PASS),1.10,,0.11,,,,cdr_top_eco_1.rst
select-signoff-2,cdr_top,sign-off of the ECO'd top (PASS; record written),1.10,0.00,0.11,0,0,492495.3,cdr_top_eco_1.rst
chan-signoff-15,cdr_chan,sign-off at the release bars (PASS),0.93,0.00,0.10,,0,,release_6.rst
top-signoff-29,cdr_top,sign-off of release 1.3's top at the release bars (PASS),1.10,0.00,0.11,0,0,,release_6.rst
flat-timing-18,both,flat timing of release 1.3's top at three corners (PASS),1.10,,0.11,,,,release_6.rst
select-signoff-3,cdr_top,sign-off of the ECO'd top at the release bars (PASS),1.10,0.00,0.11,0,0,492495.3,release_6.rst
flat-timing-19,both,flat timing of the ECO'd top at three corners (PASS),1.10,,0.11,,,,release_6.rst
release-6,both,"make signoff (clean checkout, base and ECO'd top)",1.10,0.00,0.11,0,0,,release_6.rst
spare-place-1,cdr_chan,"placement with 36 spare groups of ten cells, early sign-off and floorplan check (PASS)",,,,,,,spares_1.rst
spare-signoff-1,cdr_chan,"sign-off of spare-place-1's layout (every check but record passed)",0.92,0.00,0.07,0,0,,spares_1.rst
spare-review-1,both,"review of the spare plan (R50 to R58)",,,,,,,spares_1.rst
spare-place-2,both,"placement of both levels with delay cells in every group; spare check PASS (396 and 517 spares)",,,,,,,spares_1.rst
chan-signoff-16,cdr_chan,"sign-off of release 1.5's partition (PASS, record written)",0.93,0.00,0.10,0,0,323342,spares_1.rst
top-signoff-30,cdr_top,"sign-off (stopped: read the partition's report before chan-signoff-16 had written it)",,,,,,,spares_1.rst
top-signoff-31,cdr_top,"sign-off of the first release 1.5 top (PASS, record written, later replaced)",1.05,0.00,0.09,0,0,500852,spares_1.rst
flat-timing-20,both,"flat timing of top-signoff-31 (FAIL at slow: 179 spare flops without a clock)",,,,,,,spares_1.rst
flat-timing-21,both,"flat timing, slow corner, spare flops counted apart (PASS)",,,,,,,spares_1.rst
flat-timing-22,both,"flat timing with the select to entry gate pairs and their gating slack, three corners and the cut-path bad run",,,,,,,spares_1.rst
handoff-1,both,"hand-off check of top-signoff-31 (FAIL: warnings at the spares' open outputs)",,,,,,,spares_1.rst
abstracts-1,both,"abstracts against release 1.4 (FAIL: 126 west and east pins of the top moved)",,,,,,,spares_1.rst
top-signoff-32,cdr_top,"sign-off of the top on release 1.4's pins (PASS, record written)",1.19,0.00,0.07,0,0,499606,spares_1.rst
flat-timing-23,both,flat timing of top-signoff-32 at three corners (PASS),,,,,,,spares_1.rst
handoff-2,both,"hand-off views, check and bad copies, reports, abstracts against release 1.4 (PASS)",,,,,,,spares_1.rst
release-7,both,"make signoff (clean checkout of a52f161; FAIL: flat-timing-planted counted the select to entry gate pairs as new crossings)",1.19,0.00,0.07,0,0,,release_7.rst
flat-timing-24,both,"planted-delay check with crossing pairs compared alone, on top-signoff-32 (PASS)",,,,,,,release_7.rst
chan-signoff-17,cdr_chan,sign-off at the release bars (PASS),0.93,0.00,0.10,0,0,,release_7.rst
top-signoff-33,cdr_top,sign-off at the release bars (PASS),1.19,0.00,0.07,0,0,,release_7.rst
flat-timing-25,both,flat timing of release-8 at three corners with its planted-delay and cut-path runs (PASS),,,,,,,release_7.rst
release-8,both,"make signoff (clean checkout of d0bd669, 17 of 17 steps)",1.19,0.00,0.07,0,0,,release_7.rst
power-split-1,cdr_chan,"power of release 1.5's partition on release 1.5's workload, control (PASS, 19.266 mW)",,,,,,,cdr_chan_power_split_1.rst
power-split-2,cdr_chan,"power of release 1.5's partition on release 1.4's workload (PASS, 19.279 mW)",,,,,,,cdr_chan_power_split_1.rst
eco-plan-1,cdr_top,"release 1.6 plan: netlist change on release 1.5's routed top, placement estimates before and after (select setup 7.46 to 6.52 ns at worst, new paths hold 0.50 ns at least)",,,,,,,cdr_top_metal_eco_1.rst
eco-route-1,cdr_top,"ECO stage: 3 spares rewired, 12 nets routed on Metal1 to Metal3 in the scratch copy, two anchors moved for access and one for a rule against its own net; router check and antennas clean",,,,,0,,cdr_top_metal_eco_1.rst
eco-signoff-1,cdr_top,"sign-off --only frozen, goals, equiv, routing of the ECO'd top (PASS but for the bench figure that goals could not read)",,,,,0,,cdr_top_metal_eco_1.rst
eco-masks-1,cdr_top,"frozen check with Metal1, Via1 or Metal3 held as well (each FAIL, as the change needs them)",,,,,,,cdr_top_metal_eco_1.rst
eco-signoff-2,cdr_top,"sign-off --only logic, layout, timing of the ECO'd top (21 passed)",1.19,0.00,0.07,,0,499606,cdr_top_metal_eco_1.rst
flat-timing-26,both,"flat timing of eco-signoff-2 with release 1.5's partition (PASS, lclk_out +0.077 ns slow)",,,,,,,cdr_top_metal_eco_1.rst
eco-signoff-3,cdr_top,"sign-off of the ECO'd top with --record and the patched testbench (SIGNOFF PASS, 31 checks)",1.19,0.00,0.07,0,0,499606,cdr_top_metal_eco_1.rst
chan-signoff-18,cdr_chan,sign-off at the release bars in release-9 (PASS),0.93,0.00,0.10,0,0,,release_9.rst
top-signoff-34,cdr_top,release 1.5's top signed off at the release bars in release-9 (PASS),1.19,0.00,0.07,0,0,,release_9.rst
flat-timing-27,both,flat timing of release-9's release 1.5 top with its planted-delay and cut-path runs (PASS),,,,,,,release_9.rst
eco-signoff-4,cdr_top,the changed top signed off at the release bars in release-9 (PASS),1.19,0.00,0.07,0,0,499606,release_9.rst
flat-timing-28,both,flat timing of eco-signoff-4 with release 1.5's partition (PASS),,,,,,,release_9.rst
release-9,both,"make signoff (clean checkout of 0914d03, 25 of 25 steps)",1.19,0.00,0.07,0,0,,release_9.rst
flat-timing-30,both,"flat timing of release 1.6's layout rebuilt from a75490a, new crossing classes (FAIL as it must, 1.134 ns slow)",,,,,,,flat_timing_3.rst
chan-signoff-19,cdr_chan,sign-off of release 1.7's first partition layout (PASS; its pins later found moved),0.78,0.00,0.08,0,0,322214,cdr_release_1_7.rst
top-signoff-35,cdr_top,sign-off of release 1.7's first top layout (FAIL on record alone; pins moved),1.08,0.00,0.09,0,0,500475,cdr_release_1_7.rst
flat-timing-31,both,flat timing of chan-signoff-19 and top-signoff-35 (PASS),,,,,,,flat_timing_3.rst
chan-signoff-20,cdr_chan,partition with release 1.4's pins (layout checks pass; bench FAIL on the stale flags),0.57,0.00,0.15,0,0,326735,cdr_release_1_7.rst
top-signoff-36,cdr_top,top on the partition of chan-signoff-20 (stopped after LVS for the flag mend),,,,,,,cdr_release_1_7.rst
chan-signoff-21,cdr_chan,partition after the flag mend with --record (PASS; its scan shift simulation then failed),0.57,0.00,0.15,0,0,326735,cdr_release_1_7.rst
top-signoff-37,cdr_top,top after the flag mend with --record (PASS; the partition's scan port gates on an inverted scan_en),1.08,0.00,0.08,0,0,503665,cdr_release_1_7.rst
flat-timing-32,both,flat timing of chan-signoff-21 and top-signoff-37 with its planted-delay check (PASS),,,,,,,flat_timing_3.rst
release-10,both,"make signoff of 6f3ecc5, stopped after the partition's floorplan check and scan shift simulation failed",,,,,,,cdr_release_1_7.rst
chan-signoff-22,cdr_chan,partition with the scan enable polarity restored (PASS with --record),0.94,0.00,0.15,0,0,326757,cdr_release_1_7.rst
top-signoff-38,cdr_top,top with the edge row kept clear (PASS with --record; its flat timing then failed),1.06,0.00,0.05,0,0,502177,cdr_release_1_7.rst
release-11,both,"make signoff of fc7ba94, stopped after build-chan once flat-timing-33 failed",,,,,,,cdr_release_1_7.rst
flat-timing-33,both,flat timing of chan-signoff-22 and top-signoff-38 (FAIL: 0.652 ns within wclk at the slow corner),,,,,,,cdr_release_1_7.rst
top-signoff-39,cdr_top,release 1.7's top with balance pads that never overshoot (PASS with --record),0.96,0.00,0.12,0,0,501410,cdr_release_1_7.rst
flat-timing-34,both,flat timing of chan-signoff-22 and top-signoff-39 with its planted-delay check (PASS),,,,,,,cdr_release_1_7.rst
release-12,both,"make signoff (clean checkout of b5997bc, 17 of 17 steps)",0.96,0.00,0.12,0,0,,release_12.rst
doc-probe-1,both,"probe simulations of the RTL of b5997bc for the interface timing (runs/probes, no verdict)",,,,,,,doc_timing_1_7.rst
chan-route-9,cdr_chan,"routing of release 1.8's partition (stopped: a second global route in the route stage ended one track over, GRT-9010)",,,,1,0,,cdr_release_1_8.rst
chan-route-10,cdr_chan,"routing of release 1.8's partition on the guides of the global-route stage (router's final check clean)",0.89,0.00,0.10,0,0,,cdr_release_1_8.rst
chan-signoff-23,cdr_chan,"release 1.8's partition (every check passes but the record, which holds release 1.7's figures)",0.89,0.00,0.10,0,0,322228,cdr_release_1_8.rst
top-signoff-40,cdr_top,"release 1.8's top beside chan-signoff-24 (FAIL: DRC, LVS, power, IR and levels find no partition report)",1.10,0.00,0.06,0,,502912,cdr_release_1_8.rst
chan-signoff-24,cdr_chan,"release 1.8's partition (PASS with --record)",0.89,0.00,0.10,0,0,322228,cdr_release_1_8.rst
top-signoff-41,cdr_top,"release 1.8's top (PASS with --record)",1.10,0.00,0.06,0,0,502912,cdr_release_1_8.rst
flat-timing-35,both,flat timing of chan-signoff-24 and top-signoff-41 (PASS),,,,,,,cdr_release_1_8.rst
bench-r17-1,cdr_top,"bench with the search beyond the pattern on release 1.7's RTL (FAIL, 32 errors in test=pattern)",,,,,,,bench_release_1_8.rst
bench-r18-1,cdr_top,"bench with the search beyond the pattern on release 1.8's RTL (PASS, 12 runs)",,,,,,,bench_release_1_8.rst
release-13,both,"make signoff (clean checkout of ae5a533, 17 of 17 steps)",0.89,0.00,0.06,0,0,,release_13.rst
