Release 1.4: make signoff from a clean checkout (release-6)
===========================================================

Release 1.4 is commit 765848b. A clean clone of that commit, with its build
folder linked outside the checkout, ran ``make signoff``
(``scripts/signoff_all.sh``, layout at 8 threads, sign-off with 12 jobs at its
release bars). It rebuilt the partition and release 1.3's top from the frozen
files to GDS, then ran the release 1.4 ECO on that top, and ran the sign-off
command on all three and every script of the project. The partition's and the
base top's final DEF came out byte for byte equal to those of release 1.3's
release run (release-5), and the ECO'd top's byte for byte equal to that of the
run that recorded it (select-signoff-2), so sign-off's record checks compared
this run's figures with ``runs/signoff.csv`` and passed. The picture that the run
drew of the ECO'd strip is the one committed in ``doc/figures/``, byte for
byte. The run took 95 minutes. A first release run, of commit 13f6314, was
stopped during its second step when the record queue check on the patched
queue joined ``make signoff``; it decided nothing.

.. code-block:: text

   pass  build-chan (103 s)
   pass  signoff-chan (551 s)
   pass  floorplan-check-chan (3 s)
   pass  abstract-antennas-chan (1 s)
   pass  scan-chan (133 s)
   pass  build-top (279 s)
   pass  signoff-top (1012 s)
   pass  floorplan-check-top (3 s)
   pass  scan-top (542 s)
   pass  flat-timing (513 s)
   pass  flat-timing-planted (414 s)
   pass  fourstate (6 s)
   pass  build-eco (77 s)
   pass  signoff-eco (1082 s)
   pass  scan-eco (521 s)
   pass  flat-timing-eco (364 s)
   pass  fourstate-eco (5 s)
   pass  record-queue-eco (13 s)
   pass  loop-latency (25 s)
   pass  counter-saturation (60 s)
   pass  record-queue (13 s)
   21 passed, 0 failed

Sign-off
--------

All three passed at the release bars (``--release``), in the modes ``func``,
``shift`` and ``capture``, with ``signoff/pending`` empty. The kit's extra DRC
rules are left out, as a release run leaves them out above 10,000 cells.

Partition (``signoff/cdr_chan.toml``, chan-signoff-15)::

   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cdr_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.3's top, the base of the ECO (``signoff/cdr_top.toml``, top-signoff-29)::

   PASS  slack        54 of 54 items passed
   PASS  equiv        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cdr_top: 31 passed; not applicable: frozen, rebuilt, faults

The ECO'd top of release 1.4 (``signoff/cdr_top_eco.toml``, select-signoff-3)::

   PASS  electrical   28 of 28 items passed
   PASS  slack        54 of 54 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  clocks       21 of 21 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cdr_top_eco: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdr_chan``
     - ``cdr_top`` (release 1.3)
     - ``cdr_top_eco`` (release 1.4)
   * - Setup slack, slow corner (every mode)
     - +0.927 ns
     - +1.095 ns
     - +1.096 ns
   * - Hold slack, fast corner (every mode)
     - +0.101 ns
     - +0.115 ns
     - +0.115 ns
   * - Power, throughput workload
     - 21.0 mW
     - 97.63 mW
     - 97.64 mW
   * - Wire length
     - 965.8 mm
     - 2,781.0 mm
     - 2,793.6 mm
   * - Cells at synthesis
     - 16,034
     - 11,306
     - 11,345
   * - Cells added, removed, resized, moved; nets rerouted
     -
     -
     - 49, 0, 0, 0; 96

Flat timing, scan and the patched RTL
-------------------------------------

The flat timing of the base top (flat-timing-18) read release 1.3's figures
again, 0.372 ns between clocks at the slow corner, and that of the ECO'd top
(flat-timing-19) those of flat-timing-17:

.. code-block:: text

   PASS  insertion delay at most 5.1 ns      4.075 ns (lclk, slow, a record queue entry)
   PASS  lclk_out within 0.1 ns of mean lclk +0.082 ns slow, +0.037 typ, +0.025 fast
   PASS  hclk_out within 0.1 ns of mean hclk +0.077 ns slow, +0.043 typ, +0.029 fast
   PASS  skew within wclk, lclk, hclk        0.381, 0.420, 0.386 ns (slow)
   PASS  skew between clocks at most 0.6 ns  0.366 ns slow, 0.253 typ, 0.158 fast
   FLAT TIMING PASS (slow), (typ), (fast)

The scan shift simulation of the ECO'd top passed through all 20 chains, chain
19 with the four select registers (1,180 flops), and its copy with two scan
inputs of ``u_chan2`` swapped failed as it must. The four-state reset
simulation passed all 27 cases on the patched RTL, and the record queue check
passed on the patched queue, its bad copy failing as it must.

Hand-off
--------

``make handoff``, ``make handoff-check``, ``make handoff-check-bad`` and
``make handoff-reports`` ran afterwards in the same checkout, the top's views
taken from the ECO'd top; the figures are in the integration notes and
``runs/reports/``.

Not covered by this run
-----------------------

- The DRC ran without the kit's extra rules.
- The scan shift simulation runs without delays and captures one pattern.
- The counter saturation and record queue checks run outside sign-off's mutant
  check, so the top's survivors 2 and 18 stay counted there, at both tops.
- Releases 1.0 to 1.2 were not built again.
