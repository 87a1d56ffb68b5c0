Release 1.1: make signoff from a clean checkout (release-3)
===========================================================

Release 1.1 is commit 604c3e1. A clean clone of that commit, with the build
folder inside the checkout, ran ``make signoff`` (``scripts/signoff_all.sh``,
layout at 8 threads, sign-off with 12 jobs at its release bars). It rebuilt
both levels from the committed files to GDS, ECO included, and ran the sign-off
command on each and every script of the project. The partition's and the top's
final DEF came out byte for byte equal to those of the runs that recorded
``runs/signoff.csv`` (chan-signoff-11 and top-signoff-17), so sign-off's record
check compared this run's figures with them and passed. The run took
58 minutes.

.. code-block:: text

   pass  build-chan (90 s)
   pass  signoff-chan (508 s)
   pass  floorplan-check-chan (4 s)
   pass  abstract-antennas-chan (1 s)
   pass  scan-chan (123 s)
   pass  build-top (196 s)
   pass  signoff-top (867 s)
   pass  floorplan-check-top (1 s)
   pass  scan-top (468 s)
   pass  flat-timing (863 s)
   pass  flat-timing-planted (303 s)
   pass  fourstate (3 s)
   pass  loop-latency (22 s)
   pass  counter-saturation (56 s)
   14 passed, 0 failed

A first attempt from commit c921e23 asked sign-off to write its record in the
release run itself. Sign-off refused the pair of options ("CI and releases
compare figures with the record; write it in a run of your own") and ran no
check at either level, so that attempt was stopped. The record was written by
top-signoff-17 in a run of its own, committed, and the release run started again
from the commit that holds it.

Sign-off
--------

Both levels passed at the release bars (``--release``), in the modes ``func``,
``shift`` and ``capture``, with ``signoff/pending`` empty. The kit's extra DRC
rules are left out, as a release run leaves them out above 10,000 cells.

Partition (``signoff/cdr_chan.toml``, chan-signoff-12)::

   PASS  slack        45 of 45 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cdr_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top (``signoff/cdr_top.toml``, top-signoff-18)::

   PASS  slack        54 of 54 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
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
   * - Setup slack, slow corner (every mode)
     - +0.927 ns
     - +1.054 ns
   * - Hold slack, fast corner (every mode)
     - +0.101 ns
     - +0.100 ns
   * - Setup and hold slack in ``capture``, slow and fast corner
     - +13.392 ns, +0.101 ns
     - +13.069 ns, +0.114 ns
   * - Static IR drop, worst rail
     - 0.059%
     - 0.216%
   * - Mutants caught (all, control)
     - 96.7%, 100%
     - 96.7%, 100%
   * - Placed cells
     - 20,204
     - 75,925 at all levels
   * - Die
     - 1,110 x 1,110 um
     - 4,610.64 x 1,630.32 um

Flat timing and hand-off
------------------------

The flat timing (flat-timing-10) passed at the slow, typical and fast corners:

.. code-block:: text

   PASS  insertion delay at most 5.1 ns      4.098 ns (wclk, slow)
   PASS  lclk_out within 0.1 ns of mean lclk +0.030 ns slow, -0.011 typ, -0.027 fast
   PASS  hclk_out within 0.1 ns of mean hclk -0.019 ns slow, -0.023 typ, -0.029 fast
   PASS  skew within wclk, lclk, hclk        0.478, 0.394, 0.299 ns (slow)
   PASS  skew between clocks at most 0.6 ns  0.397 ns slow, 0.297 typ, 0.202 fast
   FLAT TIMING PASS (slow), (typ), (fast)

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` then ran
in the same checkout:

.. code-block:: text

   partition views read back:  19 passed, 0 failed
   top views read back:        21 passed, 0 failed
   PASS  liberty slow vs layout  1006 figures of 503 ports within 50 ps,
         largest difference +38.5 ps (hold feed_valid[1])
   spoiled partition views:    7 passed, 0 failed (each spoiled view caught)
   spoiled top views:          8 passed, 0 failed (each spoiled view caught)

The partition's Liberty-against-layout comparison stays a note: 18 of its 528
figures belong to scan ports that exist only in the Liberty.

``make handoff-reports`` wrote the reports delivered with the views, which are
committed in ``runs/reports/`` and name commit 604c3e1. The layout pictures
that the run drew are those committed in ``doc/figures/``, byte for byte.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-2)
     - Release 1.1 (release-3)
   * - Modes signed off
     - ``func``, ``shift``
     - ``func``, ``shift``, ``capture``, at the release bars
   * - Top die
     - 4,610.64 x 1,470.32 um
     - 4,610.64 x 1,630.32 um
   * - Top global-route overflow
     - 14,136 tracks
     - 0
   * - Cells changed by the top's ECO stage
     - 24 + 38 + 47 buffers, 209 resized, 183 hold buffers, 3 jumpers
     - 0
   * - Top setup and hold slack
     - +0.613 ns, +0.090 ns
     - +1.054 ns, +0.100 ns
   * - Forwarded clocks at their pins against their clock's mean (slow)
     - +0.34 ns (``lclk_out``), +0.23 ns (``hclk_out``)
     - +0.030 ns, -0.019 ns
   * - Mutants caught, partition and top (all)
     - 86.7%, 90.0%
     - 96.7%, 96.7%

Not covered by this run
-----------------------

- The DRC ran without the kit's extra rules.
- The router's own final check of the top reports two spacing faults where
  the nets ``_00450_`` and ``_00455_`` land on the pins ``reg_rdata[25]``
  (Metal2) and ``reg_rdata[30]`` (Metal4) of ``u_chan3``'s abstract, which its rounds did not close ("2 violations
  are left after 4 rounds"). Sign-off's routing check reports no fault there,
  and its DRC takes the partition as a macro, so no DRC has been seen to run on
  the shapes of both levels together at that edge. The abstract is the likely
  cause: its obstructions hold the partition's own wire into each pin (a
  Metal2 rectangle reaching 0.46 um into ``reg_rdata[25]``), which the router takes
  as a foreign shape beside the top's wire on the pin, while in the layout both
  are the same net. Trimming the obstructions at the pins needs a new abstract
  and a new top layout, and was not done.
- The scan shift simulation runs without delays and captures one pattern.
- The counter saturation harness runs outside sign-off's mutant check, so the
  top's survivor 2 stays counted there.
