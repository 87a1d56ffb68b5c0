Release 1.2: make signoff from a clean checkout (release-4)
===========================================================

Release 1.2 is commit e6742bf. A clean clone of that commit, with its build
folder linked outside the checkout, ran ``make signoff``
(``scripts/signoff_all.sh``, layout at 8 threads, sign-off with 12 jobs at its
release bars). It rebuilt both levels from the committed files to GDS, ECO
included, and ran the sign-off command on each and every script of the project.
The partition's and the top's final DEF came out byte for byte equal to those of
the runs that recorded ``runs/signoff.csv`` (chan-signoff-11 and
top-signoff-21), so sign-off's record check compared this run's figures with
them and passed. The layout pictures that the run drew are those committed in
``doc/figures/``, byte for byte. The run took 84 minutes, while a
CI run of the same commit went on beside it.

.. code-block:: text

   pass  build-chan (125 s)
   pass  signoff-chan (606 s)
   pass  floorplan-check-chan (2 s)
   pass  abstract-antennas-chan (1 s)
   pass  scan-chan (147 s)
   pass  build-top (305 s)
   pass  signoff-top (1355 s)
   pass  floorplan-check-top (4 s)
   pass  scan-top (617 s)
   pass  flat-timing (1286 s)
   pass  flat-timing-planted (496 s)
   pass  fourstate (4 s)
   pass  loop-latency (31 s)
   pass  counter-saturation (88 s)
   14 passed, 0 failed

Sign-off
--------

Both levels passed at the release bars (``--release``), in the modes ``func``,
``shift`` and ``capture``, with ``signoff/pending`` empty. The kit's extra DRC
rules are left out, as a release run leaves them out above 10,000 cells.

Partition (``signoff/cdr_chan.toml``, chan-signoff-13)::

   PASS  slack        45 of 45 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cdr_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top (``signoff/cdr_top.toml``, top-signoff-22)::

   PASS  equiv        6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       21 of 21 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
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
     - +1.126 ns
   * - Hold slack, fast corner (every mode)
     - +0.101 ns
     - +0.079 ns (``wrst_n`` to ``u_resets.wrst_q``)
   * - Setup and hold slack in ``capture``, slow and fast corner
     - +13.392 ns, +0.101 ns
     - +13.242 ns, +0.095 ns
   * - Static IR drop, worst rail
     - 0.059%
     - 0.216%
   * - Mutants caught (all, control)
     - 96.7%, 100%
     - 96.7%, 100%
   * - Die
     - 1,110 x 1,110 um
     - 4,610.64 x 1,630.32 um

Flat timing and hand-off
------------------------

The flat timing (flat-timing-11) passed at the slow, typical and fast corners:

.. code-block:: text

   PASS  insertion delay at most 5.1 ns      3.877 ns (lclk, slow)
   PASS  lclk_out within 0.1 ns of mean lclk -0.058 ns slow, -0.060 typ, -0.054 fast
   PASS  hclk_out within 0.1 ns of mean hclk +0.013 ns slow, +0.000 typ, -0.012 fast
   PASS  skew within wclk, lclk, hclk        0.329, 0.406, 0.346 ns (slow)
   PASS  skew between clocks at most 0.6 ns  0.388 ns slow, 0.240 typ, 0.167 fast
   FLAT TIMING PASS (slow), (typ), (fast)

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` then ran
in the same checkout:

.. code-block:: text

   partition views read back:  20 passed, 0 failed
   top views read back:        22 passed, 0 failed
   PASS  liberty slow vs layout  1006 figures of 503 ports within 50 ps,
         largest difference +36.3 ps (hold feed_valid[2])
   PASS  lef obstructions off the pins  1151 pin shapes, none overlapped by an obstruction on their layer
   spoiled partition views:    8 passed, 0 failed (each spoiled view caught)
   spoiled top views:          9 passed, 0 failed (each spoiled view caught)

``make handoff-reports`` wrote the reports delivered with the views, which are
committed in ``runs/reports/`` and name commit e6742bf.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-3)
     - Release 1.2 (release-4)
   * - Top die and strip
     - 4,610.64 x 1,630.32 um, 480 um chosen
     - the same, 480 um derived and confirmed by trial global routes
   * - Record queues
     - free, spread over about 3.7 mm of the strip
     - whole, each fenced over its own partition's fail record pins
   * - Nets across x = 1,600 um, routed
     - 595
     - 370
   * - Top routed wire length
     - 3,164 mm
     - 2,998 mm
   * - Router's final check of the top
     - 2 violations
     - 0
   * - Top global-route overflow, cells changed by the ECO
     - 0, 0
     - 0, 0
   * - Top setup and hold slack
     - +1.054 ns, +0.100 ns
     - +1.126 ns, +0.079 ns
   * - Insertion delay (flat, slow)
     - 4.098 ns
     - 3.877 ns
   * - Forwarded clocks at their pins against their clock's mean (slow)
     - +0.030 ns, -0.019 ns
     - -0.058 ns, +0.013 ns
   * - Skew between clocks at the crossing endpoints (slow, fast)
     - 0.397 ns, 0.202 ns
     - 0.388 ns, 0.167 ns
   * - Top power, throughput workload
     - 114.3 mW
     - 114.7 mW

Not covered by this run
-----------------------

- The DRC ran without the kit's extra rules.
- The strip was not made smaller: trial global routes below 480 um ended with
  tracks over capacity (Strip height of the top).
- The scan shift simulation runs without delays and captures one pattern.
- The counter saturation harness runs outside sign-off's mutant check, so the
  top's survivor 2 stays counted there.
- Releases 1.0 and 1.1 were not built again.
