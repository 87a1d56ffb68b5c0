Clock insertion delay, slow corner
==================================

Commit 0914d03.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at slow_1p08V_125C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      2.802    3.097
u_chan0   lclk      2.748    3.037
u_chan0   hclk      2.755    3.044
u_chan1   wclk      2.836    3.134
u_chan1   lclk      2.762    3.053
u_chan1   hclk      2.758    3.048
u_chan2   wclk      2.833    3.131
u_chan2   lclk      2.781    3.073
u_chan2   hclk      2.768    3.060
u_chan3   wclk      2.845    3.145
u_chan3   lclk      2.808    3.104
u_chan3   hclk      2.757    3.047
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    3.965    4.052    4.122
wclk   u_chan0     133    3.873    3.885    3.914
wclk   u_chan1     133    3.908    3.920    3.949
wclk   u_chan2     133    3.906    3.917    3.946
wclk   u_chan3     133    3.920    3.931    3.961
wclk   all         578    3.873    3.924    4.122
lclk   cdr_top    4517    3.902    4.081    4.197
lclk   u_chan0    2070    3.957    4.018    4.065
lclk   u_chan1    2070    3.973    4.035    4.081
lclk   u_chan2    2070    3.993    4.055    4.101
lclk   u_chan3    2070    4.025    4.086    4.133
lclk   all       12797    3.902    4.060    4.197
hclk   cdr_top     162    3.973    4.125    4.161
hclk   u_chan0     175    4.091    4.097    4.103
hclk   u_chan1     175    4.096    4.101    4.107
hclk   u_chan2     175    4.107    4.113    4.119
hclk   u_chan3     175    4.094    4.100    4.106
hclk   all         862    3.973    4.107    4.161
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    3.746    4.141
hclk_out  hclk_out    3.725    4.117
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      3.944     3.867   +0.077
hclk_out  hclk      3.921     3.911   +0.009
========= ====== ======== ========= ========
