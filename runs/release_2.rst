Release 1.0: make signoff from a clean checkout (release-2)
===========================================================

Release 1.0 is commit e6139d0. A clean clone of that commit, with an empty
home folder and the build folder inside the checkout, ran ``make signoff``
(``scripts/signoff_all.sh``, layout at 8 threads, sign-off with 12 jobs). It
rebuilt both levels from the committed files to GDS, ECO included, and ran the
sign-off command on each and every script of the project. The partition's and
the top's final DEF came out byte for byte equal to those of the runs that
recorded ``runs/signoff.csv`` (chan-signoff-10 and top-signoff-9), so the
figures of the README are this run's. The run took 65 minutes.

.. code-block:: text

   pass  build-chan (90 s)
   pass  signoff-chan (508 s)
   pass  floorplan-check-chan (2 s)
   pass  abstract-antennas-chan (1 s)
   pass  scan-chan (113 s)
   pass  build-top (523 s)
   pass  signoff-top (975 s)
   pass  floorplan-check-top (2 s)
   pass  scan-top (541 s)
   pass  flat-timing (768 s)
   pass  flat-timing-planted (473 s)
   pass  fourstate (3 s)
   pass  loop-latency (20 s)
   13 passed, 0 failed

Sign-off
--------

Partition (``signoff/cdr_chan.toml``)::

   PASS  slack        30 of 30 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cdr_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top (``signoff/cdr_top.toml``)::

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cdr_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdr_chan``
     - ``cdr_top``
   * - Setup slack, slow corner
     - +0.954 ns
     - +0.613 ns
   * - Hold slack, fast corner
     - +0.109 ns
     - +0.090 ns
   * - Static IR drop (worst rail)
     - 0.068%
     - 0.202%
   * - Power, throughput workload, typical corner
     - 19.5 mW
     - 110.1 mW
   * - Die
     - 1,110 x 1,110 um
     - 4,610.64 x 1,470.32 um
   * - Cells at synthesis, placed
     - 16,034, 20,163
     - 19,023, 27,768 (75,882 cells of logic in all levels)
   * - Wire
     - 0.96 m
     - 3.78 m
   * - Lines, branches, mutants (all, control)
     - 98.9%, 97.2%, 86.7%, 90.0%
     - 99.1%, 98.0%, 90.0%, 95.0%

The project's own scripts
-------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Floorplan check of the partition, and on spoiled copies
     - pass, start utilization 51.9% on the placement's input; the spoiled
       copies fail on the care buffer's orientation, a pin on the west edge
       and 45.9% on the 1,179.36 um outline
   * - Floorplan check of the top, and on a spoiled copy
     - pass; the spoiled copy fails
   * - Antenna figures of the partition's abstract, and a spoiled copy
     - 416 figures agree with the database; a doubled gate area stops it
   * - Scan shift simulation of the partition, and a spoiled copy
     - pass on 4 chains; the copy with two scan inputs swapped fails
   * - Scan shift simulation of the top through all 20 chains, and a spoiled
       copy
     - pass, 20 chains, longest 1,176 flops, 3,845 flops changed by the
       capture, 0 mismatches; the copy with two scan inputs swapped in
       ``u_chan2`` fails on chain 8 (1,030 mismatches)
   * - Flat timing across both levels, slow and fast corners
     - pass at both corners: insertion delay 4.439 ns (limit 5.1); skew within
       wclk, lclk and hclk 0.458, 0.463, 0.384 ns at slow and 0.219, 0.228,
       0.158 ns at fast; between clocks 0.457 ns at slow and 0.211 ns at fast
       over 3,856 crossing pairs (limit 0.6); every flat setup and hold check
       met, hold from ``cmp_*`` +0.285 ns slow, +0.114 ns fast
   * - Planted delay on ``u_leaf2``'s lclk gate
     - 841 crossing pairs below the gate moved by exactly the planted delay
       times the derate (within 0.1 ps), and 1.0 ns failed the limit at
       1.407 ns
   * - Four-state reset simulation
     - pass, 35 items and none failed, among them single-cycle ``div_rst_n`` pulses
   * - Loop latency on the RTL, and a copy with one extra stage
     - pass, 2.5 and 2 lclk cycles from pin to phase and 1 from votes to phase; the bad copy fails on the phase update (2 lclk cycles)

