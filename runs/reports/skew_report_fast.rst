Inter-clock skew at the crossing endpoints, fast corner
=======================================================

Commit e6742bf.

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
hclk>lclk   one partition          352      0.104      0.068
hclk>lclk   top>top                125      0.111      0.098
hclk>wclk   top>top                  4      0.099      0.076
lclk>hclk   one partition         1568      0.071      0.083
lclk>hclk   top>top                368      0.141      0.123
lclk>wclk   one partition            4      0.096      0.029
lclk>wclk   top>top                 10      0.103      0.167
wclk>hclk   one partition            4      0.063      0.073
wclk>hclk   top>top                  3      0.137      0.116
wclk>lclk   one partition         1416      0.067      0.104
wclk>lclk   top>top                  3      0.106      0.097
=========== =================== ====== ========== ==========

The worst crossing reads 0.167 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7796      0.019      0.019
hclk>hclk   partition>top          292      0.153      0.102
hclk>hclk   top>partition          172      0.101      0.157
hclk>hclk   top>top               2207      0.097      0.109
lclk>lclk   one partition       448100      0.079      0.075
lclk>lclk   partition>top         5684      0.081      0.118
lclk>lclk   top>partition          268      0.102      0.089
lclk>lclk   top>top              34049      0.181      0.180
wclk>wclk   one partition         1868      0.028      0.037
wclk>wclk   top>partition            4      0.064      0.054
wclk>wclk   top>top                126      0.139      0.170
=========== =================== ====== ========== ==========

Enable registers against the clock pin of their own clock gate, which are not
held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
wclk>wclk   top>top                 12      0.871     -0.545
=========== =================== ====== ========== ==========
