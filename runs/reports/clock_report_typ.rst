Clock insertion delay, typ corner
=================================

Commit e6742bf.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at typ_1p20V_25C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      1.623    1.794
u_chan0   lclk      1.635    1.807
u_chan0   hclk      1.630    1.802
u_chan1   wclk      1.566    1.731
u_chan1   lclk      1.578    1.744
u_chan1   hclk      1.563    1.728
u_chan2   wclk      1.619    1.790
u_chan2   lclk      1.635    1.808
u_chan2   hclk      1.626    1.797
u_chan3   wclk      1.634    1.806
u_chan3   lclk      1.653    1.827
u_chan3   hclk      1.640    1.812
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    2.382    2.417    2.471
wclk   u_chan0     133    2.400    2.412    2.434
wclk   u_chan1     133    2.339    2.351    2.372
wclk   u_chan2     133    2.396    2.408    2.430
wclk   u_chan3     133    2.413    2.425    2.447
wclk   all         578    2.339    2.401    2.471
lclk   cdr_top    4518    2.302    2.444    2.492
lclk   u_chan0    2070    2.390    2.461    2.481
lclk   u_chan1    2070    2.327    2.399    2.419
lclk   u_chan2    2070    2.390    2.461    2.481
lclk   u_chan3    2070    2.410    2.481    2.502
lclk   all       12798    2.302    2.448    2.502
hclk   cdr_top     157    2.388    2.397    2.443
hclk   u_chan0     175    2.460    2.465    2.468
hclk   u_chan1     175    2.386    2.391    2.394
hclk   u_chan2     175    2.455    2.459    2.463
hclk   u_chan3     175    2.470    2.475    2.478
hclk   all         857    2.386    2.438    2.478
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    2.158    2.385
hclk_out  hclk_out    2.206    2.439
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      2.271     2.332   -0.060
hclk_out  hclk      2.322     2.322   +0.000
========= ====== ======== ========= ========
