Clock insertion delay, slow corner
==================================

Commit e6742bf.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at slow_1p08V_125C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      2.494    2.756
u_chan0   lclk      2.512    2.777
u_chan0   hclk      2.508    2.772
u_chan1   wclk      2.400    2.653
u_chan1   lclk      2.419    2.674
u_chan1   hclk      2.397    2.649
u_chan2   wclk      2.488    2.750
u_chan2   lclk      2.513    2.778
u_chan2   hclk      2.500    2.764
u_chan3   wclk      2.512    2.777
u_chan3   lclk      2.546    2.814
u_chan3   hclk      2.525    2.790
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    3.695    3.760    3.839
wclk   u_chan0     133    3.710    3.725    3.752
wclk   u_chan1     133    3.608    3.622    3.650
wclk   u_chan2     133    3.704    3.718    3.746
wclk   u_chan3     133    3.733    3.747    3.775
wclk   all         578    3.608    3.707    3.839
lclk   cdr_top    4518    3.570    3.791    3.867
lclk   u_chan0    2070    3.693    3.806    3.840
lclk   u_chan1    2070    3.589    3.702    3.737
lclk   u_chan2    2070    3.692    3.805    3.840
lclk   u_chan3    2070    3.730    3.843    3.877
lclk   all       12798    3.570    3.790    3.877
hclk   cdr_top     157    3.701    3.712    3.802
hclk   u_chan0     175    3.819    3.824    3.827
hclk   u_chan1     175    3.696    3.701    3.704
hclk   u_chan2     175    3.809    3.815    3.817
hclk   u_chan3     175    3.837    3.842    3.845
hclk   all         857    3.696    3.780    3.845
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    3.373    3.728
hclk_out  hclk_out    3.432    3.793
========= ======== ======== ========

Each forwarded clock at its pin against its clock's mean arrival at the
registers and SRAMs of both levels, both midway between early and late, so
that the derates cancel. The limit is 0.1 ns either way.

========= ====== ======== ========= ========
Port      Clock       Pin Registers   Offset
========= ====== ======== ========= ========
lclk_out  lclk      3.551     3.609   -0.058
hclk_out  hclk      3.613     3.600   +0.013
========= ====== ======== ========= ========
