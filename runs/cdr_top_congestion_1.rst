Global-route overflow of the top (top-grt-6 to top-route-10)
============================================================

The top of release 1.0 reached detailed routing with its global route far over
capacity. We read the release's databases again (top-grt-6). The first global
route of the stage ended as follows, and the stage's repair left 16,679 tracks
over on 6,760 gcell edges:

.. code-block:: text

   [INFO GRT-9010] 8116 gcell edges exceed the adjusted capacity by 18065 tracks; all have free tracks.
   Metal3          381481        141330           37.05%            11 /  0 / 13302
   Metal5          924099        243068           26.30%             4 /  0 / 3572
   [INFO GRT-9011] Tightest area (1598.4, 1310.4) (1627.2, 1339.2) um: 140% of what detailed routing can fill; 3.8% of the die is above 100%.

The router does not stop on such overflow. Where every edge still has free
tracks it reports the overflow and goes on, and detailed routing of the release
then put 13.7% of the wire off the tracks. The figures below come from the
congestion report of the stage, with each gcell edge's overflow shared between
its layers by the wires that the guides put on each.

Cause
-----

94% of the overflow was east-west, and 76% lay in the band north of the two fail
log macros. The macros block Metal1 to Metal4, so an east-west wire passes them
either over a macro on Metal5 or north of it on Metal3 and Metal5. At a strip of
320 um that band was 98.6 um high, 78.6 um of it rows. About 645 nets crossed
the strip at x = 1,600 um, over ``u_log_low`` (240 on Metal3, 405 on Metal5).

.. list-table:: Overflow at the end of the global-route stage (tracks)
   :header-rows: 1

   * - Region
     - All
     - Metal3
     - Metal5
     - Metal2, Metal4, TopMetal1
     - After
   * - North of ``u_log_low``
     - 6,640
     - 5,556
     - 878
     - 205
     - 0
   * - North of ``u_log_high``
     - 6,127
     - 5,089
     - 897
     - 141
     - 0
   * - Halo band south of the macros
     - 1,398
     - 1,153
     - 240
     - 5
     - 0
   * - Over ``u_chan1``'s north pin segment
     - 867
     - 612
     - 57
     - 198
     - 0
   * - Along the north edges of ``u_chan1`` and ``u_chan2``
     - 713
     - 608
     - 97
     - 8
     - 0
   * - Over the other three pin segments
     - 515
     - 391
     - 39
     - 85
     - 0
   * - Over the macros
     - 380
     - 1
     - 4
     - 375
     - 0
   * - Rest of the strip
     - 39
     - 12
     - 0
     - 27
     - 0

The wires that crossed the overflowed edges over the two macro columns were,
counted once for every such edge they crossed:

- the record queues' entries into the writer's select, 25%, which synthesis
  merged with the writer's channel select, so that all four queues gather round
  the writer;
- the partitions' fail records into the queues of ``u_chan1`` and ``u_chan2``,
  and those queues' own wires, 19%;
- the register read data from ``u_chan0`` and ``u_chan1`` and the fail log read
  data to the AHB slave at the east end, 11%;
- the writer's macro data, 9%, and its grants back to the queues, 7%.

Those two queues had no room near their pins. The feed slice fences held 231
cells (12,700 um2) in 290 x 240 um each, and with the macros they left 88,800 um2
of free rows over each of ``u_chan1`` and ``u_chan2``. The placer put 490 of
``u_queue1``'s 844 cells west of x = 750 um, 1.3 mm and more from its pins at
x = 2,000 to 2,290 um, and ``u_queue2`` in two heaps at x = 500 to 1,000 um and
3,500 to 4,000 um. The repeaters cut by length at placement were 309 cells, 115 of them north of the
macros, and were not a cause of their own.

Fix
---

- Feed slice fences 100 um high (44% full), and the AHB fence kept at 50 um
  along the core's north edge, so that the rows over each pin segment are free
  for the queue.
- The strip from 320 to 480 um (die 4,610.64 x 1,630.32 um, 10.9% more area).
- No rows within 60 um north of the macros, halo included. That band carries
  wires only, and has no rails and so no supply via stacks.
- Placement density 0.45 instead of 0.55. At 0.55 the rows round the writer
  filled to 60% while the strip's ends stayed empty.
- Layer adjustments of the top 0.3 on Metal3 and 0.1 on Metal4 to TopMetal1,
  Metal2 unchanged at 0.65.

Each step was judged at global route on the same netlist:

.. list-table:: Overflow after the first global route of the stage, and at its end
   :header-rows: 1

   * - Run
     - Change
     - First route
     - End of stage
     - Setup, hold after repair (ns)
   * - top-grt-6
     - release 1.0
     - 18,065
     - 16,679
     - 0.96, 0.09
   * - top-grt-7
     - strip 380 um, fences 100 um
     - 789
     - 770
     - 0.86, 0.10
   * - top-grt-8
     - strip 400 um
     - 314
     - 301
     - 1.10, 0.10
   * - top-grt-9
     - strip 440 um
     - 89
     - 72
     - 1.12, 0.11
   * - top-grt-10
     - strip 480 um
     - 33
     - 28
     - 1.02, 0.10
   * - top-grt-11
     - band of 60 um without rows
     - 22
     - 11
     - 0.70, 0.10
   * - top-grt-12
     - placement density 0.45
     - 11
     - 5
     - 0.95, 0.10
   * - top-grt-13
     - band of 100 um (not kept)
     - 8
     - 3
     - 0.52, 0.10
   * - top-grt-14
     - Metal3 adjustment 0.3
     - 0
     - 0
     - 1.18, 0.10
   * - top-grt-15
     - and 0.1 on Metal4 to TopMetal1
     - 0
     - 0
     - 1.03, 0.10

