Inter-clock skew at the crossing endpoints, slow corner
=======================================================

Commit b5997bc.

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
hclk>lclk   one partition          352      0.281      0.215
hclk>lclk   top>top                129      0.263      0.398
hclk>wclk   top>top                  3      0.218      0.160
lclk>hclk   one partition         1568      0.216      0.222
lclk>hclk   top>top                370      0.434      0.266
lclk>wclk   one partition            4      0.091      0.265
lclk>wclk   top>top                 11      0.354      0.235
wclk>hclk   one partition            4      0.090      0.267
wclk>hclk   top>top                  3      0.290      0.250
wclk>lclk   one partition         1416      0.202      0.210
wclk>lclk   top>top                  3      0.371      0.366
=========== =================== ====== ========== ==========

The worst crossing reads 0.434 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7812      0.037      0.035
hclk>hclk   partition>top          292      0.340      0.185
hclk>hclk   top>partition          172      0.187      0.341
hclk>hclk   top>top               2303      0.334      0.312
lclk>lclk   one partition       444932      0.225      0.219
lclk>lclk   partition>top         2356      0.389      0.288
lclk>lclk   top>partition          268      0.127      0.264
lclk>lclk   top>top              17460      0.524      0.552
wclk>wclk   one partition         1860      0.065      0.058
wclk>wclk   top>partition            4      0.164      0.192
wclk>wclk   top>top                129      0.328      0.339
=========== =================== ====== ========== ==========

Enable registers against the clock pin of a clock gate of their own clock,
which belong to the tree and are not held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
lclk>lclk   partition>top           32      1.026     -0.689
lclk>lclk   top>top                160      0.955     -0.621
wclk>wclk   top>top                 12      2.215     -1.536
=========== =================== ====== ========== ==========
