Clock insertion delay, slow corner
==================================

Commit ae5a533.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at slow_1p08V_125C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      2.664    2.944
u_chan0   lclk      2.717    3.003
u_chan0   hclk      2.693    2.976
u_chan1   wclk      2.709    2.994
u_chan1   lclk      2.750    3.040
u_chan1   hclk      2.707    2.992
u_chan2   wclk      2.633    2.910
u_chan2   lclk      2.722    3.009
u_chan2   hclk      2.676    2.957
u_chan3   wclk      2.661    2.941
u_chan3   lclk      2.707    2.992
u_chan3   hclk      2.692    2.976
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    4.073    4.140    4.247
wclk   u_chan0     133    4.128    4.134    4.156
wclk   u_chan1     133    4.179    4.186    4.208
wclk   u_chan2     133    4.091    4.098    4.120
wclk   u_chan3     133    4.125    4.132    4.154
wclk   all         578    4.073    4.138    4.247
lclk   cdr_top    4525    3.974    4.162    4.264
lclk   u_chan0    2073    4.029    4.128    4.156
lclk   u_chan1    2073    4.069    4.167    4.196
lclk   u_chan2    2073    4.036    4.135    4.163
lclk   u_chan3    2073    4.019    4.117    4.146
lclk   all       12817    3.974    4.146    4.264
hclk   cdr_top     162    4.106    4.124    4.244
hclk   u_chan0     175    4.184    4.191    4.195
hclk   u_chan1     175    4.199    4.207    4.211
hclk   u_chan2     175    4.165    4.173    4.177
hclk   u_chan3     175    4.184    4.191    4.195
hclk   all         862    4.106    4.178    4.244
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    3.737    4.131
hclk_out  hclk_out    3.810    4.211
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      3.934     3.948   -0.014
hclk_out  hclk      4.010     3.979   +0.032
========= ====== ======== ========= ========
