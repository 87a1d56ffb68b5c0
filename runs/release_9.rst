Release 1.6: make signoff from a clean checkout (release-9)
===========================================================

Release 1.6 is commit 0914d03. A clean clone of it, beside the working
checkout and with its build folder linked outside it, ran ``make signoff``
(``scripts/signoff_all.sh``, layout at 8 threads, sign-off with 12 jobs at its
release bars). It built release 1.5's partition and top from the committed
files to GDS and signed both off, ran every script of the project on them,
then made release 1.6's change on the routed top, signed the changed top off
and ran the project's checks on it, and last packed the hand-off views of the
partition and the changed top and checked them.

Release-9 took 114 minutes and passed all 25 steps. The partition's, release
1.5's top's and the changed top's final DEF came out byte for byte equal to
those of chan-signoff-16, top-signoff-32 and eco-signoff-3, and the picture of
the change equals the committed one. All three sign-off runs gave ``SIGNOFF
PASS`` at the release bars in ``func``, ``shift`` and ``capture``, with
``signoff/pending`` empty and the record checks comparing their figures with
``runs/signoff.csv``. The kit's extra DRC rules are left out, as a release run
leaves them out above 10,000 cells.

.. code-block:: text

   pass  build-chan (156 s)
   pass  signoff-chan (729 s)
   pass  floorplan-check-chan (6 s)
   pass  abstract-antennas-chan (0 s)
   pass  scan-chan (124 s)
   pass  build-top (340 s)
   pass  signoff-top (931 s)
   pass  floorplan-check-top (12 s)
   pass  scan-top (540 s)
   pass  flat-timing (382 s)
   pass  flat-timing-planted (439 s)
   pass  flat-timing-gating-bad (368 s)
   pass  fourstate (5 s)
   pass  loop-latency (25 s)
   pass  counter-saturation (72 s)
   pass  record-queue (16 s)
   pass  unit-select (20 s)
   pass  build-eco (83 s)
   pass  check-eco (23 s)
   pass  signoff-eco (1218 s)
   pass  scan-eco (458 s)
   pass  flat-timing-eco (360 s)
   pass  eco-paths (28 s)
   pass  fourstate-eco (6 s)
   pass  handoff (527 s)
   25 passed, 0 failed

Sign-off
--------

.. code-block:: text

   chan-signoff-18  SIGNOFF PASS cdr_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults
   top-signoff-34   SIGNOFF PASS cdr_top: 31 passed; not applicable: frozen, rebuilt, faults
   eco-signoff-4    SIGNOFF PASS cdr_top_eco: 32 passed; not applicable: rebuilt, faults

The changed top (``signoff/cdr_top_eco.toml``, eco-signoff-4)::

   PASS  lock         2 of 2 items passed
   PASS  slack        54 of 54 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       15 of 15 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed

The goals hold the change to 0 cells added, removed, moved and resized and
12 nets rerouted, and the frozen check keeps ports, pins, pin order, outline,
placement, the clock tree, the base layers and Via3 to TopMetal2 as release
1.5 has them.

Checks of the project on the changed top
----------------------------------------

- ``check-eco-def``: every net outside the 12, the components, pins and
  supply wiring equal release 1.5's DEF, and each data net keeps its old
  wires. The copy with one held wire moved failed.
- ``check-spares-eco``: 517 spares in 33 groups, three of them used, the rest
  tied with open outputs; the farthest function cell stands 324.5 um from a
  group on the routed top, against the reach of 350 um. Without the list of
  used spares the check failed on their ties and outputs, as it must.
- ``scan-eco``: the shift simulation passed through all 20 chains, which are
  release 1.5's, and failed on the copy with two partition scan inputs
  swapped.
- ``flat-timing-eco`` (flat-timing-28), the changed top with release 1.5's
  partition:

  .. code-block:: text

     PASS        lclk_out within 0.1 ns of mean lclk          +0.077 ns, pin 3.944 ns against 3.867 ns over 12797 sinks
     PASS        hclk_out within 0.1 ns of mean hclk          +0.009 ns, pin 3.921 ns against 3.911 ns over 862 sinks
     PASS        insertion delay at most 5.1 ns               4.197 ns at u_queue0.g_entry[6].entry_q[60]$_DFF_P_/CLK (lclk)
     PASS        skew between clocks at most 0.6 ns           worst 0.395 ns over 3897 register pairs

  The typical and fast corners passed too (``lclk_out`` +0.033 and
  +0.015 ns, skew between clocks 0.270 and 0.164 ns).
- ``eco-paths``: the figures of the run record of release 1.6, equal to
  those of eco-signoff-3.
- ``fourstate-eco``: the four-state reset simulation of the patched RTL
  passed.
- ``unit-select``: the proof passed, and its bad copy failed on the select
  port.

Hand-off
--------

The hand-off views of the top are those of the changed top. The read-back
check passed on every view and every spoiled copy failed its own check. Both
LEFs keep release 1.4's outline and pins (``compare-abstracts``), and the copy
with a pin moved failed. The reports of this run are committed in
``runs/reports/``. The static IR drop, from the changed top's sign-off run:

.. code-block:: text

   cdr_chan VDD    0.059    1.5   0.713 clkbuf_leaf_162_lclk (869.717, 219.692)
   cdr_chan VSS    0.060    1.5   0.719 clkbuf_3_3__f_wclk (899.76, 276.329)
   cdr_top  VDD    0.189    1.5   2.260 u_chan0 (595.32, 594.165)
   cdr_top  VSS    0.199    1.5   2.390 u_chan0 (595.32, 594.01)
   in all   VDD    0.248    3.0   2.973 sum of the two levels
   in all   VSS    0.259    3.0   3.109 sum of the two levels

Not run
-------

- CI ran separately on the same commit (14 of 14 steps, 875 s of wall time,
  with this run sharing the machine).
- The kit's extra DRC rules, as above. No GDS XOR of release 1.5's and 1.6's
  tops.
