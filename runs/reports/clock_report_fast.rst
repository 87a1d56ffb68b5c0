Clock insertion delay, fast corner
==================================

Commit 604c3e1.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at fast_1p32V_m40C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      1.199    1.325
u_chan0   lclk      1.211    1.339
u_chan0   hclk      1.202    1.329
u_chan1   wclk      1.215    1.343
u_chan1   lclk      1.216    1.345
u_chan1   hclk      1.219    1.348
u_chan2   wclk      1.209    1.337
u_chan2   lclk      1.204    1.331
u_chan2   hclk      1.212    1.339
u_chan3   wclk      1.180    1.304
u_chan3   lclk      1.172    1.296
u_chan3   hclk      1.176    1.300
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    1.700    1.767    1.843
wclk   u_chan0     133    1.742    1.752    1.770
wclk   u_chan1     133    1.761    1.771    1.789
wclk   u_chan2     133    1.755    1.765    1.783
wclk   u_chan3     133    1.722    1.732    1.750
wclk   all         578    1.700    1.756    1.843
lclk   cdr_top    4518    1.712    1.778    1.856
lclk   u_chan0    2070    1.737    1.781    1.793
lclk   u_chan1    2070    1.743    1.786    1.799
lclk   u_chan2    2070    1.729    1.772    1.785
lclk   u_chan3    2070    1.694    1.738    1.750
lclk   all       12798    1.694    1.772    1.856
hclk   cdr_top     157    1.729    1.781    1.811
hclk   u_chan0     175    1.778    1.783    1.787
hclk   u_chan1     175    1.797    1.802    1.805
hclk   u_chan2     175    1.789    1.794    1.797
hclk   u_chan3     175    1.749    1.755    1.758
hclk   all         857    1.729    1.783    1.811
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    1.578    1.744
hclk_out  hclk_out    1.585    1.752
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      1.661     1.688   -0.027
hclk_out  hclk      1.669     1.698   -0.029
========= ====== ======== ========= ========
