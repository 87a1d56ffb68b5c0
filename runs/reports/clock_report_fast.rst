Clock insertion delay, fast corner
==================================

Commit 765848b.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at fast_1p32V_m40C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      1.198    1.324
u_chan0   lclk      1.203    1.329
u_chan0   hclk      1.193    1.318
u_chan1   wclk      1.207    1.334
u_chan1   lclk      1.209    1.336
u_chan1   hclk      1.203    1.329
u_chan2   wclk      1.199    1.325
u_chan2   lclk      1.207    1.334
u_chan2   hclk      1.205    1.332
u_chan3   wclk      1.207    1.334
u_chan3   lclk      1.208    1.335
u_chan3   hclk      1.205    1.332
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    1.766    1.784    1.806
wclk   u_chan0     133    1.756    1.767    1.784
wclk   u_chan1     133    1.767    1.777    1.795
wclk   u_chan2     133    1.757    1.767    1.785
wclk   u_chan3     133    1.770    1.780    1.798
wclk   all         578    1.756    1.774    1.806
lclk   cdr_top    4517    1.697    1.773    1.827
lclk   u_chan0    2070    1.744    1.787    1.799
lclk   u_chan1    2070    1.751    1.794    1.807
lclk   u_chan2    2070    1.749    1.792    1.805
lclk   u_chan3    2070    1.750    1.793    1.806
lclk   all       12797    1.697    1.785    1.827
hclk   cdr_top     162    1.762    1.773    1.820
hclk   u_chan0     175    1.785    1.790    1.794
hclk   u_chan1     175    1.799    1.804    1.808
hclk   u_chan2     175    1.800    1.805    1.808
hclk   u_chan3     175    1.801    1.806    1.810
hclk   all         862    1.762    1.796    1.820
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    1.638    1.811
hclk_out  hclk_out    1.653    1.827
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      1.725     1.700   +0.025
hclk_out  hclk      1.740     1.711   +0.029
========= ====== ======== ========= ========
