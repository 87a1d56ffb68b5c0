Clock insertion delay, slow corner
==================================

Commit 604c3e1.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at slow_1p08V_125C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      2.625    2.901
u_chan0   lclk      2.658    2.938
u_chan0   hclk      2.637    2.914
u_chan1   wclk      2.642    2.920
u_chan1   lclk      2.651    2.930
u_chan1   hclk      2.659    2.939
u_chan2   wclk      2.666    2.947
u_chan2   lclk      2.651    2.930
u_chan2   hclk      2.678    2.960
u_chan3   wclk      2.619    2.894
u_chan3   lclk      2.593    2.866
u_chan3   hclk      2.608    2.882
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    3.844    3.954    4.098
wclk   u_chan0     133    3.853    3.867    3.895
wclk   u_chan1     133    3.876    3.890    3.918
wclk   u_chan2     133    3.902    3.916    3.944
wclk   u_chan3     133    3.850    3.864    3.892
wclk   all         578    3.844    3.890    4.098
lclk   cdr_top    4518    3.848    3.959    4.078
lclk   u_chan0    2070    3.851    3.964    3.999
lclk   u_chan1    2070    3.842    3.955    3.990
lclk   u_chan2    2070    3.843    3.956    3.990
lclk   u_chan3    2070    3.780    3.893    3.928
lclk   all       12798    3.780    3.948    4.078
hclk   cdr_top     157    3.888    3.972    4.047
hclk   u_chan0     175    3.960    3.965    3.968
hclk   u_chan1     175    3.985    3.990    3.993
hclk   u_chan2     175    4.006    4.012    4.014
hclk   u_chan3     175    3.929    3.934    3.937
hclk   all         857    3.888    3.975    4.047
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    3.601    3.980
hclk_out  hclk_out    3.578    3.954
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      3.790     3.760   +0.030
hclk_out  hclk      3.766     3.785   -0.019
========= ====== ======== ========= ========
