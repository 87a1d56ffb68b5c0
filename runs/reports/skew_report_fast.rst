Inter-clock skew at the crossing endpoints, fast corner
=======================================================

Commit ae5a533.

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
hclk>lclk   one partition          352      0.124      0.090
hclk>lclk   top>top                128      0.106      0.158
hclk>wclk   top>top                  4      0.126      0.099
lclk>hclk   one partition         1568      0.092      0.106
lclk>hclk   top>top                371      0.157      0.127
lclk>wclk   one partition            4      0.077      0.093
lclk>wclk   top>top                 10      0.120      0.119
wclk>hclk   one partition            4      0.042      0.127
wclk>hclk   top>top                  3      0.087      0.163
wclk>lclk   one partition         1416      0.075      0.125
wclk>lclk   top>top                  3      0.105      0.159
=========== =================== ====== ========== ==========

The worst crossing reads 0.163 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7812      0.018      0.019
hclk>hclk   partition>top          292      0.151      0.097
hclk>hclk   top>partition          172      0.099      0.153
hclk>hclk   top>top               2303      0.148      0.161
lclk>lclk   one partition       449828      0.084      0.073
lclk>lclk   partition>top         2356      0.147      0.107
lclk>lclk   top>partition          268      0.113      0.088
lclk>lclk   top>top              17462      0.217      0.185
wclk>wclk   one partition         1880      0.022      0.023
wclk>wclk   top>partition            4      0.144      0.069
wclk>wclk   top>top                130      0.200      0.215
=========== =================== ====== ========== ==========

Enable registers against the clock pin of a clock gate of their own clock,
which belong to the tree and are not held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
lclk>lclk   partition>top           32      0.431     -0.281
lclk>lclk   top>top                160      0.448     -0.296
wclk>wclk   top>top                 12      1.019     -0.717
=========== =================== ====== ========== ==========
