Clock insertion delay, fast corner
==================================

Commit 0914d03.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at fast_1p32V_m40C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      1.262    1.395
u_chan0   lclk      1.241    1.371
u_chan0   hclk      1.240    1.371
u_chan1   wclk      1.272    1.406
u_chan1   lclk      1.245    1.376
u_chan1   hclk      1.242    1.373
u_chan2   wclk      1.270    1.404
u_chan2   lclk      1.250    1.381
u_chan2   hclk      1.244    1.375
u_chan3   wclk      1.274    1.409
u_chan3   lclk      1.257    1.389
u_chan3   hclk      1.241    1.371
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    1.769    1.803    1.838
wclk   u_chan0     133    1.726    1.735    1.753
wclk   u_chan1     133    1.735    1.744    1.762
wclk   u_chan2     133    1.733    1.742    1.760
wclk   u_chan3     133    1.739    1.748    1.766
wclk   all         578    1.726    1.747    1.838
lclk   cdr_top    4517    1.735    1.812    1.864
lclk   u_chan0    2070    1.765    1.791    1.812
lclk   u_chan1    2070    1.769    1.795    1.816
lclk   u_chan2    2070    1.775    1.800    1.822
lclk   u_chan3    2070    1.783    1.809    1.830
lclk   all       12797    1.735    1.803    1.864
hclk   cdr_top     162    1.776    1.842    1.850
hclk   u_chan0     175    1.821    1.827    1.833
hclk   u_chan1     175    1.823    1.829    1.835
hclk   u_chan2     175    1.826    1.832    1.837
hclk   u_chan3     175    1.822    1.828    1.833
hclk   all         862    1.776    1.831    1.850
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    1.646    1.819
hclk_out  hclk_out    1.649    1.823
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      1.733     1.718   +0.015
hclk_out  hclk      1.736     1.744   -0.008
========= ====== ======== ========= ========
