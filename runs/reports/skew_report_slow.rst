Inter-clock skew at the crossing endpoints, slow corner
=======================================================

Commit ae5a533.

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
hclk>lclk   one partition          352      0.323      0.172
hclk>lclk   top>top                128      0.268      0.325
hclk>wclk   top>top                  4      0.291      0.232
lclk>hclk   one partition         1568      0.173      0.294
lclk>hclk   top>top                371      0.336      0.268
lclk>wclk   one partition            4      0.100      0.314
lclk>wclk   top>top                 10      0.245      0.307
wclk>hclk   one partition            4      0.092      0.311
wclk>hclk   top>top                  3      0.219      0.306
wclk>lclk   one partition         1416      0.243      0.247
wclk>lclk   top>top                  3      0.213      0.314
=========== =================== ====== ========== ==========

The worst crossing reads 0.336 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7812      0.040      0.039
hclk>hclk   partition>top          292      0.355      0.203
hclk>hclk   top>partition          172      0.231      0.356
hclk>hclk   top>top               2303      0.351      0.368
lclk>lclk   one partition       449828      0.185      0.162
lclk>lclk   partition>top         2356      0.299      0.295
lclk>lclk   top>partition          268      0.280      0.175
lclk>lclk   top>top              17462      0.420      0.401
wclk>wclk   one partition         1880      0.038      0.038
wclk>wclk   top>partition            4      0.290      0.220
wclk>wclk   top>top                130      0.392      0.433
=========== =================== ====== ========== ==========

Enable registers against the clock pin of a clock gate of their own clock,
which belong to the tree and are not held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
lclk>lclk   partition>top           32      0.968     -0.621
lclk>lclk   top>top                160      1.042     -0.669
wclk>wclk   top>top                 12      2.387     -1.675
=========== =================== ====== ========== ==========
