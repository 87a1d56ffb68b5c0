Inter-clock skew at the crossing endpoints, fast corner
=======================================================

Commit 0914d03.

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
hclk>lclk   one partition          352      0.136      0.073
hclk>lclk   top>top                161      0.163      0.100
hclk>wclk   top>top                  4      0.159      0.059
lclk>hclk   one partition         1568      0.071      0.128
lclk>hclk   top>top                370      0.100      0.164
lclk>wclk   one partition            4      0.141      0.009
lclk>wclk   top>top                 11      0.140      0.085
wclk>hclk   one partition            4      0.009      0.148
wclk>hclk   top>top                  4      0.095      0.141
wclk>lclk   one partition         1416      0.033      0.155
wclk>lclk   top>top                  3      0.113      0.112
=========== =================== ====== ========== ==========

The worst crossing reads 0.164 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7796      0.020      0.021
hclk>hclk   partition>top          292      0.104      0.134
hclk>hclk   top>partition          172      0.139      0.114
hclk>hclk   top>top               2305      0.169      0.106
lclk>lclk   one partition       448100      0.068      0.067
lclk>lclk   partition>top         2356      0.119      0.157
lclk>lclk   top>partition          268      0.120      0.081
lclk>lclk   top>top              17419      0.184      0.182
wclk>wclk   one partition         1868      0.028      0.037
wclk>wclk   top>partition            4      0.118      0.016
wclk>wclk   top>top                127      0.147      0.173
=========== =================== ====== ========== ==========

Enable registers against the clock pin of a clock gate, of the gate's own
clock or another, which are not held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>lclk   top>top                 32      0.492     -0.295
lclk>lclk   partition>top           32      0.443     -0.292
lclk>lclk   top>top                128      0.465     -0.315
wclk>wclk   top>top                 12      0.994     -0.676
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
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[0].u_gate.u_cell/GATE hclk>lclk       9.158      1.324      0.492    -0.300
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[1].u_gate.u_cell/GATE hclk>lclk       9.042      1.412      0.492    -0.300
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[2].u_gate.u_cell/GATE hclk>lclk       9.094      1.383      0.492    -0.300
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[3].u_gate.u_cell/GATE hclk>lclk       9.006      1.426      0.492    -0.300
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[4].u_gate.u_cell/GATE hclk>lclk       9.139      1.329      0.492    -0.300
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[5].u_gate.u_cell/GATE hclk>lclk       9.037      1.413      0.492    -0.300
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[6].u_gate.u_cell/GATE hclk>lclk       9.092      1.384      0.492    -0.300
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[7].u_gate.u_cell/GATE hclk>lclk       9.006      1.426      0.492    -0.300
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[0].u_gate.u_cell/GATE hclk>lclk       9.265      1.240      0.487    -0.295
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[1].u_gate.u_cell/GATE hclk>lclk       9.137      1.332      0.488    -0.295
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[2].u_gate.u_cell/GATE hclk>lclk       9.204      1.299      0.488    -0.295
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[3].u_gate.u_cell/GATE hclk>lclk       9.097      1.349      0.488    -0.296
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[4].u_gate.u_cell/GATE hclk>lclk       9.269      1.239      0.487    -0.295
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[5].u_gate.u_cell/GATE hclk>lclk       9.143      1.331      0.488    -0.296
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[6].u_gate.u_cell/GATE hclk>lclk       9.197      1.302      0.488    -0.295
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[7].u_gate.u_cell/GATE hclk>lclk       9.104      1.346      0.488    -0.296
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[0].u_gate.u_cell/GATE hclk>lclk       9.823      0.812      0.455    -0.303
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[1].u_gate.u_cell/GATE hclk>lclk       9.765      0.871      0.454    -0.303
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[2].u_gate.u_cell/GATE hclk>lclk       9.779      0.857      0.454    -0.303
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[3].u_gate.u_cell/GATE hclk>lclk       9.648      0.955      0.455    -0.304
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[4].u_gate.u_cell/GATE hclk>lclk       9.835      0.809      0.455    -0.304
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[5].u_gate.u_cell/GATE hclk>lclk       9.743      0.878      0.455    -0.304
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[6].u_gate.u_cell/GATE hclk>lclk       9.779      0.858      0.455    -0.304
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[7].u_gate.u_cell/GATE hclk>lclk       9.652      0.953      0.455    -0.304
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[0].u_gate.u_cell/GATE hclk>lclk       9.803      0.864      0.486    -0.363
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[1].u_gate.u_cell/GATE hclk>lclk       9.690      0.952      0.486    -0.363
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[2].u_gate.u_cell/GATE hclk>lclk       9.790      0.874      0.486    -0.363
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[3].u_gate.u_cell/GATE hclk>lclk       9.643      0.971      0.487    -0.364
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[4].u_gate.u_cell/GATE hclk>lclk       9.803      0.863      0.486    -0.363
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[5].u_gate.u_cell/GATE hclk>lclk       9.681      0.955      0.486    -0.363
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[6].u_gate.u_cell/GATE hclk>lclk       9.780      0.877      0.487    -0.364
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[7].u_gate.u_cell/GATE hclk>lclk       9.638      0.972      0.487    -0.363
================================ ====================================== ========= =========== ========== ========== =========
