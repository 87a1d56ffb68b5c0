Clock insertion delay, slow corner
==================================

Commit b5997bc.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at slow_1p08V_125C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      2.738    3.027
u_chan0   lclk      2.701    2.986
u_chan0   hclk      2.657    2.937
u_chan1   wclk      2.745    3.034
u_chan1   lclk      2.684    2.967
u_chan1   hclk      2.672    2.953
u_chan2   wclk      2.755    3.045
u_chan2   lclk      2.710    2.996
u_chan2   hclk      2.668    2.949
u_chan3   wclk      2.738    3.027
u_chan3   lclk      2.710    2.995
u_chan3   hclk      2.677    2.959
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    3.892    3.948    4.019
wclk   u_chan0     133    3.947    3.966    3.978
wclk   u_chan1     133    3.953    3.972    3.984
wclk   u_chan2     133    3.963    3.982    3.994
wclk   u_chan3     133    3.946    3.964    3.977
wclk   all         578    3.892    3.969    4.019
lclk   cdr_top    4525    3.742    3.934    4.123
lclk   u_chan0    2069    3.845    3.981    4.017
lclk   u_chan1    2069    3.827    3.963    3.999
lclk   u_chan2    2069    3.855    3.991    4.027
lclk   u_chan3    2069    3.853    3.989    4.025
lclk   all       12801    3.742    3.964    4.123
hclk   cdr_top     162    3.876    3.898    4.022
hclk   u_chan0     175    3.963    3.968    3.971
hclk   u_chan1     175    3.980    3.984    3.987
hclk   u_chan2     175    3.976    3.980    3.983
hclk   u_chan3     175    3.986    3.991    3.993
hclk   all         862    3.876    3.965    4.022
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    3.549    3.922
hclk_out  hclk_out    3.633    4.015
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      3.736     3.775   -0.040
hclk_out  hclk      3.824     3.776   +0.048
========= ====== ======== ========= ========
