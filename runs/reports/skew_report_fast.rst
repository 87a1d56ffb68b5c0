Inter-clock skew at the crossing endpoints, fast corner
=======================================================

Commit 765848b.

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
hclk>lclk   one partition          352      0.119      0.077
hclk>lclk   top>top                160      0.105      0.155
hclk>wclk   top>top                  5      0.118      0.073
lclk>hclk   one partition         1568      0.080      0.098
lclk>hclk   top>top                372      0.157      0.106
lclk>wclk   one partition            4      0.141      0.016
lclk>wclk   top>top                  9      0.158      0.127
wclk>hclk   one partition            4      0.104      0.058
wclk>hclk   top>top                  3      0.141      0.101
wclk>lclk   one partition         1416      0.086      0.113
wclk>lclk   top>top                  3      0.103      0.141
=========== =================== ====== ========== ==========

The worst crossing reads 0.158 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7796      0.019      0.019
hclk>hclk   partition>top          292      0.146      0.101
hclk>hclk   top>partition          172      0.102      0.144
hclk>hclk   top>top               2306      0.103      0.164
lclk>lclk   one partition       448100      0.079      0.075
lclk>lclk   partition>top         2356      0.140      0.101
lclk>lclk   top>partition          268      0.102      0.114
lclk>lclk   top>top              17423      0.206      0.197
wclk>wclk   one partition         1868      0.028      0.037
wclk>wclk   top>partition            4      0.086      0.054
wclk>wclk   top>top                130      0.151      0.140
=========== =================== ====== ========== ==========

Enable registers against the clock pin of a clock gate, of the gate's own
clock or another, which are not held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>lclk   top>top                 32      0.468     -0.271
lclk>lclk   partition>top           32      0.426     -0.321
lclk>lclk   top>top                128      0.453     -0.286
wclk>wclk   top>top                 12      0.943     -0.664
=========== =================== ====== ========== ==========
