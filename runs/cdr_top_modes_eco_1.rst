Repair in all three modes, and an ECO that follows extraction (top-modes-1 to top-modes-3)
==========================================================================================

Release 1.0 left the top's ECO stage with work that belongs to the flow: it
added buffers to the scan ports, to the fail log read data and to the scan
nets in shift mode, and repaired hold to a margin on every endpoint under it,
whether or not the extracted routes showed a fault. These runs move each fix
into the stage where it belongs and leave the ECO with what extraction shows.
They were made at four threads in a scratch build, on the partition rebuilt
with the same change; the release build runs at eight.

What changed
------------

- Placement, the clock tree stage and global routing time the modes ``func``,
  ``shift`` and ``capture`` together, each at the stage's corners. The test
  modes get scenes of their own (``shift_slow``, ``capture_fast`` and so on).
  We chose one merged session over repairing one mode after the other, because
  a repair in one mode can break another mode that is not loaded at the time.
  The same holds at both levels.
- The scan ports get their buffers at placement, right after the top's chains
  are stitched, and are held against repair.
- The fail log read data get no buffers of their own. Design repair at
  placement and global routing, at sign-off's RC corners with a 15%
  capacitance margin, keeps every SRAM output under its 64 fF limit.
- The routing stage repairs antennas in rounds until the check is clean.
- The ECO extracts, counts electrical faults, setup misses, hold slack under
  0.05 ns and antenna faults in every scene, and repairs only the kinds that it
  found. It prints the count of added, resized and removed cells.

Runs
----

top-modes-1 kept the hold margin of 0.1 ns ahead of routing. The routed top
read 0.024 ns of hold at the fast corner in the flow's extraction, into
``u_queue0.entries[5][90]``, and the ECO, which then repaired only misses,
changed nothing. Sign-off read the same path at -0.001 ns:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.001455 ns (at least 0),
     u_fail_log.timestamp[18]$_DFF_P_/Q to u_queue0.entries[5][90]$_DFFE_PP_/D

Detailed routing took 0.076 ns from what the global routes foretold, and
sign-off's extraction read 0.026 ns less than the flow's. Hold is now repaired
to 0.15 ns ahead of routing, and the ECO treats hold under 0.05 ns as a miss.

top-modes-2 routed with 0.065 ns of hold, but the routing stage left four nets
over the antenna ratio after its one round of repair (ratios of 396 to 889 on
Metal5 at repeater inputs), and the ECO's repair on global routes did not reach
them. Sign-off also found the 20 ``scan_in`` ports without a buffer: repair
had folded each buffer into the ``scan_en`` gate behind it. The antenna repair
now runs in rounds in both stages, and the scan port buffers are held.

top-modes-3 ended with nothing for the ECO to do:

.. code-block:: text

   faults after extraction: electrical 0 setup 0 hold 0 antenna 0
   eco changes: added 0 (), resized 0, removed 0

Sign-off's slack, electrical and antenna checks passed on it in all three
modes, with setup +0.322 ns and hold +0.095 ns.

Changes made by the ECO
-----------------------

.. list-table::
   :header-rows: 1

   * - Kind of change
     - Top, release 1.0 (top-eco-3)
     - Top, top-modes-3
     - Partition, both
   * - Scan port buffers
     - 24
     - 0 (40 at placement, one at each scan port)
     - no ECO stage
   * - Fail log read data buffers
     - 38
     - 0
     -
   * - Shift-mode buffers and resized cells
     - 47 and 209
     - 0
     -
   * - Hold buffers
     - 183, for 9 endpoints
     - 0
     -
   * - Antenna jumpers and diodes
     - 3 jumpers
     - 0
     -

The partition has no ECO stage, before or after. Its placement, clock tree and
global routing stages repair in all three modes now, and its routed layout
reads setup +0.920 ns and hold +0.104 ns in every mode in the flow's
extraction.

Integrated build and the tie-high tree
--------------------------------------

The first build at eight threads with every change of this release (the
floorplan for a global route without overflow and the forwarded clocks'
balance included) passed every sign-off check but one (top-signoff-14):

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over;
     worst u_fail_log.u_log_high.u_macro/A_BM[31] 0.6332 ns (at most 0.5952)

The pin hangs on a ``sg13g2_buf_1`` that drives 74 fF: the last of nine
buffers between the top's one ``sg13g2_tiehi`` and its loads. Timing-driven
global placement had built that tree for fanout. The flow's timer takes the
whole tree as constant and reported a slew of 0.013 ns on the pin, so neither
repair nor the ECO saw the fault, and counting faults within the repair's
margins in the ECO changed nothing (top-signoff-15 read 0.689 ns on the
rebuilt tree). Placement now removes the buffers on tie nets (1,036) and gives
each load its own tie cell (4,855 high, 306 low). The next layout passed
sign-off's slack, electrical, antenna and placement checks in all three modes,
with setup +1.054 ns and hold +0.100 ns (top-signoff-16), and its ECO again
changed nothing.

Not checked here
----------------

These runs were judged by sign-off's slack, electrical and antenna checks
only, at four threads. The whole sign-off of both levels runs in the release
build.
