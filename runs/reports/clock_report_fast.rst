Clock insertion delay, fast corner
==================================

Commit e6742bf.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at fast_1p32V_m40C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      1.138    1.258
u_chan0   lclk      1.146    1.266
u_chan0   hclk      1.142    1.262
u_chan1   wclk      1.101    1.217
u_chan1   lclk      1.108    1.225
u_chan1   hclk      1.098    1.214
u_chan2   wclk      1.136    1.255
u_chan2   lclk      1.146    1.266
u_chan2   hclk      1.139    1.259
u_chan3   wclk      1.144    1.265
u_chan3   lclk      1.155    1.276
u_chan3   hclk      1.147    1.267
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    1.645    1.676    1.720
wclk   u_chan0     133    1.676    1.686    1.704
wclk   u_chan1     133    1.635    1.645    1.663
wclk   u_chan2     133    1.673    1.683    1.701
wclk   u_chan3     133    1.683    1.693    1.711
wclk   all         578    1.635    1.677    1.720
lclk   cdr_top    4518    1.596    1.696    1.728
lclk   u_chan0    2070    1.665    1.709    1.721
lclk   u_chan1    2070    1.624    1.667    1.680
lclk   u_chan2    2070    1.665    1.708    1.721
lclk   u_chan3    2070    1.676    1.719    1.731
lclk   all       12798    1.596    1.699    1.731
hclk   cdr_top     157    1.658    1.666    1.688
hclk   u_chan0     175    1.711    1.717    1.720
hclk   u_chan1     175    1.663    1.669    1.672
hclk   u_chan2     175    1.708    1.714    1.717
hclk   u_chan3     175    1.717    1.722    1.725
hclk   all         857    1.658    1.698    1.725
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    1.486    1.643
hclk_out  hclk_out    1.525    1.686
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      1.565     1.618   -0.054
hclk_out  hclk      1.606     1.617   -0.012
========= ====== ======== ========= ========
