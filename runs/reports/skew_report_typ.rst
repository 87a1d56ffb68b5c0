Inter-clock skew at the crossing endpoints, typ corner
======================================================

Commit ae5a533.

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
hclk>lclk   one partition          352      0.187      0.128
hclk>lclk   top>top                128      0.191      0.217
hclk>wclk   top>top                  4      0.214      0.147
lclk>hclk   one partition         1568      0.129      0.166
lclk>hclk   top>top                371      0.216      0.171
lclk>wclk   one partition            4      0.113      0.148
lclk>wclk   top>top                 10      0.195      0.153
wclk>hclk   one partition            4      0.094      0.160
wclk>hclk   top>top                  3      0.151      0.216
wclk>lclk   one partition         1416      0.137      0.167
wclk>lclk   top>top                  3      0.162      0.219
=========== =================== ====== ========== ==========

The worst crossing reads 0.219 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7812      0.026      0.025
hclk>hclk   partition>top          292      0.223      0.134
hclk>hclk   top>partition          172      0.146      0.224
hclk>hclk   top>top               2303      0.251      0.234
lclk>lclk   one partition       449828      0.121      0.106
lclk>lclk   partition>top         2356      0.199      0.172
lclk>lclk   top>partition          268      0.165      0.125
lclk>lclk   top>top              17462      0.284      0.255
wclk>wclk   one partition         1880      0.027      0.030
wclk>wclk   top>partition            4      0.188      0.130
wclk>wclk   top>top                130      0.268      0.292
=========== =================== ====== ========== ==========

Enable registers against the clock pin of a clock gate of their own clock,
which belong to the tree and are not held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
lclk>lclk   partition>top           32      0.625     -0.406
lclk>lclk   top>top                160      0.656     -0.428
wclk>wclk   top>top                 12      1.497     -1.051
=========== =================== ====== ========== ==========
