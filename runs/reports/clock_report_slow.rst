Clock insertion delay, slow corner
==================================

Commit f00a73b.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at slow_1p08V_125C, with 5% derates early and late.
Every figure is the arrival of the clock's rising edge from the wclk pin, early
and late, in ns; lclk and hclk include the path to their leaf gates.

At the partitions' clock pins (the root buffer behind each pin):

========= ====== ======== ========
Partition Clock     Early     Late
========= ====== ======== ========
u_chan0   wclk      2.973    3.286
u_chan0   lclk      2.886    3.190
u_chan0   hclk      2.852    3.152
u_chan1   wclk      2.963    3.275
u_chan1   lclk      2.868    3.170
u_chan1   hclk      2.872    3.174
u_chan2   wclk      2.917    3.224
u_chan2   lclk      2.844    3.144
u_chan2   hclk      2.838    3.137
u_chan3   wclk      3.024    3.343
u_chan3   lclk      2.743    3.031
u_chan3   hclk      2.739    3.028
========= ====== ======== ========

At the registers and SRAMs, late:

====== ======== ====== ======== ======== ========
Clock  Level     Sinks      Min     Mean      Max
====== ======== ====== ======== ======== ========
wclk   cdr_top      46    4.129    4.214    4.330
wclk   u_chan0     133    4.153    4.177    4.185
wclk   u_chan1     133    4.141    4.165    4.173
wclk   u_chan2     133    4.088    4.112    4.120
wclk   u_chan3     133    4.332    4.357    4.365
wclk   all         578    4.088    4.204    4.365
lclk   cdr_top    4518    4.168    4.253    4.439
lclk   u_chan0    2070    4.071    4.182    4.240
lclk   u_chan1    2070    4.049    4.160    4.218
lclk   u_chan2    2070    4.023    4.134    4.191
lclk   u_chan3    2070    3.962    4.074    4.131
lclk   all       12798    3.962    4.178    4.439
hclk   cdr_top     157    4.148    4.160    4.262
hclk   u_chan0     175    4.175    4.179    4.184
hclk   u_chan1     175    4.198    4.202    4.207
hclk   u_chan2     175    4.160    4.164    4.169
hclk   u_chan3     175    4.103    4.108    4.113
hclk   all         857    4.103    4.163    4.262
====== ======== ====== ======== ======== ========

At the forwarded clock ports:

========= ======== ======== ========
Port      Clock       Early     Late
========= ======== ======== ========
lclk_out  lclk_out    4.101    4.533
hclk_out  hclk_out    3.985    4.405
========= ======== ======== ========
