Clock insertion delay, fast corner
==================================

Commit b5997bc.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at fast_1p32V_m40C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      1.238    1.368
u_chan0   lclk      1.223    1.351
u_chan0   hclk      1.206    1.333
u_chan1   wclk      1.241    1.371
u_chan1   lclk      1.219    1.348
u_chan1   hclk      1.211    1.339
u_chan2   wclk      1.237    1.367
u_chan2   lclk      1.220    1.348
u_chan2   hclk      1.205    1.332
u_chan3   wclk      1.234    1.364
u_chan3   lclk      1.221    1.350
u_chan3   hclk      1.207    1.334
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    1.737    1.760    1.788
wclk   u_chan0     133    1.757    1.768    1.785
wclk   u_chan1     133    1.759    1.769    1.787
wclk   u_chan2     133    1.753    1.764    1.781
wclk   u_chan3     133    1.751    1.761    1.778
wclk   all         578    1.737    1.765    1.788
lclk   cdr_top    4525    1.669    1.754    1.836
lclk   u_chan0    2069    1.721    1.779    1.789
lclk   u_chan1    2069    1.718    1.775    1.786
lclk   u_chan2    2069    1.718    1.775    1.786
lclk   u_chan3    2069    1.720    1.777    1.788
lclk   all       12801    1.669    1.768    1.836
hclk   cdr_top     162    1.739    1.748    1.787
hclk   u_chan0     175    1.769    1.771    1.773
hclk   u_chan1     175    1.775    1.778    1.780
hclk   u_chan2     175    1.768    1.771    1.773
hclk   u_chan3     175    1.771    1.773    1.775
hclk   all         862    1.739    1.769    1.787
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    1.571    1.736
hclk_out  hclk_out    1.612    1.782
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      1.653     1.684   -0.031
hclk_out  hclk      1.697     1.684   +0.013
========= ====== ======== ========= ========
