Clock insertion delay, slow corner
==================================

Commit 765848b.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at slow_1p08V_125C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      2.659    2.939
u_chan0   lclk      2.673    2.954
u_chan0   hclk      2.639    2.917
u_chan1   wclk      2.674    2.955
u_chan1   lclk      2.676    2.958
u_chan1   hclk      2.653    2.932
u_chan2   wclk      2.643    2.921
u_chan2   lclk      2.663    2.943
u_chan2   hclk      2.662    2.942
u_chan3   wclk      2.669    2.949
u_chan3   lclk      2.672    2.953
u_chan3   hclk      2.663    2.943
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    3.917    4.000    4.049
wclk   u_chan0     133    3.937    3.951    3.979
wclk   u_chan1     133    3.956    3.970    3.998
wclk   u_chan2     133    3.918    3.932    3.960
wclk   u_chan3     133    3.961    3.975    4.003
wclk   all         578    3.917    3.961    4.049
lclk   cdr_top    4517    3.799    3.968    4.075
lclk   u_chan0    2070    3.915    4.028    4.063
lclk   u_chan1    2070    3.920    4.033    4.068
lclk   u_chan2    2070    3.907    4.020    4.055
lclk   u_chan3    2070    3.916    4.029    4.064
lclk   all       12797    3.799    4.007    4.075
hclk   cdr_top     162    3.918    3.935    4.060
hclk   u_chan0     175    4.018    4.023    4.026
hclk   u_chan1     175    4.041    4.047    4.049
hclk   u_chan2     175    4.045    4.050    4.053
hclk   u_chan3     175    4.050    4.055    4.058
hclk   all         862    3.918    4.023    4.060
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    3.703    4.093
hclk_out  hclk_out    3.713    4.104
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      3.898     3.816   +0.082
hclk_out  hclk      3.909     3.832   +0.077
========= ====== ======== ========= ========
