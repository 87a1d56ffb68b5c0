Release 1.5: make signoff from a clean checkout (release-7, release-8)
=====================================================================

Release 1.5 is commit d0bd669. A clean clone of it, with its build folder
linked outside the checkout, ran ``make signoff`` (``scripts/signoff_all.sh``,
layout at 8 threads, sign-off with 10 jobs at its release bars) in release-8.
It built the partition and the top from the committed files to GDS, signed
both off, ran every script of the project, and last packed the hand-off views
and checked them. The partition's and the top's final DEF came out byte for
byte equal to those of chan-signoff-16 and top-signoff-32, whose figures
``runs/signoff.csv`` holds, so sign-off's record checks compared this run's
figures with them.

Release-8 took 100 minutes and passed all 17 steps. Both levels gave
``SIGNOFF PASS`` at the release bars (``--release``), in the modes ``func``,
``shift`` and ``capture``, with ``signoff/pending`` empty. The kit's extra DRC
rules are left out, as a release run leaves them out above 10,000 cells. The
pictures that the run drew equal those committed in ``doc/figures/``, byte for
byte, and the reports of its hand-off step are committed in ``runs/reports/``.

.. code-block:: text

   pass  build-chan (242 s)
   pass  signoff-chan (1082 s)
   pass  floorplan-check-chan (10 s)
   pass  abstract-antennas-chan (1 s)
   pass  scan-chan (171 s)
   pass  build-top (367 s)
   pass  signoff-top (1322 s)
   pass  floorplan-check-top (11 s)
   pass  scan-top (630 s)
   pass  flat-timing (488 s)
   pass  flat-timing-planted (450 s)
   pass  flat-timing-gating-bad (476 s)
   pass  fourstate (6 s)
   pass  loop-latency (35 s)
   pass  counter-saturation (88 s)
   pass  record-queue (20 s)
   pass  handoff (609 s)
   17 passed, 0 failed

Sign-off
--------

Partition (``signoff/cdr_chan.toml``, chan-signoff-17)::

   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cdr_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top (``signoff/cdr_top.toml``, top-signoff-33)::

   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       21 of 21 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cdr_top: 31 passed; not applicable: frozen, rebuilt, faults

Project checks
--------------

The flat timing (flat-timing-25) read the same figures as flat-timing-23 at
all three corners. Lines of the slow corner:

.. code-block:: text

   PASS        insertion delay at most 5.1 ns               4.197 ns at u_queue0.g_entry[6].entry_q[60]$_DFF_P_/CLK (lclk), 179 spare flops without a clock left out
   PASS        lclk_out within 0.1 ns of mean lclk          +0.077 ns, pin 3.944 ns against 3.867 ns over 12797 sinks
   PASS        hclk select to lclk gate, gating-check slack 32 pairs listed, worst setup 5.595 ns at u_queue0.g_entry[7].u_gate.u_cell/GATE, worst hold 2.143 ns at u_queue2.g_entry[4].u_gate.u_cell/GATE
   PASS        planted 1.0 ns: skew moves by the delay      851 of 3897 crossing pairs below the gate, 0 views off by more than 0.1 ps, 0 pairs lost, 0 new
   PASS        planted 1.0 ns: limit fails                  worst crossing 1.388 ns against 0.6 ns

The hand-off step passed the read-back check at both levels (20 items of the
partition, 22 of the top, the top's slow Liberty within 41.8 ps of the routed
top on all 1,006 figures), its 8 and 9 spoiled copies each failed their own
check, the IR report's spoiled input stopped it, and both abstracts equalled
release 1.4's outline and pins while the copy with one pin moved failed.

Not run in the release: a metal-only change on the spares, the kit's extra DRC
rules, and the three hand-applied select mutants of the test plan.

Release-7
---------

The first release run, of commit a52f161, passed 16 of its 17 steps. Both
levels gave ``SIGNOFF PASS`` at the release bars in the three modes, and the
layouts were byte for byte those of chan-signoff-16 and top-signoff-32. The
flat timing's planted-delay check failed.

