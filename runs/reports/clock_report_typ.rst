Clock insertion delay, typ corner
=================================

Commit 765848b.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at typ_1p20V_25C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      1.720    1.901
u_chan0   lclk      1.729    1.911
u_chan0   hclk      1.710    1.890
u_chan1   wclk      1.732    1.914
u_chan1   lclk      1.734    1.917
u_chan1   hclk      1.722    1.903
u_chan2   wclk      1.715    1.896
u_chan2   lclk      1.728    1.909
u_chan2   hclk      1.726    1.908
u_chan3   wclk      1.730    1.912
u_chan3   lclk      1.732    1.914
u_chan3   hclk      1.727    1.908
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    2.527    2.568    2.600
wclk   u_chan0     133    2.537    2.549    2.571
wclk   u_chan1     133    2.551    2.563    2.585
wclk   u_chan2     133    2.531    2.543    2.565
wclk   u_chan3     133    2.554    2.566    2.588
wclk   all         578    2.527    2.556    2.600
lclk   cdr_top    4517    2.453    2.558    2.629
lclk   u_chan0    2070    2.523    2.594    2.615
lclk   u_chan1    2070    2.529    2.601    2.621
lclk   u_chan2    2070    2.524    2.595    2.615
lclk   u_chan3    2070    2.528    2.599    2.619
lclk   all       12797    2.453    2.584    2.629
hclk   cdr_top     162    2.526    2.539    2.613
hclk   u_chan0     175    2.581    2.586    2.589
hclk   u_chan1     175    2.599    2.603    2.606
hclk   u_chan2     175    2.601    2.605    2.608
hclk   u_chan3     175    2.603    2.608    2.611
hclk   all         862    2.526    2.589    2.613
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    2.373    2.622
hclk_out  hclk_out    2.384    2.635
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      2.497     2.461   +0.037
hclk_out  hclk      2.509     2.466   +0.043
========= ====== ======== ========= ========