Pending list
------------

``signoff/pending`` was empty: nothing of sign-off or of the project's scripts
was open.

Hand-off views
--------------

After the run, ``make handoff handoff-check handoff-check-bad`` in the same
clone built the views of both levels and read them back. Every check passed
(19 at the partition, 21 at the top), the top's slow Liberty agreed with the
routed top within 16.8 ps on 1,006 figures of 503 ports (tolerance 50 ps), and
each spoiled view failed its own check (6 kinds at the partition, 7 at the
top). At the partition the Liberty is compared only as a note: 18 of 528
figures lie outside 50 ps, all of them scan ports whose arcs only the Liberty
has, since the partition's own timing holds ``scan_en`` low.

Reports delivered with the views
--------------------------------

The reports in ``runs/reports/`` were written by ``make flat-timing`` and
``make handoff-reports`` at commit f00a73b (run flat-timing-4), from the
netlists and parasitics of chan-signoff-10 and top-signoff-9, whose layouts are
byte for byte those of this run. Each file names its commit. Excerpts at the
slow corner:

Inter-clock skew at the crossing endpoints (``skew_report_slow.rst``; the worst
is 0.457 ns, and 0.211 ns at the fast corner):

.. code-block:: text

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

Clock insertion delay from the wclk pin (``clock_report_slow.rst``, ns, early
and late with the 5% derates):

.. code-block:: text

   At the partitions' clock pins (the root buffer behind each pin):

   ========= ====== ======== ========
   Partition Clock     Early     Late
   ========= ====== ======== ========
   u_chan0   wclk      2.973    3.286
   u_chan0   lclk      2.886    3.190
   u_chan0   hclk      2.852    3.152
   u_chan1   wclk      2.963    3.275
   u_chan1   lclk      2.868    3.170
   u_chan1   hclk      2.872    3.174
   u_chan2   wclk      2.917    3.224
   u_chan2   lclk      2.844    3.144
   u_chan2   hclk      2.838    3.137
   u_chan3   wclk      3.024    3.343
   u_chan3   lclk      2.743    3.031
   u_chan3   hclk      2.739    3.028
   ========= ====== ======== ========

   At the forwarded clock ports:

   ========= ======== ======== ========
   Port      Clock       Early     Late
   ========= ======== ======== ========
   lclk_out  lclk_out    4.101    4.533
   hclk_out  hclk_out    3.985    4.405
   ========= ======== ======== ========

Static IR drop (``ir_report.rst``, throughput workload, typical corner):

.. code-block:: text

   ======== ==== ======= ====== ======= ============================
   Level    Rail Drop %  Limit  mV      Worst point
   ======== ==== ======= ====== ======= ============================
   cdr_chan VDD    0.068    1.5   0.821 _18888_ (882.69, 257.373)
   cdr_chan VSS    0.061    1.5   0.736 hold6471 (854.845, 200.552)
   cdr_top  VDD    0.192    1.5   2.300 u_chan0 (595.32, 594.165)
   cdr_top  VSS    0.202    1.5   2.420 u_chan0 (595.32, 594.01)
   in all   VDD    0.260    3.0   3.121 sum of the two levels
   in all   VSS    0.263    3.0   3.156 sum of the two levels
   ======== ==== ======= ====== ======= ============================

Not run or not covered
----------------------

- ``make ci`` ran in a separate clean clone of the same commit (10 passed,
  0 failed, in about 15 minutes beside this run).
- The kit's extra DRC rules were left out at both levels, as sign-off's
  configuration states, and no run used sign-off's release bars.
- The forwarded clocks reach their pins after their registers' mean arrival
  (Hamamelis-CDR integration notes, Clock pins and insertion delay).
