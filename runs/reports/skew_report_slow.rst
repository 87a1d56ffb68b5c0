Inter-clock skew at the crossing endpoints, slow corner
=======================================================

Commit f00a73b.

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
hclk>lclk   one partition          352      0.259      0.224
hclk>lclk   top>top                124      0.192      0.367
hclk>wclk   top>top                  4      0.287      0.170
lclk>hclk   one partition         1568      0.225      0.234
lclk>hclk   top>top                368      0.457      0.223
lclk>wclk   one partition            4      0.153      0.414
lclk>wclk   top>top                 10      0.351      0.217
wclk>hclk   one partition            4      0.414      0.260
wclk>hclk   top>top                  3      0.285      0.294
wclk>lclk   one partition         1416      0.454      0.228
wclk>lclk   top>top                  3      0.253      0.383
=========== =================== ====== ========== ==========

The worst crossing reads 0.457 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7792      0.038      0.038
hclk>hclk   partition>top          292      0.314      0.252
hclk>hclk   top>partition          172      0.252      0.316
hclk>hclk   top>top               2207      0.384      0.330
lclk>lclk   one partition       448020      0.222      0.157
lclk>lclk   partition>top         5684      0.188      0.463
lclk>lclk   top>partition          268      0.383      0.159
lclk>lclk   top>top              34063      0.418      0.448
wclk>wclk   one partition         1884      0.067      0.064
wclk>wclk   top>partition            4      0.333      0.277
wclk>wclk   top>top                130      0.423      0.458
=========== =================== ====== ========== ==========

Enable registers against the clock pin of their own clock gate, which are not
held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
wclk>wclk   top>top                 12      2.459     -1.673
=========== =================== ====== ========== ==========
