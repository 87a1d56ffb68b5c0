Release 1.7: make signoff from a clean checkout (release-12)
============================================================

Release 1.7 is commit b5997bc. A clean clone of it, beside the working
checkout and with its build folder linked outside it, ran ``make signoff``
(``scripts/signoff_all.sh``, layout at 8 threads, sign-off with 12 jobs at its
release bars). It built the partition and the top from the committed files to
GDS, signed both off, ran every check of the project on them, and last packed
the hand-off views of both levels and checked them.

Release-12 took 51 minutes of wall time and passed all 17 steps. The final DEF
of each level came out byte for byte equal to those of chan-signoff-22 and
top-signoff-39, and the flat timing equals flat-timing-34. Both sign-off runs
gave ``SIGNOFF PASS`` at the release bars in ``func``, ``shift`` and
``capture``, with ``signoff/pending`` empty and the record checks comparing
their figures with ``runs/signoff.csv``. The kit's extra DRC rules are left
out, as a release run leaves them out above 10,000 cells.

.. code-block:: text

   pass  build-chan (53 s)
   pass  signoff-chan (638 s)
   pass  floorplan-check-chan (4 s)
   pass  abstract-antennas-chan (0 s)
   pass  scan-chan (72 s)
   pass  build-top (144 s)
   pass  signoff-top (657 s)
   pass  floorplan-check-top (4 s)
   pass  scan-top (311 s)
   pass  flat-timing (182 s)
   pass  flat-timing-planted (187 s)
   pass  fourstate (3 s)
   pass  loop-latency (16 s)
   pass  counter-saturation (32 s)
   pass  record-queue (10 s)
   pass  unit-select (11 s)
   pass  handoff (285 s)
   17 passed, 0 failed

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cdr_chan: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS cdr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Checks of the project
---------------------

- Spares: 396 in 36 groups in the partition, the farthest function cell 161.6
  um from a group against the reach of 175 um; 517 in 33 groups at the top,
  302.0 um against 350 um. The copies without one group failed, as they must.
- Scan shift simulation: 4 chains of at most 593 flops in the partition and
  20 of at most 1,179 at the top, no mismatch after the capture. The copies
  with two scan inputs swapped failed (489 and 1,180 mismatches).
- Flat timing, slow corner:

  .. code-block:: text

     PASS        insertion delay at most 5.1 ns               4.123 ns at u_queue2.g_entry[1].entry_q[26]$_DFF_P_/CLK (lclk), 179 spare flops without a clock left out
     PASS        lclk_out within 0.1 ns of mean lclk          -0.040 ns, pin 3.736 ns against 3.775 ns over 12801 sinks
     PASS        hclk_out within 0.1 ns of mean hclk          +0.048 ns, pin 3.824 ns against 3.776 ns over 862 sinks
     PASS        skew within lclk at most 0.6 ns              worst 0.552 ns over 465016 register pairs, spread 0.381 ns
     PASS        skew between clocks at most 0.6 ns           worst 0.434 ns over 3863 register pairs, table in skew_report_slow.rst
     PASS        planted 1.0 ns: limit fails                  worst crossing 1.293 ns against 0.6 ns

  The typical and fast corners passed too (skew between clocks 0.290 and
  0.201 ns).
- Four-state reset simulation, loop latency, counter saturation, record queue
  and the channel select proof passed, and each bad copy failed.

Hand-off
--------

The read-back check passed on every view of both levels (20 and 22 checks),
and every spoiled copy failed its own check. Both LEFs keep release 1.4's
outline and pins (``compare-abstracts``), and the copy with a pin moved
failed. The reports of this run are committed in ``runs/reports/``. The static
IR drop:

.. code-block:: text

   cdr_chan VDD    0.061    1.5   0.731 clkbuf_4_1__f_wclk (870.96, 143.132)
   cdr_chan VSS    0.061    1.5   0.736 clkbuf_4_1__f_wclk (870.96, 140.249)
   cdr_top  VDD    0.196    1.5   2.360 u_chan0 (595.32, 594.165)
   cdr_top  VSS    0.207    1.5   2.480 u_chan0 (595.32, 594.01)
   in all   VDD    0.257    3.0   3.091 sum of the two levels
   in all   VSS    0.268    3.0   3.216 sum of the two levels

Not run
-------

- CI did not run as one timed run here. In a clean clone of 2dfed11 (b5997bc
  with later documents) the function sign-off steps of both levels passed
  (475 s for the partition's, 549 s for the top's, side by side), and every
  step of the flow lane passed in a clean clone of b5997bc.
- The kit's extra DRC rules, as above.
