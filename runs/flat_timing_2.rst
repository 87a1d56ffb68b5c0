Flat timing: skew at the crossing endpoints
===========================================

The first flat timing run read 3.24 ns of skew between clocks and 2.50 ns within
wclk at the slow corner, while the sink spreads were 0.46, 0.34 and 0.21 ns. We
took the netlists and parasitics that the sign-off runs of both levels wrote from
a build of commit c155e99, read the worst path of every clock pair in full with
its clock paths expanded, and found three faults in the measurement. The trees
were not at fault. The script now measures the skew from the registers' clock
latencies and checks itself against the timer on every path it reads.

Cause
-----

The timer's skew of a path end removes a generated clock's source latency from
the launch latency but keeps it in the capture latency. For lclk and hclk that
latency is the whole path from the wclk pin through the trunk, the H-tree and
the leaf gate, 2.37 to 2.67 ns at the slow corner. Every path launched by lclk
or hclk therefore read about that much too large. The worst hclk to lclk hold
path inside ``u_chan0`` shows it (slow corner, lines taken from the full report
with expanded clock paths)::

   0.0000    0.0000   clock hclk (rise edge)
   0.1467    2.3702 ^ u_leaf0.u_gate_h.u_cell/GCLK (sg13g2_slgcp_1)
   0.0017    4.0907 ^ u_chan0/u_regs.min_care_reg[5]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
   ...
   0.0000    0.0000   clock lclk (rise edge)
   0.1672    2.6248 ^ u_leaf0.u_gate_l.u_cell/GCLK (sg13g2_slgcp_1)
   0.0032    4.6157 ^ u_chan0/u_regs.min_care[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.2340    4.3817   clock reconvergence pessimism

The capture register sees lclk 4.616 ns after its edge and the launch register
sees hclk 4.091 ns after its edge, and the two clock paths share the tree down
to ``u_leaf0_wclk``, which is worth 0.234 ns of credit. The hold-view skew is
4.616 - 4.091 - 0.234 = 0.291 ns. The script read 3.129 ns, which is
0.525 ns plus the hclk source latency of 2.370 ns plus the credit.

The credit is the second fault. The script negated the timer's skew to get the
capture latency less the launch latency. That is right for a setup path, but
on a hold path it adds the common-path credit instead of taking it off. The
wclk to lclk crossings inside the partitions, whose launch clock is no
generated clock, read 0.61 to 0.77 ns in the hold view for this reason alone,
and now read 0.30 ns there. The timer's clock skew report, which the script used within each
clock, treats its hold view the same way. It gave -0.974 ns within lclk, from
source latency 4.044 ns, target latency 4.674 ns and a credit of 0.344 ns,
where the hold-view skew is 0.287 ns.

The 2.50 ns within wclk is real but is not a pair of registers. It is the
clock-gating check of ``u_leaf_log.u_gate_l``::

   Endpoint: u_leaf_log.u_gate_l.u_cell
             (rising clock gating-check end-point clocked by wclk)
   0.0016    4.3522 ^ u_leaf_log.lclk_enable_q$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.0015    7.3883 ^ u_leaf_log.u_gate_l.u_cell/CLK (sg13g2_slgcp_1)
   0.1761    7.5644   clock reconvergence pessimism
             1.8822   slack (MET)

The enable register hangs on the leaf's head buffer, which the balance step
pads to the partitions' register latency (4.352 ns late), while the gate itself
is clocked at the leaf (1.674 ns early after the 5.714 ns edge). The gate's own
setup and hold checks time this path, and they are met. These pairs are now
reported apart and not held to the register limit.

The offset of one wclk high time (2.857 ns) that the readings resembled was not
the cause. The lockup latches that open on the falling edge have that edge's
ideal time removed correctly (``scan_lockup_17_3/GATE_N`` sees the lclk fall at
6.870 ns, a latency of 4.013 ns), and the first run read 1.48 ns at the fast
corner, which follows the smaller delays there rather than a fixed offset.

.. list-table:: Worst path of each clock pair at the slow corner, as read before (the worse of its setup and hold path)
   :header-rows: 1

   * - Clocks, view
     - Launch and capture registers
     - Read before (ns)
     - Launch, capture latency (ns)
     - Credit (ns)
     - Source latency left out (ns)
     - Skew (ns)
   * - wclk>wclk, setup
     - ``u_leaf_log.lclk_enable_q``, gate ``u_leaf_log.u_gate_l``
     - 2.502
     - 4.352, 1.674
     - 0.176
     - none
     - 2.502, clock gate
   * - wclk>lclk, hold
     - ``u_chan1/scan_lockup_0_0``, ``u_chan1/...read_care[28]``
     - 0.770
     - 3.957, 4.492
     - 0.235
     - none
     - 0.299
   * - lclk>wclk, hold
     - ``scan_lockup_17_3``, ``u_resets.g_feed_block[1].block``
     - 3.239
     - 4.013, 4.605
     - 0.235
     - 2.412
     - 0.357
   * - wclk>hclk, hold
     - ``u_hub.hclk_hold``, ``u_resets.hrst_q``
     - 0.857
     - 3.849, 4.560
     - 0.146
     - none
     - 0.565
   * - hclk>wclk, hold
     - ``u_resets.ahb_hrst_n``, ``u_resets.ahb_reset_seen``
     - 3.030
     - 4.106, 4.500
     - 0.237
     - 2.400
     - 0.157
   * - lclk>hclk, hold
     - ``u_feed3.flag_fail``, ``u_ahb.hrdata[11]``
     - 3.202
     - 3.951, 4.543
     - 0.224
     - 2.387
     - 0.367
   * - hclk>lclk, hold
     - ``u_chan0/u_regs.min_care_reg[5]``, ``u_chan0/u_regs.min_care[5]``
     - 3.129
     - 4.091, 4.616
     - 0.234
     - 2.370
     - 0.291

Measurement
-----------

- A register's clock latency is the arrival of its clock edge at the clock pin
  less the ideal time of that edge, read early and late. A divided clock's
  arrival holds its path from the wclk pin, and a falling-edge launch has the
  fall time taken off.
- The setup view is the late launch latency less the early capture latency, the
  hold view the late capture latency less the early launch latency. Both take
  off the credit at the last driver that the two clock paths share, which is
  the smaller late-early difference of the two edges there, as the timer takes
  it. Above a leaf gate the credit is read on wclk.
- The pairs are every endpoint that a timed path from the launch clock reaches,
  in the setup and the hold search, with every register of the launch clock in
  its fan-in (through enabled timing arcs), each on the edge that launches
  there. This does not depend on how many paths the timer lists for an
  endpoint. An earlier form that paired only the listed paths, up to 100 to an
  endpoint, reached that limit at 184 crossing endpoints and found 3,787 of
  the 3,855 crossing pairs.
- On every path read (58,669 at the slow corner) the capture arrival and the
  credit must agree with the timer's own path within 1 ps, or the check fails.
  It failed once while the credit was taken at the register's own clock pin
  rather than at the driver: 78 paths from a register to itself disagreed by
  1.2 ps.
- The derates are those of sign-off, 0.95 early and 1.05 late on cells and nets,
  set by the script after the SDC. The path lines show both (``trunk_pin/X``
  0.1235 ns early and 0.1365 ns late, the wire into ``trunk_strip/A`` 0.0514 and
  0.0568 ns), and so does the planted delay below.
- The skew limit is 0.6 ns in either view. Within a clock the same pairs are
  judged against it, except an enable register against its own gate.

``make flat-timing`` writes the table of crossings per clock pair and level
pair to ``skew_report_<corner>.rst`` in the build folder, and the worst pairs
with their latencies to ``report_<corner>.txt``.

Results
-------

Both corners of the same build, with the script before and after (worst of
either view, ns):

.. list-table::
   :header-rows: 1

   * - Target (at most 0.6 ns)
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - Skew between clocks
     - 3.239, FAIL
     - 0.565, PASS
     - 1.477, FAIL
     - 0.279, PASS
   * - Skew within wclk
     - 2.502, FAIL
     - 0.647, FAIL
     - 1.075, FAIL
     - 0.298, PASS
   * - Skew within lclk
     - 0.974, FAIL
     - 0.552, PASS
     - 0.501, PASS
     - 0.319, PASS
   * - Skew within hclk
     - 0.867, FAIL
     - 0.479, PASS
     - 0.392, PASS
     - 0.225, PASS
   * - Enable register against its gate (not judged)
     - counted in wclk
     - 2.502
     - counted in wclk
     - 1.075

The hand-off table at the slow corner (3,855 crossing register pairs)::

   =========== =================== ====== ========== ==========
   Clocks      Levels               Paths Setup (ns)  Hold (ns)
   =========== =================== ====== ========== ==========
   hclk>lclk   one partition          352      0.243      0.291
   hclk>lclk   top>top                125      0.405      0.317
   hclk>wclk   top>top                  3      0.251      0.157
   lclk>hclk   one partition         1572      0.290      0.242
   lclk>hclk   top>top                367      0.365      0.402
   lclk>wclk   top>top                 10      0.280      0.357
   wclk>hclk   top>top                  4      0.390      0.565
   wclk>lclk   one partition         1420      0.359      0.299
   wclk>lclk   top>top                  2      0.239      0.430
   =========== =================== ====== ========== ==========

And at the fast corner::

   =========== =================== ====== ========== ==========
   Clocks      Levels               Paths Setup (ns)  Hold (ns)
   =========== =================== ====== ========== ==========
   hclk>lclk   one partition          352      0.093      0.128
   hclk>lclk   top>top                125      0.219      0.198
   hclk>wclk   top>top                  3      0.109      0.079
   lclk>hclk   one partition         1572      0.146      0.090
   lclk>hclk   top>top                367      0.173      0.224
   lclk>wclk   top>top                 10      0.118      0.166
   wclk>hclk   top>top                  4      0.169      0.279
   wclk>lclk   one partition         1420      0.116      0.133
   wclk>lclk   top>top                  2      0.101      0.186
   =========== =================== ====== ========== ==========

No crossing between clocks joins the top and a partition, or two partitions.
The worst crossing runs from the hub's ``hclk_hold`` register (wclk) into
``u_resets.hrst_q`` (hclk), 0.565 ns in the hold view at the slow corner, which
leaves 0.035 ns.

One real skew above the limit remains, within wclk at the slow corner, between
the hub's registers and the top's registers behind ``u_leaf1``. The two clock
paths part at ``tree_root``:

.. list-table::
   :header-rows: 1

   * - Launch, capture register
     - Launch latency, early (ns)
     - Capture latency, late (ns)
     - Credit (ns)
     - Hold view (ns)
   * - ``u_hub.lclk_hold``, ``u_resets.g_feed_block[1].reset_seen``
     - 3.849
     - 4.642
     - 0.146
     - 0.647
   * - ``u_hub.lclk_edge``, ``u_resets.g_feed_block[1].block``
     - 3.849
     - 4.605
     - 0.146
     - 0.610

The hub's registers are the earliest wclk sinks of the top (4.254 ns late,
against up to 4.644 ns for the top's other wclk registers), and the same hub
registers give the worst crossing (0.565 ns into hclk). The excess is 0.047 ns
in the hold view, and the wclk hold slack is met (0.431 ns). It belongs to the
clock tree, where the registers behind the hub's head arrive up to 0.39 ns
before those behind the top's ``u_leaf1`` head, and the script only reports it.

Planted delay
-------------

``make flat-timing-planted`` plants a delay on the net from the lclk gate of the
leaf beside ``u_chan2`` (``u_leaf2.u_gate_l.u_cell/GCLK``, found as the one lclk
source on the clock path to ``u_chan2/lclk``) by assigning each of its two wire
arcs its extracted delay plus the planted one, and measures the crossings again.
With 0.2 ns and then 1.0 ns planted at the slow corner, 842 of the 3,855
crossing pairs lie below that gate, and each of their views moved by 1.05 or
-0.95 times the planted delay within 0.1 ps. The other pairs did not move, no
pair was lost or added, and with 1.0 ns the worst crossing read 1.367 ns and
failed the limit. The target passed.

Not run or not covered
----------------------

- Only the functional mode was timed, as before.
- The build is the reference build of commit c155e99, not the layout of a later
  commit.
- A pair counts when the fan-in reaches the register through enabled arcs. A
  path that a timing exception removes would still count, but among these
  clocks the SDC has none (its multicycle paths end at ports).
- The slow corner found one endpoint (29,347 against 29,346) and two wclk pairs
  more than the fast corner, which we have not traced.
- The latencies are read from the timer's arrival report and the launch edge
  from its path tag. If either format changes, the paths that the timer lists
  fail the check. A register found only through the fan-in would then be
  skipped.
- A run takes about 7.5 minutes a corner, close to 6 of them in the skew
  measurement.

On the 1,110 um partition layout (flat-timing-3)
------------------------------------------------

The same script on the netlists and parasitics of chan-signoff-10 and
top-signoff-9 (the layout of commit 9feecaf) passed at both corners. The hub's
registers no longer stand apart: the worst pair within wclk reads 0.458 ns.

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - Slow corner
     - Fast corner
   * - Insertion delay, wclk pin to any sink (5.1 ns)
     - 4.439 ns
     - 1.998 ns
   * - Skew within wclk, lclk, hclk (0.6 ns)
     - 0.458, 0.463, 0.384 ns
     - 0.219, 0.228, 0.158 ns
   * - Skew between clocks at the crossing endpoints (0.6 ns)
     - 0.457 ns over 3,856 pairs
     - 0.211 ns
   * - Hold slack from ``cmp_*``
     - 0.285 ns
     - 0.114 ns

.. code-block:: text

   PASS        skew within wclk at most 0.6 ns              worst 0.458 ns over 2018 register pairs, spread 0.277 ns
   PASS        skew between clocks at most 0.6 ns           worst 0.457 ns over 3856 register pairs, table in skew_report_slow.rst
   FLAT TIMING PASS (slow)
   FLAT TIMING PASS (fast)
   PLANTED DELAY PASS (slow)

The planted delay on ``u_leaf2.u_gate_l.u_cell/GCLK`` moved each of the 841
crossing pairs below it by exactly the planted delay times the derate, and
1.0 ns failed the limit at 1.407 ns. With this run the pending row
``flat_timing_skew`` is removed.
