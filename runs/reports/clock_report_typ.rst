Clock insertion delay, typ corner
=================================

Commit b5997bc.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at typ_1p20V_25C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      1.771    1.957
u_chan0   lclk      1.750    1.934
u_chan0   hclk      1.721    1.903
u_chan1   wclk      1.775    1.962
u_chan1   lclk      1.741    1.924
u_chan1   hclk      1.731    1.913
u_chan2   wclk      1.777    1.964
u_chan2   lclk      1.751    1.935
u_chan2   hclk      1.725    1.907
u_chan3   wclk      1.769    1.955
u_chan3   lclk      1.752    1.936
u_chan3   hclk      1.730    1.912
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    2.503    2.535    2.578
wclk   u_chan0     133    2.535    2.548    2.560
wclk   u_chan1     133    2.539    2.552    2.564
wclk   u_chan2     133    2.539    2.553    2.564
wclk   u_chan3     133    2.531    2.544    2.556
wclk   all         578    2.503    2.548    2.578
lclk   cdr_top    4525    2.415    2.535    2.651
lclk   u_chan0    2069    2.478    2.565    2.582
lclk   u_chan1    2069    2.469    2.556    2.573
lclk   u_chan2    2069    2.480    2.566    2.584
lclk   u_chan3    2069    2.480    2.567    2.584
lclk   all       12801    2.415    2.553    2.651
hclk   cdr_top     162    2.496    2.510    2.578
hclk   u_chan0     175    2.547    2.550    2.552
hclk   u_chan1     175    2.557    2.560    2.562
hclk   u_chan2     175    2.551    2.554    2.556
hclk   u_chan3     175    2.557    2.559    2.562
hclk   all         862    2.496    2.547    2.578
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    2.273    2.512
hclk_out  hclk_out    2.328    2.573
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      2.393     2.432   -0.039
hclk_out  hclk      2.451     2.426   +0.025
========= ====== ======== ========= ========
