Inter-clock skew at the crossing endpoints, typ corner
======================================================

Commit 604c3e1.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at typ_1p20V_25C, with 5% derates early and late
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
hclk>lclk   one partition          352      0.173      0.126
hclk>lclk   top>top                124      0.209      0.155
hclk>wclk   top>top                  4      0.204      0.142
lclk>hclk   one partition         1568      0.122      0.141
lclk>hclk   top>top                368      0.228      0.178
lclk>wclk   one partition            4      0.176      0.062
lclk>wclk   top>top                 10      0.208      0.133
wclk>hclk   one partition            4      0.127      0.114
wclk>hclk   top>top                  2      0.176      0.270
wclk>lclk   one partition         1416      0.119      0.181
wclk>lclk   top>top                  4      0.297      0.244
=========== =================== ====== ========== ==========

The worst crossing reads 0.297 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7796      0.024      0.024
hclk>hclk   partition>top          292      0.179      0.164
hclk>hclk   top>partition          172      0.165      0.179
hclk>hclk   top>top               2210      0.193      0.183
lclk>lclk   one partition       448100      0.128      0.113
lclk>lclk   partition>top         5684      0.125      0.179
lclk>lclk   top>partition          268      0.181      0.144
lclk>lclk   top>top              34048      0.274      0.267
wclk>wclk   one partition         1868      0.039      0.048
wclk>wclk   top>partition            4      0.199      0.061
wclk>wclk   top>top                131      0.246      0.332
=========== =================== ====== ========== ==========

Enable registers against the clock pin of their own clock gate, which are not
held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
wclk>wclk   top>top                 12      1.363     -0.901
=========== =================== ====== ========== ==========