From top-grt-10 on, the overflow left sat in gcells under the TopMetal1 straps,
where a via stack from Metal1 stands every 7.56 um and takes 3 of 22 east-west
tracks:

.. code-block:: text

   comment: capacity:19 usage:20 congestion:1
   bbox = (2685.6000, 1396.8000) - (2692.8000, 1404.0000) on Layer -

The router ends its extra rounds at the sixth, and each round about halves the
overflow, so a few single tracks over stayed at the partition's adjustments
however the strip grew. The band of 100 um left 0.52 ns of setup at global route
(from ``div_rst_n`` to the divider's reset register), against 0.95 ns with 60 um,
so it was not kept.

top-grt-14 had no overflow in its own stage, but the fresh global route of the
routing stage had one track over at the clock hub (top-route-9). With 0.1 on the
upper layers both global routes of top-grt-15 and top-route-10 end with none.

.. list-table:: Global-route overflow by layer, first route of the stage (tracks)
   :header-rows: 1

   * - Layer
     - top-grt-6
     - top-grt-7
     - top-grt-12
     - top-grt-15
   * - Metal2
     - 666
     - 0
     - 1
     - 0
   * - Metal3
     - 13,302
     - 522
     - 9
     - 0
   * - Metal4
     - 83
     - 1
     - 0
     - 0
   * - Metal5
     - 3,572
     - 207
     - 1
     - 0
   * - TopMetal1
     - 442
     - 59
     - 0
     - 0
   * - Total
     - 18,065
     - 789
     - 11
     - 0

Result
------

.. code-block:: text

   Total          3103558        431031           13.89%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9921] 0.0 % of the wire lies off the tracks of the design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - top-grt-15 to top-eco-7
   * - Die
     - 4,610.64 x 1,470.32 um
     - 4,610.64 x 1,630.32 um
   * - Global-route overflow, stage and routing stage
     - 16,679 and 16,030
     - 0 and 0
   * - Global-route wire
     - 4,462 mm
     - 3,740 mm
   * - Detailed routing, first and last pass
     - 5,026 and 0 faults, 313 s at 8 threads
     - 320 and 0 faults, 7 s at 4 threads
   * - Wire off the tracks
     - 13.7%
     - 0.0%
   * - Setup, hold at global route (ns)
     - 0.96, 0.09
     - 1.03, 0.10
   * - Setup, hold after detailed routing (ns)
     - 0.64, 0.03
     - 1.19, 0.03
   * - Setup, hold after the ECO stage (ns)
     - 0.63, 0.10
     - 1.13, 0.11
   * - Setup, hold at sign-off (ns)
     - 0.613, 0.090
     - 1.103, 0.112
   * - Routed wire at sign-off
     - 3,783 mm
     - 3,123 mm

.. figure:: ../doc/figures/cdr_top_congestion_before.png

   top-grt-6: overflow at the end of the stage (yellow one track, dark red ten
   and more), fail log macros dark grey, fences blue, cells grey.

.. figure:: ../doc/figures/cdr_top_congestion_after.png

   top-grt-15 on the same scale: no overflow. The cells gather round the writer,
   with the band without rows north of the macros.

The flow's slacks are at both corners with the flow's own extraction after
routing. Sign-off's slack, electrical, placement, macros, grid, routing,
antenna, clocks, DRC, LVS, power and IR checks passed on the layout of top-eco-7
(top-signoff-13), the partition and the SRAMs as black boxes in DRC and LVS:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        36 of 36 items passed, 149 s
   figures: period_ns=5.7143 setup_slack_ns=1.1033 hold_slack_ns=0.11207
   PASS  routing      6 of 6 items passed, 286 s
   PASS  clocks       16 of 16 items passed, 432 s
   PASS  drc          3 of 3 items passed, 807 s
   PASS  lvs          11 of 11 items passed, 1095 s
   ir drop/VDD 0.19175 % (at most 1.5), 2.3 mV at u_chan0 (595.32, 594.165)
   ir drop/VSS 0.20175 % (at most 1.5), 2.42 mV at u_chan0 (595.32, 594.01)

The floorplan check passes on the new floorplan (``make check-floorplan-top``),
and still fails the copy with the low fail log macro moved over ``u_chan1``'s
pins (``make check-floorplan-top-bad``). It holds no figure of the die's
height, so it needed no change. The two pictures are drawn by
``scripts/congestion_map.py`` from the stage's DEF and congestion report.

Not checked
-----------

- Of sign-off's checks only those named above ran on the new layout, each in
  a run of its own, so there is no whole sign-off run. The function and logic
  checks (the repairs changed the netlist), the scan shift simulation and the
  flat timing script did not run.
- No smaller strip was tried together with the band, the density and the new
  adjustments, so the die may be taller than it needs to be.
- The global-route stage still passes with overflow wherever free tracks
  remain, since the router only reports it. Nothing in the flow fails on it.
- When global route ends with no overflow the stage writes no congestion
  report, and an older one stays in the build folder.
- top-route-8 and top-route-9 were routed with 9 and 1 tracks over in the
  routing stage's own global route, to see how detailed routing took them. Both
  ended clean.
- The integration notes, the README's figures and the layout pictures still
  show the release's die of 4,610.64 x 1,470.32 um until the next full build.
