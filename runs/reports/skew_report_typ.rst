Inter-clock skew at the crossing endpoints, typ corner
======================================================

Commit b5997bc.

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
hclk>lclk   one partition          352      0.171      0.138
hclk>lclk   top>top                129      0.187      0.260
hclk>wclk   top>top                  3      0.165      0.096
lclk>hclk   one partition         1568      0.137      0.128
lclk>hclk   top>top                370      0.290      0.167
lclk>wclk   one partition            4      0.107      0.119
lclk>wclk   top>top                 11      0.264      0.145
wclk>hclk   one partition            4      0.103      0.124
wclk>hclk   top>top                  3      0.211      0.154
wclk>lclk   one partition         1416      0.120      0.147
wclk>lclk   top>top                  3      0.259      0.248
=========== =================== ====== ========== ==========

The worst crossing reads 0.290 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7812      0.023      0.022
hclk>hclk   partition>top          292      0.213      0.124
hclk>hclk   top>partition          172      0.125      0.214
hclk>hclk   top>top               2303      0.232      0.193
lclk>lclk   one partition       444932      0.136      0.138
lclk>lclk   partition>top         2356      0.235      0.183
lclk>lclk   top>partition          268      0.078      0.160
lclk>lclk   top>top              17460      0.329      0.353
wclk>wclk   one partition         1860      0.052      0.052
wclk>wclk   top>partition            4      0.102      0.119
wclk>wclk   top>top                129      0.216      0.219
=========== =================== ====== ========== ==========

Enable registers against the clock pin of a clock gate of their own clock,
which belong to the tree and are not held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
lclk>lclk   partition>top           32      0.646     -0.434
lclk>lclk   top>top                160      0.605     -0.395
wclk>wclk   top>top                 12      1.389     -0.967
=========== =================== ====== ========== ==========
