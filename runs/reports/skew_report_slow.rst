Inter-clock skew at the crossing endpoints, slow corner
=======================================================

Commit 0914d03.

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
hclk>lclk   one partition          352      0.293      0.203
hclk>lclk   top>top                161      0.365      0.224
hclk>wclk   top>top                  4      0.395      0.128
lclk>hclk   one partition         1568      0.210      0.282
lclk>hclk   top>top                370      0.219      0.361
lclk>wclk   one partition            4      0.284      0.080
lclk>wclk   top>top                 11      0.300      0.211
wclk>hclk   one partition            4      0.004      0.371
wclk>hclk   top>top                  4      0.265      0.263
wclk>lclk   one partition         1416      0.094      0.355
wclk>lclk   top>top                  3      0.325      0.196
=========== =================== ====== ========== ==========

The worst crossing reads 0.395 ns, within the limit.
No crossing register pair at the levels top>partition, partition>top, partition>partition.

Skew within each clock, on the same register pairs and in the same way:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>hclk   one partition         7796      0.038      0.037
hclk>hclk   partition>top          292      0.244      0.297
hclk>hclk   top>partition          172      0.303      0.271
hclk>hclk   top>top               2305      0.391      0.258
lclk>lclk   one partition       448100      0.167      0.143
lclk>lclk   partition>top         2356      0.293      0.353
lclk>lclk   top>partition          268      0.251      0.205
lclk>lclk   top>top              17419      0.430      0.425
wclk>wclk   one partition         1868      0.054      0.072
wclk>wclk   top>partition            4      0.260      0.066
wclk>wclk   top>top                127      0.406      0.395
=========== =================== ====== ========== ==========

Enable registers against the clock pin of a clock gate, of the gate's own
clock or another, which are not held to the limit:

=========== =================== ====== ========== ==========
Clocks      Levels               Paths Setup (ns)  Hold (ns)
=========== =================== ====== ========== ==========
hclk>lclk   top>top                 32      1.134     -0.678
lclk>lclk   partition>top           32      1.069     -0.703
lclk>lclk   top>top                128      1.051     -0.715
wclk>wclk   top>top                 12      2.313     -1.581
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
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[0].u_gate.u_cell/GATE hclk>lclk       5.958      3.643      1.134    -0.696
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[1].u_gate.u_cell/GATE hclk>lclk       5.691      3.860      1.134    -0.697
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[2].u_gate.u_cell/GATE hclk>lclk       5.814      3.789      1.134    -0.697
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[3].u_gate.u_cell/GATE hclk>lclk       5.595      3.893      1.134    -0.697
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[4].u_gate.u_cell/GATE hclk>lclk       5.893      3.658      1.134    -0.697
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[5].u_gate.u_cell/GATE hclk>lclk       5.675      3.865      1.134    -0.696
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[6].u_gate.u_cell/GATE hclk>lclk       5.807      3.792      1.134    -0.697
u_ahb.log_select[0]$_SDFFE_PP1P_ u_queue0.g_entry[7].u_gate.u_cell/GATE hclk>lclk       5.595      3.893      1.134    -0.696
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[0].u_gate.u_cell/GATE hclk>lclk       6.214      3.441      1.118    -0.678
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[1].u_gate.u_cell/GATE hclk>lclk       5.904      3.673      1.118    -0.678
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[2].u_gate.u_cell/GATE hclk>lclk       6.076      3.590      1.118    -0.678
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[3].u_gate.u_cell/GATE hclk>lclk       5.790      3.713      1.119    -0.679
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[4].u_gate.u_cell/GATE hclk>lclk       6.231      3.436      1.118    -0.678
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[5].u_gate.u_cell/GATE hclk>lclk       5.925      3.667      1.119    -0.679
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[6].u_gate.u_cell/GATE hclk>lclk       6.051      3.600      1.118    -0.678
u_ahb.log_select[1]$_SDFFE_PP1P_ u_queue1.g_entry[7].u_gate.u_cell/GATE hclk>lclk       5.818      3.704      1.119    -0.679
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[0].u_gate.u_cell/GATE hclk>lclk       7.852      2.154      1.035    -0.684
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[1].u_gate.u_cell/GATE hclk>lclk       7.725      2.303      1.035    -0.684
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[2].u_gate.u_cell/GATE hclk>lclk       7.758      2.266      1.035    -0.684
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[3].u_gate.u_cell/GATE hclk>lclk       7.437      2.509      1.036    -0.685
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[4].u_gate.u_cell/GATE hclk>lclk       7.892      2.143      1.035    -0.684
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[5].u_gate.u_cell/GATE hclk>lclk       7.647      2.324      1.036    -0.684
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[6].u_gate.u_cell/GATE hclk>lclk       7.757      2.266      1.035    -0.684
u_ahb.log_select[2]$_SDFFE_PP1P_ u_queue2.g_entry[7].u_gate.u_cell/GATE hclk>lclk       7.449      2.505      1.035    -0.684
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[0].u_gate.u_cell/GATE hclk>lclk       7.812      2.269      1.110    -0.820
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[1].u_gate.u_cell/GATE hclk>lclk       7.548      2.489      1.110    -0.820
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[2].u_gate.u_cell/GATE hclk>lclk       7.764      2.291      1.110    -0.820
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[3].u_gate.u_cell/GATE hclk>lclk       7.419      2.533      1.111    -0.821
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[4].u_gate.u_cell/GATE hclk>lclk       7.812      2.265      1.110    -0.820
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[5].u_gate.u_cell/GATE hclk>lclk       7.518      2.498      1.110    -0.820
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[6].u_gate.u_cell/GATE hclk>lclk       7.729      2.300      1.110    -0.821
u_ahb.log_select[3]$_SDFFE_PP1P_ u_queue3.g_entry[7].u_gate.u_cell/GATE hclk>lclk       7.392      2.539      1.110    -0.820
================================ ====================================== ========= =========== ========== ========== =========
