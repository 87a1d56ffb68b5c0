Inter-clock skew at the crossing endpoints, typ corner
======================================================

Commit e6742bf.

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
hclk>lclk   one partition          352      0.140      0.118
hclk>lclk   top>top                125      0.160      0.141
hclk>wclk   top>top                  4      0.171      0.114
lclk>hclk   one partition         1568      0.114      0.108
lclk>hclk   top>top                368      0.204      0.170
lclk>wclk   one partition            4      0.165      0.020
lclk>wclk   top>top                 10      0.160      0.221
wclk>hclk   one partition            4      0.105      0.096
wclk>hclk   top>top                  3      0.240      0.156
wclk>lclk   one partition         1416      0.083      0.171
wclk>lclk   top>top                  3      0.186      0.134
=========== =================== ====== ========== ==========

The worst crossing reads 0.240 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7796      0.024      0.024
hclk>hclk   partition>top          292      0.216      0.153
hclk>hclk   top>partition          172      0.152      0.220
hclk>hclk   top>top               2207      0.139      0.149
lclk>lclk   one partition       448100      0.128      0.113
lclk>lclk   partition>top         5684      0.121      0.176
lclk>lclk   top>partition          268      0.155      0.136
lclk>lclk   top>top              34049      0.260      0.258
wclk>wclk   one partition         1868      0.039      0.048
wclk>wclk   top>partition            4      0.111      0.063
wclk>wclk   top>top                126      0.196      0.228
=========== =================== ====== ========== ==========

Enable registers against the clock pin of their own clock gate, which are not
held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
wclk>wclk   top>top                 12      1.286     -0.801
=========== =================== ====== ========== ==========
