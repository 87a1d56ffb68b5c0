Inter-clock skew at the crossing endpoints, typ corner
======================================================

Commit 0914d03.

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
hclk>lclk   one partition          352      0.187      0.116
hclk>lclk   top>top                161      0.229      0.146
hclk>wclk   top>top                  4      0.270      0.086
lclk>hclk   one partition         1568      0.121      0.176
lclk>hclk   top>top                370      0.147      0.228
lclk>wclk   one partition            4      0.220      0.009
lclk>wclk   top>top                 11      0.227      0.102
wclk>hclk   one partition            4      0.041      0.195
wclk>hclk   top>top                  4      0.166      0.187
wclk>lclk   one partition         1416      0.057      0.226
wclk>lclk   top>top                  3      0.186      0.150
=========== =================== ====== ========== ==========

The worst crossing reads 0.270 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7796      0.027      0.027
hclk>hclk   partition>top          292      0.152      0.193
hclk>hclk   top>partition          172      0.198      0.167
hclk>hclk   top>top               2305      0.247      0.160
lclk>lclk   one partition       448100      0.099      0.088
lclk>lclk   partition>top         2356      0.176      0.234
lclk>lclk   top>partition          268      0.159      0.127
lclk>lclk   top>top              17419      0.276      0.274
wclk>wclk   one partition         1868      0.038      0.050
wclk>wclk   top>partition            4      0.165      0.035
wclk>wclk   top>top                127      0.234      0.241
=========== =================== ====== ========== ==========

Enable registers against the clock pin of a clock gate, of the gate's own
clock or another, which are not held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>lclk   top>top                 32      0.717     -0.428
lclk>lclk   partition>top           32      0.665     -0.439
lclk>lclk   top>top                128      0.670     -0.456
wclk>wclk   top>top                 12      1.454     -0.992
=========== =================== ====== ========== ==========

Channel select registers (hclk) against the enable pin of every record queue
entry gate (lclk) that they reach. The slacks are those of the timer's setup
and hold check at the gate's enable pin, on the worst path from the register
and with the clock uncertainty of the constraints. The skew views are those of
the pair, which counts in the gate table above. Every pair must have both
slacks at or above zero. All figures are in ns.

================================ ====================================== ========= =========== ========== ========== =========
Launch register                  Gate enable pin                        Clocks    Setup slack Hold slack Setup skew Hold skew
================================ ====================================== ========= =========== ========== ========== =========
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[0].u_gate.u_cell/GATE hclk>lclk       8.021      2.119      0.716    -0.438
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[1].u_gate.u_cell/GATE hclk>lclk       7.854      2.257      0.717    -0.438
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[2].u_gate.u_cell/GATE hclk>lclk       7.927      2.209      0.717    -0.438
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[3].u_gate.u_cell/GATE hclk>lclk       7.794      2.278      0.717    -0.438
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[4].u_gate.u_cell/GATE hclk>lclk       7.986      2.127      0.717    -0.438
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[5].u_gate.u_cell/GATE hclk>lclk       7.845      2.259      0.717    -0.438
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[6].u_gate.u_cell/GATE hclk>lclk       7.923      2.211      0.717    -0.438
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[7].u_gate.u_cell/GATE hclk>lclk       7.794      2.278      0.717    -0.438
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[0].u_gate.u_cell/GATE hclk>lclk       8.183      1.995      0.708    -0.428
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[1].u_gate.u_cell/GATE hclk>lclk       7.993      2.141      0.708    -0.428
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[2].u_gate.u_cell/GATE hclk>lclk       8.092      2.087      0.708    -0.428
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[3].u_gate.u_cell/GATE hclk>lclk       7.924      2.166      0.709    -0.429
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[4].u_gate.u_cell/GATE hclk>lclk       8.192      1.993      0.708    -0.428
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[5].u_gate.u_cell/GATE hclk>lclk       8.004      2.138      0.709    -0.429
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[6].u_gate.u_cell/GATE hclk>lclk       8.079      2.092      0.708    -0.428
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[7].u_gate.u_cell/GATE hclk>lclk       7.938      2.162      0.709    -0.429
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[0].u_gate.u_cell/GATE hclk>lclk       9.131      1.277      0.657    -0.435
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[1].u_gate.u_cell/GATE hclk>lclk       9.049      1.370      0.657    -0.435
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[2].u_gate.u_cell/GATE hclk>lclk       9.072      1.347      0.657    -0.435
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[3].u_gate.u_cell/GATE hclk>lclk       8.871      1.498      0.657    -0.436
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[4].u_gate.u_cell/GATE hclk>lclk       9.153      1.272      0.657    -0.435
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[5].u_gate.u_cell/GATE hclk>lclk       9.007      1.382      0.657    -0.436
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[6].u_gate.u_cell/GATE hclk>lclk       9.071      1.347      0.657    -0.435
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[7].u_gate.u_cell/GATE hclk>lclk       8.877      1.495      0.657    -0.435
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[0].u_gate.u_cell/GATE hclk>lclk       9.105      1.352      0.702    -0.521
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[1].u_gate.u_cell/GATE hclk>lclk       8.940      1.491      0.702    -0.521
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[2].u_gate.u_cell/GATE hclk>lclk       9.074      1.367      0.703    -0.521
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[3].u_gate.u_cell/GATE hclk>lclk       8.860      1.519      0.704    -0.522
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[4].u_gate.u_cell/GATE hclk>lclk       9.106      1.350      0.703    -0.521
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[5].u_gate.u_cell/GATE hclk>lclk       8.923      1.497      0.703    -0.521
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[6].u_gate.u_cell/GATE hclk>lclk       9.055      1.372      0.703    -0.521
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[7].u_gate.u_cell/GATE hclk>lclk       8.848      1.522      0.703    -0.521
================================ ====================================== ========= =========== ========== ========== =========
