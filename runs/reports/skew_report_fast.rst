Inter-clock skew at the crossing endpoints, fast corner
=======================================================

Commit b5997bc.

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
hclk>lclk   one partition          352      0.115      0.086
hclk>lclk   top>top                129      0.108      0.180
hclk>wclk   top>top                  3      0.092      0.059
lclk>hclk   one partition         1568      0.088      0.083
lclk>hclk   top>top                370      0.201      0.116
lclk>wclk   one partition            4      0.068      0.082
lclk>wclk   top>top                 11      0.165      0.101
wclk>hclk   one partition            4      0.059      0.092
wclk>hclk   top>top                  3      0.125      0.118
wclk>lclk   one partition         1416      0.083      0.107
wclk>lclk   top>top                  3      0.157      0.171
=========== =================== ====== ========== ==========

The worst crossing reads 0.201 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7812      0.016      0.016
hclk>hclk   partition>top          292      0.144      0.092
hclk>hclk   top>partition          172      0.092      0.144
hclk>hclk   top>top               2303      0.130      0.128
lclk>lclk   one partition       444932      0.089      0.089
lclk>lclk   partition>top         2356      0.165      0.115
lclk>lclk   top>partition          268      0.054      0.102
lclk>lclk   top>top              17460      0.237      0.253
wclk>wclk   one partition         1860      0.046      0.046
wclk>wclk   top>partition            4      0.073      0.078
wclk>wclk   top>top                129      0.136      0.153
=========== =================== ====== ========== ==========

Enable registers against the clock pin of a clock gate of their own clock,
which belong to the tree and are not held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
lclk>lclk   partition>top           32      0.435     -0.292
lclk>lclk   top>top                160      0.415     -0.272
wclk>wclk   top>top                 12      0.944     -0.662
=========== =================== ====== ========== ==========
