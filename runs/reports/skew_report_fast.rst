Inter-clock skew at the crossing endpoints, fast corner
=======================================================

Commit 604c3e1.

Written by the flat timing script (make flat-timing) from the flat netlist and
parasitics of both levels at fast_1p32V_m40C, with 5% derates early and late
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
hclk>lclk   one partition          352      0.125      0.075
hclk>lclk   top>top                124      0.131      0.101
hclk>wclk   top>top                  4      0.126      0.113
lclk>hclk   one partition         1568      0.077      0.104
lclk>hclk   top>top                368      0.171      0.133
lclk>wclk   one partition            4      0.102      0.056
lclk>wclk   top>top                 10      0.144      0.110
wclk>hclk   one partition            4      0.076      0.087
wclk>hclk   top>top                  2      0.105      0.194
wclk>lclk   one partition         1416      0.089      0.113
wclk>lclk   top>top                  4      0.202      0.168
=========== =================== ====== ========== ==========

The worst crossing reads 0.202 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7796      0.019      0.019
hclk>hclk   partition>top          292      0.134      0.109
hclk>hclk   top>partition          172      0.111      0.133
hclk>hclk   top>top               2210      0.136      0.128
lclk>lclk   one partition       448100      0.079      0.075
lclk>lclk   partition>top         5684      0.080      0.131
lclk>lclk   top>partition          268      0.126      0.089
lclk>lclk   top>top              34048      0.207      0.207
wclk>wclk   one partition         1868      0.028      0.037
wclk>wclk   top>partition            4      0.127      0.046
wclk>wclk   top>top                131      0.180      0.244
=========== =================== ====== ========== ==========

Enable registers against the clock pin of their own clock gate, which are not
held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
wclk>wclk   top>top                 12      0.925     -0.615
=========== =================== ====== ========== ==========
