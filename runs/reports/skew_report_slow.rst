Inter-clock skew at the crossing endpoints, slow corner
=======================================================

Commit 765848b.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at slow_1p08V_125C, with 5% derates early and late
and common-path pessimism removed. The skew of a path is the difference of its
two registers' clock latencies from the wclk pin, each the arrival less the
ideal time of its clock edge. The setup view is the late launch latency less the
early capture latency, the hold view the late capture latency less the early
launch latency, both less the common-path credit. Paths counts the register
pairs: every endpoint that a timed path reaches from the launch clock, with every
register of that clock in its fan-in. The limit is 0.6 ns in either view.

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>lclk   one partition          352      0.257      0.211
hclk>lclk   top>top                160      0.246      0.363
hclk>wclk   top>top                  5      0.273      0.185
lclk>hclk   one partition         1568      0.202      0.216
lclk>hclk   top>top                372      0.366      0.243
lclk>wclk   one partition            4      0.331      0.044
lclk>wclk   top>top                  9      0.333      0.307
wclk>hclk   one partition            4      0.208      0.181
wclk>hclk   top>top                  3      0.353      0.212
wclk>lclk   one partition         1416      0.169      0.290
wclk>lclk   top>top                  3      0.300      0.205
=========== =================== ====== ========== ==========

The worst crossing reads 0.366 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7796      0.035      0.034
hclk>hclk   partition>top          292      0.368      0.177
hclk>hclk   top>partition          172      0.178      0.365
hclk>hclk   top>top               2306      0.215      0.386
lclk>lclk   one partition       448100      0.205      0.170
lclk>lclk   partition>top         2356      0.369      0.218
lclk>lclk   top>partition          268      0.198      0.313
lclk>lclk   top>top              17423      0.420      0.420
wclk>wclk   one partition         1868      0.058      0.068
wclk>wclk   top>partition            4      0.201      0.117
wclk>wclk   top>top                130      0.381      0.354
=========== =================== ====== ========== ==========

Enable registers against the clock pin of a clock gate, of the gate's own
clock or another, which are not held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>lclk   top>top                 32      1.041     -0.599
lclk>lclk   partition>top           32      1.022     -0.771
lclk>lclk   top>top                128      1.030     -0.648
wclk>wclk   top>top                 12      2.208     -1.540
=========== =================== ====== ========== ==========
