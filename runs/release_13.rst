Release 1.8: make signoff from a clean checkout (release-13)
============================================================

Release 1.8's layouts and records are commit ae5a533. A clean clone of it,
beside the working checkout and with its build folder linked outside it, ran
``make signoff`` (``scripts/signoff_all.sh``, layout at 8 threads, sign-off
with 12 jobs at its release bars). It built the partition and the top from the
committed files to GDS, signed both off, ran every check of the project on
them, and last packed the hand-off views of both levels and checked them.

Release-13 took 41 minutes of wall time and passed all 17 steps. The final DEF
of each level came out byte for byte equal to those of chan-signoff-24 and
top-signoff-41, and the flat timing equals flat-timing-35. Both sign-off runs
gave ``SIGNOFF PASS`` at the release bars in ``func``, ``shift`` and
``capture``, with ``signoff/pending`` empty and the record checks comparing
their figures with ``runs/signoff.csv``. They ran release 1.8's bench, with the
search beyond the pattern, on the RTL and on the netlists, and its coverage
and mutants. The kit's extra DRC rules are left out, as a release run leaves
them out above 10,000 cells.

.. code-block:: text

   pass  build-chan (47 s)
   pass  signoff-chan (523 s)
   pass  floorplan-check-chan (4 s)
   pass  abstract-antennas-chan (0 s)
   pass  scan-chan (74 s)
   pass  build-top (136 s)
   pass  signoff-top (652 s)
   pass  floorplan-check-top (4 s)
   pass  scan-top (307 s)
   pass  flat-timing (172 s)
   pass  flat-timing-planted (202 s)
   pass  fourstate (4 s)
   pass  loop-latency (17 s)
   pass  counter-saturation (32 s)
   pass  record-queue (8 s)
   pass  unit-select (8 s)
   pass  handoff (265 s)
   17 passed, 0 failed

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cdr_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cdr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

.. list-table:: Figures of the release bench (release-13) against release 1.7's bench on the same layouts (chan-signoff-24, top-signoff-41)
   :header-rows: 1

   * - Figure
     - ``cdr_chan`` 1.7 bench
     - ``cdr_chan`` 1.8 bench
     - ``cdr_top`` 1.7 bench
     - ``cdr_top`` 1.8 bench
   * - Line and branch coverage
     - 98.9%, 97.3%
     - 98.9%, 97.3%
     - 99.2%, 98.1%
     - 99.2%, 98.1%
   * - Mutants caught (all, control)
     - 96.7%, 100%
     - 96.7%, 100%
     - 93.3%, 100%
     - 93.3%, 100%
   * - Simulation of the twelve runs on the RTL (s)
     - 7.1
     - 7.3
     - 9.9
     - 9.4

The survivors are those of release 1.7: the partition's sampler tail bit, and
at the top the compare counter's saturation bit and an inverted entry gate
clock, which the unit checks catch.

Checks of the project
---------------------

- Spares: 396 in 36 groups in the partition, the farthest function cell 162.4
  um from a group against the reach of 175 um; 517 in 33 groups at the top,
  294.8 um against 350 um. The copies without one group failed, as they must.
- Scan shift simulation: 4 chains of at most 594 flops in the partition and
  20 of at most 1,179 at the top, no mismatch after the capture. The copies
  with two scan inputs swapped failed (553 and 1,107 mismatches).
- Flat timing, slow corner:

  .. code-block:: text

     PASS        insertion delay at most 5.1 ns               4.264 ns at u_queue1.g_entry[2].entry_q[5]$_DFF_P_/CLK (lclk), 179 spare flops without a clock left out
     PASS        lclk_out within 0.1 ns of mean lclk          -0.014 ns, pin 3.934 ns against 3.948 ns over 12817 sinks
     PASS        hclk_out within 0.1 ns of mean hclk          +0.032 ns, pin 4.010 ns against 3.979 ns over 862 sinks
     PASS        skew within wclk at most 0.6 ns              worst 0.433 ns over 2014 register pairs, spread 0.174 ns
     PASS        skew within lclk at most 0.6 ns              worst 0.420 ns over 469914 register pairs, spread 0.289 ns
     PASS        skew within hclk at most 0.6 ns              worst 0.368 ns over 10579 register pairs, spread 0.138 ns
     PASS        skew between clocks at most 0.6 ns           worst 0.336 ns over 3863 register pairs, table in skew_report_slow.rst
     PASS        planted 1.0 ns: limit fails                  worst crossing 1.360 ns against 0.6 ns

  The typical and fast corners passed too (skew between clocks 0.219 and
  0.163 ns).
- Four-state reset simulation, loop latency, counter saturation, record queue
  and the channel select proof passed, and each bad copy failed.

Hand-off
--------

The read-back check passed on every view of both levels (20 and 22 checks),
and every spoiled copy failed its own check. The slow Liberty of the top
matched the timing of its hand-off netlist, SPEF and SDC at all 1,006 port
figures within 50 ps (largest +39.6 ps, hold of ``feed_valid[1]``). Both LEFs
keep release 1.4's outline and pins (``compare-abstracts``), and the copy with
a pin moved failed. The reports of this run are committed in
``runs/reports/``. The static IR drop:

.. code-block:: text

   cdr_chan VDD    0.051    1.5   0.618 hold5262 (864.502, 204.455)
   cdr_chan VSS    0.051    1.5   0.607 _19481_ (881.76, 208.193)
   cdr_top  VDD    0.181    1.5   2.180 u_chan0 (595.32, 594.165)
   cdr_top  VSS    0.191    1.5   2.290 u_chan0 (595.32, 594.01)
   in all   VDD    0.233    3.0   2.798 sum of the two levels
   in all   VSS    0.242    3.0   2.897 sum of the two levels

Not run
-------

- The kit's extra DRC rules, as above.
- CI is not part of the release run. ``.ci/run`` passed 14 of 14 steps in
  10 min 34 s in a clean clone of ae5a533 with an empty HOME, run after
  release-13.
