Clock insertion delay, typ corner
=================================

Commit 604c3e1.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at typ_1p20V_25C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      1.708    1.888
u_chan0   lclk      1.728    1.910
u_chan0   hclk      1.714    1.895
u_chan1   wclk      1.725    1.907
u_chan1   lclk      1.729    1.911
u_chan1   hclk      1.734    1.916
u_chan2   wclk      1.728    1.910
u_chan2   lclk      1.719    1.900
u_chan2   hclk      1.734    1.916
u_chan3   wclk      1.692    1.870
u_chan3   lclk      1.678    1.854
u_chan3   hclk      1.686    1.863
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    2.459    2.542    2.644
wclk   u_chan0     133    2.493    2.505    2.527
wclk   u_chan1     133    2.514    2.526    2.548
wclk   u_chan2     133    2.518    2.530    2.551
wclk   u_chan3     133    2.478    2.490    2.511
wclk   all         578    2.459    2.515    2.644
lclk   cdr_top    4518    2.476    2.559    2.653
lclk   u_chan0    2070    2.492    2.563    2.584
lclk   u_chan1    2070    2.492    2.564    2.584
lclk   u_chan2    2070    2.481    2.553    2.573
lclk   u_chan3    2070    2.436    2.508    2.528
lclk   all       12798    2.436    2.551    2.653
hclk   cdr_top     157    2.493    2.561    2.604
hclk   u_chan0     175    2.552    2.557    2.560
hclk   u_chan1     175    2.574    2.579    2.582
hclk   u_chan2     175    2.574    2.579    2.582
hclk   u_chan3     175    2.521    2.526    2.529
hclk   all         857    2.493    2.560    2.604
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    2.298    2.539
hclk_out  hclk_out    2.295    2.536
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      2.419     2.430   -0.011
hclk_out  hclk      2.415     2.438   -0.023
========= ====== ======== ========= ========
