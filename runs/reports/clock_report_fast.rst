Clock insertion delay, fast corner
==================================

Commit ae5a533.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at fast_1p32V_m40C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      1.207    1.334
u_chan0   lclk      1.230    1.359
u_chan0   hclk      1.219    1.348
u_chan1   wclk      1.227    1.356
u_chan1   lclk      1.248    1.380
u_chan1   hclk      1.229    1.358
u_chan2   wclk      1.196    1.322
u_chan2   lclk      1.231    1.360
u_chan2   hclk      1.213    1.341
u_chan3   wclk      1.205    1.332
u_chan3   lclk      1.226    1.355
u_chan3   hclk      1.218    1.346
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    1.790    1.843    1.895
wclk   u_chan0     133    1.826    1.835    1.843
wclk   u_chan1     133    1.848    1.857    1.865
wclk   u_chan2     133    1.813    1.823    1.831
wclk   u_chan3     133    1.824    1.833    1.841
wclk   all         578    1.790    1.837    1.895
lclk   cdr_top    4525    1.770    1.851    1.905
lclk   u_chan0    2073    1.810    1.852    1.869
lclk   u_chan1    2073    1.832    1.874    1.890
lclk   u_chan2    2073    1.812    1.854    1.871
lclk   u_chan3    2073    1.806    1.848    1.865
lclk   all       12817    1.770    1.855    1.905
hclk   cdr_top     162    1.836    1.844    1.896
hclk   u_chan0     175    1.862    1.866    1.870
hclk   u_chan1     175    1.873    1.877    1.881
hclk   u_chan2     175    1.856    1.860    1.864
hclk   u_chan3     175    1.861    1.865    1.869
hclk   all         862    1.836    1.863    1.896
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    1.647    1.821
hclk_out  hclk_out    1.689    1.867
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      1.734     1.767   -0.032
hclk_out  hclk      1.778     1.774   +0.004
========= ====== ======== ========= ========
