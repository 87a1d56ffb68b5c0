Clock insertion delay, typ corner
=================================

Commit 0914d03.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at typ_1p20V_25C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      1.810    2.001
u_chan0   lclk      1.777    1.964
u_chan0   hclk      1.779    1.966
u_chan1   wclk      1.828    2.021
u_chan1   lclk      1.784    1.972
u_chan1   hclk      1.781    1.969
u_chan2   wclk      1.827    2.019
u_chan2   lclk      1.795    1.983
u_chan2   hclk      1.787    1.975
u_chan3   wclk      1.833    2.026
u_chan3   lclk      1.809    2.000
u_chan3   hclk      1.780    1.968
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    2.548    2.600    2.638
wclk   u_chan0     133    2.491    2.501    2.524
wclk   u_chan1     133    2.510    2.521    2.543
wclk   u_chan2     133    2.508    2.519    2.541
wclk   u_chan3     133    2.517    2.527    2.549
wclk   all         578    2.491    2.524    2.638
lclk   cdr_top    4517    2.512    2.624    2.702
lclk   u_chan0    2070    2.552    2.584    2.613
lclk   u_chan1    2070    2.560    2.592    2.621
lclk   u_chan2    2070    2.571    2.603    2.632
lclk   u_chan3    2070    2.588    2.620    2.649
lclk   all       12797    2.512    2.608    2.702
hclk   cdr_top     162    2.555    2.651    2.669
hclk   u_chan0     175    2.624    2.630    2.636
hclk   u_chan1     175    2.627    2.633    2.639
hclk   u_chan2     175    2.633    2.639    2.645
hclk   u_chan3     175    2.626    2.632    2.638
hclk   all         862    2.555    2.637    2.669
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    2.392    2.643
hclk_out  hclk_out    2.385    2.637
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      2.518     2.484   +0.033
hclk_out  hclk      2.511     2.511   -0.000
========= ====== ======== ========= ========
