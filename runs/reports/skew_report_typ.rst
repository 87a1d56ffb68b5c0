Inter-clock skew at the crossing endpoints, typ corner
======================================================

Commit 765848b.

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
hclk>lclk   one partition          352      0.163      0.134
hclk>lclk   top>top                160      0.182      0.230
hclk>wclk   top>top                  5      0.200      0.116
lclk>hclk   one partition         1568      0.131      0.131
lclk>hclk   top>top                372      0.231      0.149
lclk>wclk   one partition            4      0.233      0.004
lclk>wclk   top>top                  9      0.253      0.191
wclk>hclk   one partition            4      0.169      0.076
wclk>hclk   top>top                  3      0.237      0.121
wclk>lclk   one partition         1416      0.114      0.182
wclk>lclk   top>top                  3      0.172      0.173
=========== =================== ====== ========== ==========

The worst crossing reads 0.253 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7796      0.024      0.024
hclk>hclk   partition>top          292      0.228      0.123
hclk>hclk   top>partition          172      0.124      0.227
hclk>hclk   top>top               2306      0.148      0.243
lclk>lclk   one partition       448100      0.128      0.113
lclk>lclk   partition>top         2356      0.225      0.140
lclk>lclk   top>partition          268      0.120      0.196
lclk>lclk   top>top              17423      0.272      0.269
wclk>wclk   one partition         1868      0.039      0.048
wclk>wclk   top>partition            4      0.119      0.081
wclk>wclk   top>top                130      0.260      0.194
=========== =================== ====== ========== ==========

Enable registers against the clock pin of a clock gate, of the gate's own
clock or another, which are not held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>lclk   top>top                 32      0.668     -0.384
lclk>lclk   partition>top           32      0.645     -0.487
lclk>lclk   top>top                128      0.654     -0.413
wclk>wclk   top>top                 12      1.385     -0.969
=========== =================== ====== ========== ==========
