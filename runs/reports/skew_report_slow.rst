Inter-clock skew at the crossing endpoints, slow corner
=======================================================

Commit e6742bf.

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
hclk>lclk   one partition          352      0.219      0.181
hclk>lclk   top>top                125      0.245      0.220
hclk>wclk   top>top                  4      0.237      0.182
lclk>hclk   one partition         1568      0.173      0.178
lclk>hclk   top>top                368      0.323      0.253
lclk>wclk   one partition            4      0.213      0.076
lclk>wclk   top>top                 10      0.262      0.388
wclk>hclk   one partition            4      0.096      0.221
wclk>hclk   top>top                  3      0.353      0.209
wclk>lclk   one partition         1416      0.116      0.273
wclk>lclk   top>top                  3      0.263      0.210
=========== =================== ====== ========== ==========

The worst crossing reads 0.388 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7796      0.035      0.034
hclk>hclk   partition>top          292      0.344      0.237
hclk>hclk   top>partition          172      0.237      0.346
hclk>hclk   top>top               2207      0.233      0.243
lclk>lclk   one partition       448100      0.205      0.170
lclk>lclk   partition>top         5684      0.190      0.288
lclk>lclk   top>partition          268      0.261      0.210
lclk>lclk   top>top              34049      0.406      0.400
wclk>wclk   one partition         1868      0.058      0.068
wclk>wclk   top>partition            4      0.197      0.095
wclk>wclk   top>top                126      0.298      0.329
=========== =================== ====== ========== ==========

Enable registers against the clock pin of their own clock gate, which are not
held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
wclk>wclk   top>top                 12      2.053     -1.275
=========== =================== ====== ========== ==========
