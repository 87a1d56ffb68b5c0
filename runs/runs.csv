run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
chan-synth-1,cdr_chan,synthesis,0.02,,,,,596875.8,cdr_chan_outline.rst
chan-place-1,cdr_chan,placement,1.78,0.00,-0.57,0,,604416,cdr_chan_place_1.rst
top-synth-1,cdr_top,synthesis,-8.67,,,,,358920,cdr_top_place_1.rst
top-place-1,cdr_top,placement,-8.18,-9.92,-0.72,,,412068,cdr_top_place_1.rst
