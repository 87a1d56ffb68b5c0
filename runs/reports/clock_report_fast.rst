Clock insertion delay, fast corner
==================================

Commit f00a73b.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at fast_1p32V_m40C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      1.326    1.466
u_chan0   lclk      1.294    1.431
u_chan0   hclk      1.283    1.418
u_chan1   wclk      1.326    1.465
u_chan1   lclk      1.291    1.427
u_chan1   hclk      1.292    1.428
u_chan2   wclk      1.299    1.436
u_chan2   lclk      1.274    1.408
u_chan2   hclk      1.270    1.404
u_chan3   wclk      1.323    1.463
u_chan3   lclk      1.229    1.358
u_chan3   hclk      1.227    1.357
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    1.819    1.869    1.928
wclk   u_chan0     133    1.828    1.840    1.847
wclk   u_chan1     133    1.826    1.838    1.845
wclk   u_chan2     133    1.795    1.807    1.814
wclk   u_chan3     133    1.859    1.872    1.878
wclk   all         578    1.795    1.842    1.928
lclk   cdr_top    4518    1.852    1.906    1.998
lclk   u_chan0    2070    1.820    1.862    1.882
lclk   u_chan1    2070    1.816    1.858    1.878
lclk   u_chan2    2070    1.797    1.838    1.859
lclk   u_chan3    2070    1.764    1.805    1.826
lclk   all       12798    1.764    1.864    1.998
hclk   cdr_top     157    1.836    1.844    1.892
hclk   u_chan0     175    1.850    1.853    1.855
hclk   u_chan1     175    1.859    1.862    1.865
hclk   u_chan2     175    1.835    1.838    1.841
hclk   u_chan3     175    1.805    1.808    1.811
hclk   all         857    1.805    1.841    1.892
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    1.791    1.979
hclk_out  hclk_out    1.756    1.941
========= ======== ======== ========
