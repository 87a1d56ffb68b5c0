Release 1.3: make signoff from a clean checkout (release-5)
===========================================================

Release 1.3 is commit d15f326. A clean clone of that commit, with its build
folder linked outside the checkout, ran ``make signoff``
(``scripts/signoff_all.sh``, layout at 8 threads, sign-off with 12 jobs at its
release bars). It rebuilt both levels from the committed files to GDS, ECO
included, and ran the sign-off command on each and every script of the project.
The partition's and the top's final DEF came out byte for byte equal to those of
the runs that recorded ``runs/signoff.csv`` (chan-signoff-11 and
top-signoff-27), so sign-off's record check compared this run's figures with
them and passed. The layout pictures that the run drew are those committed in
``doc/figures/``, byte for byte. The run took 81 minutes.

.. code-block:: text

   pass  build-chan (118 s)
   pass  signoff-chan (671 s)
   pass  floorplan-check-chan (3 s)
   pass  abstract-antennas-chan (1 s)
   pass  scan-chan (165 s)
   pass  build-top (305 s)
   pass  signoff-top (1154 s)
   pass  floorplan-check-top (3 s)
   pass  scan-top (583 s)
   pass  flat-timing (1306 s)
   pass  flat-timing-planted (403 s)
   pass  fourstate (6 s)
   pass  loop-latency (37 s)
   pass  counter-saturation (77 s)
   pass  record-queue (19 s)
   15 passed, 0 failed

Sign-off
--------

Both levels passed at the release bars (``--release``), in the modes ``func``,
``shift`` and ``capture``, with ``signoff/pending`` empty. The kit's extra DRC
rules are left out, as a release run leaves them out above 10,000 cells.

Partition (``signoff/cdr_chan.toml``, chan-signoff-14)::

   PASS  electrical   28 of 28 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       21 of 21 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cdr_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top (``signoff/cdr_top.toml``, top-signoff-28)::

   PASS  electrical   28 of 28 items passed
   PASS  slack        54 of 54 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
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
   * - Setup slack, slow corner (every mode)
     - +0.927 ns
     - +1.095 ns
   * - Hold slack, fast corner (every mode)
     - +0.101 ns
     - +0.115 ns (``u_fail_log.write_record[102]`` to ``u_log_high``)
   * - Static IR drop, worst rail
     - 0.059%
     - 0.216%
   * - Mutants caught (all, control)
     - 96.7%, 100%
     - 93.3%, 100% (three more proved equivalent)
   * - Cells at synthesis
     - 16,034
     - 11,306
   * - Die
     - 1,110 x 1,110 um
     - 4,610.64 x 1,630.32 um

Flat timing and hand-off
------------------------

The flat timing (flat-timing-15) passed at the slow, typical and fast corners,
with every figure equal to that of flat-timing-14 on the recorded layout:

.. code-block:: text

   PASS  insertion delay at most 5.1 ns      4.075 ns (lclk, slow, a record queue entry)
   PASS  lclk_out within 0.1 ns of mean lclk +0.082 ns slow, +0.037 typ, +0.024 fast
   PASS  hclk_out within 0.1 ns of mean hclk +0.076 ns slow, +0.043 typ, +0.029 fast
   PASS  skew within wclk, lclk, hclk        0.381, 0.420, 0.388 ns (slow)
   PASS  skew between clocks at most 0.6 ns  0.372 ns slow, 0.252 typ, 0.157 fast
   FLAT TIMING PASS (slow), (typ), (fast)

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` then ran
in the same checkout:

.. code-block:: text

   partition views read back:  20 passed, 0 failed
   top views read back:        22 passed, 0 failed
   PASS  liberty slow vs layout  1006 figures of 503 ports within 50 ps,
         largest difference +40.7 ps (hold feed_valid[2])
   PASS  lef obstructions off the pins  1151 pin shapes, none overlapped by an obstruction on their layer
   spoiled partition views:    8 passed, 0 failed (each spoiled view caught)
   spoiled top views:          9 passed, 0 failed (each spoiled view caught)

``make handoff-reports`` wrote the reports delivered with the views, which are
committed in ``runs/reports/`` and name commit d15f326.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release-4)
     - Release 1.3 (release-5)
   * - Top die and strip
     - 4,610.64 x 1,630.32 um, 480 um
     - the same, 480 um tried again from 360 um with up to four placements
   * - Fail log macros over
     - ``u_chan1`` and ``u_chan2``
     - ``u_chan0`` and ``u_chan2``
   * - Record queue entries
     - hold selects
     - clock gates
   * - Top cells at synthesis
     - 19,070
     - 11,306
   * - Top power, throughput workload
     - 114.7 mW
     - 97.6 mW
   * - Top routed wire length
     - 2,998 mm
     - 2,781 mm
   * - Top global-route overflow, cells changed by the ECO
     - 0, 0
     - 0, 96 added and 25 resized
   * - Top setup and hold slack
     - +1.126 ns, +0.079 ns
     - +1.095 ns, +0.115 ns
   * - Insertion delay (flat, slow)
     - 3.877 ns
     - 4.075 ns
   * - Skew within lclk, between clocks (flat, slow)
     - 0.406 ns, 0.388 ns
     - 0.420 ns, 0.372 ns
   * - Forwarded clocks at their pins against their clock's mean (slow)
     - -0.058 ns, +0.013 ns
     - +0.082 ns, +0.076 ns

Not covered by this run
-----------------------

- The DRC ran without the kit's extra rules.
- The strip was not made smaller: 440 and 460 um routed globally without
  overflow in only some placements (Strip height of the top, second attempt).
- The scan shift simulation runs without delays and captures one pattern.
- The counter saturation and record queue harnesses run outside sign-off's
  mutant check, so the top's survivors 2 and 18 stay counted there.
- Releases 1.0 to 1.2 were not built again.