.. code-block:: text

   pass  build-chan (115 s)
   pass  signoff-chan (857 s)
   pass  floorplan-check-chan (12 s)
   pass  abstract-antennas-chan (1 s)
   pass  scan-chan (157 s)
   pass  build-top (330 s)
   pass  signoff-top (1209 s)
   pass  floorplan-check-top (10 s)
   pass  scan-top (496 s)
   pass  flat-timing (384 s)
   FAIL  flat-timing-planted (514 s)
   FAIL        planted 0.2 ns: skew moves by the delay      851 of 3897 crossing pairs below the gate, 0 views off by more than 0.1 ps, 0 pairs lost, 32 new
   pass  flat-timing-gating-bad (477 s)
   pass  fourstate (9 s)
   pass  loop-latency (33 s)
   pass  counter-saturation (76 s)
   pass  record-queue (18 s)
   pass  handoff (697 s)
   16 passed, 1 failed

The planted-delay check adds a delay to the net from ``u_chan2``'s lclk gate,
measures the crossings again and compares each pair with the baseline. The
baseline holds the crossing pairs alone, while the new measurement also
returned the enable pairs of the clock gates, which the flat timing counts
apart. Release 1.3's top, on which the check last ran in a release, had no
enable of another clock at a gate. Release 1.5's 32 select register and entry
gate pairs therefore read as new pairs. Every moved pair moved by exactly the
delay, so the measurement itself was sound. The check now compares crossing
pairs with crossing pairs (commit d0bd669), and on release 1.5's netlists it
passes with 0 new pairs and 1.0 ns still fails the limit.

The clone of release-7 stood where sign-off could not see the locked copies
of the testbench and limits, so its lock check was not applicable. The lock
check of commit a52f161, run on its own beside them, passed (3 of 3 items at
each level), as it had in chan-signoff-16 and top-signoff-32. Release-8's
clone stood beside them.

Release 1.4 against release 1.5
-------------------------------

Release 1.4's figures are those of chan-signoff-11 (the partition of releases
1.2 to 1.4), select-signoff-2 (the ECO'd top) and flat-timing-17. Release
1.5's are those of chan-signoff-16, top-signoff-32 and flat-timing-23, which
both release runs read again. Function cells are sign-off's placed count less the
spares. Utilization is the cell and macro area over the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.4
     - Partition 1.5
     - Top 1.4
     - Top 1.5
   * - Cells at synthesis (sign-off's count)
     - 16,034
     - 16,034
     - 11,345
     - 11,300
   * - Function cells placed
     - 20,204
     - 20,116
     - 25,792
     - 25,702
   * - Spare cells
     - none
     - 396 (36 groups)
     - none
     - 517 (33 groups)
   * - Cell area (um2), spares included
     - 323,230
     - 323,342
     - 492,495
     - 499,606
   * - Utilization
     - 55.4%
     - 55.4%
     - 77.6%
     - 77.7%
   * - Setup slack, slow corner (ns)
     - +0.927
     - +0.926
     - +1.096
     - +1.188
   * - Hold slack, fast corner (ns)
     - +0.101
     - +0.098
     - +0.115
     - +0.066
   * - Power at the throughput workload (mW)
     - 20.96
     - 19.27
     - 97.64
     - 91.25
   * - Wire length (mm)
     - 965.8
     - 963.8
     - 2,793.6
     - 2,820.8
   * - Static IR drop, VDD and VSS (%)
     - 0.057, 0.059
     - 0.059, 0.060
     - 0.205, 0.216
     - 0.189, 0.199
   * - Insertion delay, slow (ns)
     -
     -
     - 4.08
     - 4.20
   * - Skew within wclk, lclk, hclk, slow (ns)
     -
     -
     - 0.38, 0.42, 0.39
     - 0.41, 0.43, 0.39
   * - Skew between clocks, slow, typical, fast (ns)
     -
     -
     - 0.366, 0.253, 0.158
     - 0.395, 0.270, 0.164
   * - ``lclk_out``, ``hclk_out`` against their means, slow (ns)
     -
     -
     - +0.082, +0.077
     - +0.077, +0.009

The top's power counts each partition at its own run's figure, so it moved
with the partition's. The partition's power fell by 1.7 mW. Its testbench
workload run changed with the fold (4,485 cycles against 4,475), and its
layout changed with the spares, and the two were not separated. The top's own
share rose from 13.8 to 14.2 mW. The top's setup slack rose and its hold
slack fell, to +0.066 ns at a fail log write register into its SRAM's data
input, above the layout ECO stage's 0.05 ns guard, so that stage added
nothing. In all, the IR drop reads 0.248% on VDD and 0.259% on VSS against
3% (0.262% and 0.275% in release 1.4).
