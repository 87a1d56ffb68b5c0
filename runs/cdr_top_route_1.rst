Routing the top (top-route-1, top-route-2)
==========================================

Both runs take the floorplan with the record queues free (top-grt-1) and the
clock tree of top-cts-1 through detailed routing, fill and extraction. The
partition enters by views written from its routed and stitched database
(``route.odb`` of the partition flow, sha256 f88ee51e...), one session per
corner. Timing below is the flow's own, at the
slow and fast corners in one session, with the 5% derates and extracted
parasitics.

top-route-1 routed clean except for 36 spacing markers on TopMetal1, all on
VSS where the strap that the flow draws over a partition's supply pin met the
straps of the strip and of the south margin. The two ended 0.13 um apart at
the partition's north and south edges, and VDD happened to meet end to end.
The flow now runs each of those straps one strap width past the partition's
edges. top-route-2 has no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-route-2
   * - Router markers
     - 36 (TopMetal1 spacing, VSS)
     - 0
   * - Antenna faults after routing
     - 0
     - 0
   * - Worst setup slack, slow (ns)
     - +0.10
     - +0.03
   * - Total negative slack (ns)
     - 0.00
     - 0.00
   * - Worst hold slack, fast (ns)
     - +0.08
     - +0.06
   * - Standard cells of the top (um2)
     -
     - 518,419 (28,656 cells)

Worst setup slack of each clock in top-route-2:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow setup (ns)
     - Fast setup (ns)
     - Slow hold (ns)
     - Fast hold (ns)
   * - wclk
     - +0.03 (``scan_out[1]``)
     - +1.56
     - +0.35
     - +0.10
   * - lclk
     - +0.15 (``u_chan1/scan_in[1]``)
     - +1.48
     - +0.11
     - +0.06 (fail log SRAM data)
   * - hclk
     - +0.95
     - +1.67
     - +0.32
     - +0.11
   * - lclk_out
     - +2.94 (``feed_ready[1]``)
     - +4.69
     - +0.17
     - +0.08
   * - hclk_out
     - +7.10 (``hreadyout``)
     - +8.62
     - +0.35
     - +0.12

The closest paths are the scan ports in functional mode, which the
partition's views time with their own budgets. The queue to fail log writer
path, +0.21 ns at top-place-1, meets with the queues next to the writer.

Registers of the top and of the partitions (the partition's clock pin plus
the tree delay of its view), from the wclk pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow insertion (ns)
     - Slow spread (ns)
     - Fast insertion (ns)
     - Fast spread (ns)
   * - wclk
     - 3.81 to 4.04
     - 0.24
     - 1.67 to 1.79
     - 0.12
   * - lclk
     - 3.73 to 4.06
     - 0.33
     - 1.62 to 1.79
     - 0.17
   * - hclk
     - 3.78 to 3.95
     - 0.17
     - 1.66 to 1.74
     - 0.08

The partitions' clock pins see wclk at 3.08 to 3.24 ns (slow). The skew
report of the timer reads 1.3 to 2.5 ns, since it compares the top's
registers with a partition's clock pin, without the tree inside, and the
leaf enable registers with their own gates.

About 37 mm of the top's signal wire (Metal2 to Metal5) runs over the
partitions in gaps of their abstracts, beside 139 mm on TopMetal1. The
abstract keeps the partition's own wires as obstructions, so the router keeps
its spacing to them, and the merged GDS is what decides.

Not checked here: clock skew between clocks at crossing endpoints inside the
partitions (the flat timing script), shift mode, and IR drop.

The figures come from the tree at 6aabcb1 with the top's flow as changed in
these records, before it was committed. The scan chains were stitched by the
stitching script as committed there.
