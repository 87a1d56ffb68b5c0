Inter-clock skew at the crossing endpoints, slow corner
=======================================================

Commit 604c3e1.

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
hclk>lclk   one partition          352      0.273      0.192
hclk>lclk   top>top                124      0.316      0.246
hclk>wclk   top>top                  4      0.272      0.269
lclk>hclk   one partition         1568      0.184      0.232
lclk>hclk   top>top                368      0.317      0.297
lclk>wclk   one partition            4      0.223      0.153
lclk>wclk   top>top                 10      0.249      0.249
wclk>hclk   one partition            4      0.123      0.255
wclk>hclk   top>top                  2      0.224      0.376
wclk>lclk   one partition         1416      0.178      0.286
wclk>lclk   top>top                  4      0.397      0.350
=========== =================== ====== ========== ==========

The worst crossing reads 0.397 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7796      0.035      0.034
hclk>hclk   partition>top          292      0.268      0.258
hclk>hclk   top>partition          172      0.255      0.271
hclk>hclk   top>top               2210      0.298      0.299
lclk>lclk   one partition       448100      0.205      0.170
lclk>lclk   partition>top         5684      0.216      0.262
lclk>lclk   top>partition          268      0.279      0.240
lclk>lclk   top>top              34048      0.394      0.374
wclk>wclk   one partition         1868      0.058      0.068
wclk>wclk   top>partition            4      0.336      0.088
wclk>wclk   top>top                131      0.347      0.478
=========== =================== ====== ========== ==========

Enable registers against the clock pin of their own clock gate, which are not
held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
wclk>wclk   top>top                 12      2.170     -1.433
=========== =================== ====== ========== ==========
