Clock insertion delay, typ corner
=================================

Commit ae5a533.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at typ_1p20V_25C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      1.725    1.906
u_chan0   lclk      1.759    1.944
u_chan0   hclk      1.743    1.927
u_chan1   wclk      1.754    1.939
u_chan1   lclk      1.784    1.972
u_chan1   hclk      1.755    1.939
u_chan2   wclk      1.706    1.886
u_chan2   lclk      1.762    1.947
u_chan2   hclk      1.733    1.916
u_chan3   wclk      1.723    1.904
u_chan3   lclk      1.753    1.938
u_chan3   hclk      1.742    1.926
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    2.595    2.655    2.725
wclk   u_chan0     133    2.651    2.658    2.672
wclk   u_chan1     133    2.684    2.691    2.705
wclk   u_chan2     133    2.630    2.637    2.650
wclk   u_chan3     133    2.649    2.656    2.669
wclk   all         578    2.595    2.660    2.725
lclk   cdr_top    4525    2.553    2.677    2.750
lclk   u_chan0    2073    2.602    2.666    2.686
lclk   u_chan1    2073    2.631    2.695    2.715
lclk   u_chan2    2073    2.605    2.669    2.690
lclk   u_chan3    2073    2.596    2.659    2.680
lclk   all       12817    2.553    2.674    2.750
hclk   cdr_top     162    2.639    2.652    2.727
hclk   u_chan0     175    2.684    2.689    2.693
hclk   u_chan1     175    2.697    2.702    2.706
hclk   u_chan2     175    2.673    2.678    2.682
hclk   u_chan3     175    2.683    2.688    2.692
hclk   all         862    2.639    2.682    2.727
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    2.389    2.640
hclk_out  hclk_out    2.440    2.697
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      2.515     2.547   -0.032
hclk_out  hclk      2.569     2.555   +0.014
========= ====== ======== ========= ========
