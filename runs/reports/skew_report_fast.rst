Inter-clock skew at the crossing endpoints, fast corner
=======================================================

Commit f00a73b.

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
hclk>lclk   one partition          352      0.107      0.097
hclk>lclk   top>top                124      0.068      0.208
hclk>wclk   top>top                  4      0.121      0.079
lclk>hclk   one partition         1568      0.105      0.088
lclk>hclk   top>top                368      0.211      0.086
lclk>wclk   one partition            4      0.101      0.111
lclk>wclk   top>top                 10      0.157      0.093
wclk>hclk   one partition            4      0.148      0.103
wclk>hclk   top>top                  3      0.127      0.129
wclk>lclk   one partition         1416      0.147      0.119
wclk>lclk   top>top                  3      0.093      0.172
=========== =================== ====== ========== ==========

The worst crossing reads 0.211 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7792      0.018      0.018
hclk>hclk   partition>top          292      0.140      0.114
hclk>hclk   top>partition          172      0.118      0.139
hclk>hclk   top>top               2207      0.157      0.158
lclk>lclk   one partition       448020      0.086      0.066
lclk>lclk   partition>top         5684      0.062      0.228
lclk>lclk   top>partition          268      0.195      0.060
lclk>lclk   top>top              34063      0.224      0.219
wclk>wclk   one partition         1884      0.036      0.033
wclk>wclk   top>partition            4      0.159      0.064
wclk>wclk   top>top                130      0.194      0.219
=========== =================== ====== ========== ==========

Enable registers against the clock pin of their own clock gate, which are not
held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
wclk>wclk   top>top                 12      1.050     -0.720
=========== =================== ====== ========== ==========
