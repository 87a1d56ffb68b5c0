First placement of cdr_top (top-place-1)
=========================================

``make place-top`` took the top through views of the placed partition,
synthesis with ``cdr_chan`` as a black box, the floorplan, the power grid and
global and detailed placement with setup repair. The partition views came from
``build/cdr_chan/place.odb`` of chan-place-1 (its 604,416 um2 placement), one
Liberty file per corner, each
written in a session of its own from the partition's functional SDC without
its driving cells. Timing is at the slow corner (1.08 V, 125 C) with ideal
clocks, the 5% derates and each clock's setup uncertainty, and wires estimated
from placement. Slack inside the partitions is not part of these figures.

Floorplan
---------

The die follows from the partition's view and its TopMetal1 straps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Partition outline
     - 1,179.36 x 1,179.36 um
   * - Partition strap pitch (VDD at 15.0 um, VSS at 45.0 um from its west edge)
     - 60.0 um
   * - Partition pitch, the smallest multiple of 60 um above 1,179.36 um
     - 1,200 um (20 strap pitches), channel 20.64 um
   * - Margin, a multiple of both track pitches (0.48 and 0.42 um)
     - 40.32 um
   * - Die, 2 x 40.32 + 3 x 1,200 + 1,179.36 by 40.32 + 1,179.36 + 320
     - 4,860.00 x 1,539.68 um
   * - Fail log macros (MX), 10 um east of the west edge of u_chan1 and u_chan2
     - 1,250.32 and 2,450.32 um, y 1,239.68 um; east edge with its 20 um halo
       at 814.48 um from the partition edge, against 820 um of pin-free span
   * - TopMetal1 straps of the top
     - VDD at 55.32 + 60k um, VSS at 85.32 + 60k um, 2.2 um wide, full height

``check_power_grid`` found VDD and VSS connected, the four partitions' supply
pins included. The grid generator stops its straps at a block, so the flow
draws a strap of the top over each full-height supply pin of each partition,
which joins the straps of the strip and of the south margin.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 18,979 cells of the top (4,702 registers), 359,126 um2, beside 4
       partitions and 2 SRAMs
   * - Placed cells
     - 23,897, 395,309 um2 (26% of the rows' area)
   * - Worst setup slack, wclk / lclk / hclk
     - +1.42 / +0.21 / +2.86 ns (targets -0.29 / -0.57 / -1.14)
   * - Worst setup slack, lclk_out / hclk_out ports
     - -0.44 / -8.15 ns
   * - Total negative slack
     - -9.82 ns
   * - Worst hold slack, slow corner, ideal clocks
     - -0.72 ns (fail log SRAM data inputs)

The lclk figure moved between -0.33 and +1.09 ns over the placements of this
floorplan as it was refined (the AHB leaf moved, the wclk period set to an
exact quarter of hclk, the AHB fence added, new partition views), so it
should be read as close to zero. A first AHB fence over the whole pin-free part of u_chan3 took 0.24 mm2
from the rest of the strip: the placer then inflated cells by 83%, and lclk
fell to -4.31 ns inside ``u_queue3``. The fence now covers only the strip's
northeast corner above the last channel fence.

Worst paths
-----------

- hclk_out: ``u_resets.hready_block`` (wclk) to the port ``hreadyout``,
  -8.15 ns. The register forces ``hreadyout`` low after ``div_rst_n``. It
  launches on wclk and its port has 12.5 ns of output delay against
  hclk_out, so the path has 5.71 - 12.5 ns and can never be met. This is an
  RTL matter.
- lclk_out: ``u_resets.g_feed_block[n].block`` (wclk) to ``feed_ready[n]``,
  -0.44 ns, the same structure against 5.1 ns of output delay: 0.27 ns are
  left for clock-to-output and the wire to the north edge.
- lclk: ``u_queue0.record_valid`` to ``u_fail_log.write_record[54]``,
  +0.21 ns. The round-robin grant, the 4-way record select and about 1.2 mm
  of wire from the queue over u_chan0 to the writer between the log macros
  lie in one lclk cycle. Setup repair strung some 25 buffers along it in an
  earlier placement.
- wclk: ``div_rst_n`` to ``u_resets.divider_reset_n``, +1.42 ns. The hub's
  enables reach the farthest leaves (``u_leaf_ahb``, ``u_leaf3``) with
  +1.65 ns.
- hclk: ``u_fail_log.read_word[0]`` (lclk) to ``u_ahb.hrdata[16]``, +2.86 ns.

Early sign-off
--------------

``design.json`` did not exist yet, so ``signoff run signoff/cdr_top.toml
--early build/cdr_top/place.def`` was run with ``-D design=`` pointing at a
provisional design file outside the repository, which lists the RTL, wclk and
the four resets. That gave SIGNOFF PARTIAL: lock, sdc (20 items, both modes),
constrained (19 items) and exceptions (4 exceptions with reasons, each
matching a path) passed, and placement was not applicable (IHP needs no taps).
The 16 partition scan outputs have no arcs in the views yet, which only an
early run allows.

Not checked
-----------

- Clock tree, routing, hold at the fast corner, IR drop, antennas.
- The partition views are from placement with estimated wires, not from the
  routed partition.
- Scan: the top's four chains are not stitched.
