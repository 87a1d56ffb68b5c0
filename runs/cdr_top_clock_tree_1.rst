Clock tree of the top (top-cts-1)
=================================

The tree follows the plan. The flow places every buffer of the trunk and the
H-tree by script, from the positions of the wclk pin, the hub and the six
leaves, which it finds in the placed database:

- The trunk starts with a buffer on the south band next to the wclk pin at the
  southwest corner, climbs the west margin (no rows there, 1.5 mm without a
  buffer) and runs east along the strip, 40 um north of the H-tree, with a
  buffer every 350 um to the root over the hub.
- The H-tree runs along the strip just north of the hub and the fail log
  macros. Its first level stands halfway between two partition leaves, its
  second over each partition leaf, with a repeater in every run longer than
  400 um. Each leaf driver is one row north of its leaf's cells and drives the
  three clock gates and the two enable registers.
- The AHB leaf hangs on the second-level buffer of ``u_leaf3``. The fail log
  leaf hangs on the root, because its own tree is deeper than the others.
- The trunk and H-tree nets keep to Metal4 and above, twice the width and
  spacing, and the steps after the tree leave them alone.

Below each leaf gate the partition's clock pin is driven straight from the
gate. The top's own registers on that gate get a head buffer, and the tree
builder makes a tree below each head only. The hub's registers and each leaf's
enable registers get a head of their own as well, and so do the forwarded
clock ports.

The partition's registers arrive at its clock pin plus the tree inside it,
which its view gives as a tree delay (0.93 ns slow, 0.41 ns fast at a 0.1 ns
transition). The flow then brings every group of registers to the latest one
at the slow corner: delay cells go in front of a partition's three clock pins
alike, or in front of a head. It does this once on placement estimates and
once more on global routes.

Arrivals of wclk at the slow corner, placement estimates:

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival (ns)
   * - first trunk buffer, at the pin
     - 0.18
   * - trunk at the strip
     - 0.41
   * - root over the hub
     - 1.33
   * - first level of the H-tree
     - 1.70
   * - leaf drivers of ``u_leaf0`` to ``u_leaf3``
     - 2.036, 2.037, 2.035, 2.053
   * - leaf drivers of ``u_leaf_ahb`` and ``u_leaf_log``
     - 2.053, 1.563

Registers of the top and of the partitions after the balance, slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Insertion (ns)
     - Spread (ns)
   * - tree, placement estimates
     - wclk, lclk, hclk
     - 3.40 to 3.60
     - 0.195, 0.238, 0.097
   * - global route
     - wclk, lclk, hclk
     - 3.80 to 4.11
     - 0.179, 0.293, 0.112

The trunk and H-tree came out 0.3 to 0.5 ns slower on global routes than on
placement estimates, and in a first trial with clock nets allowed on Metal3 the
four partition pins differed by 0.37 ns there. Keeping the clock nets on
Metal4 and above, and the second balance on global routes, brought that
difference to 0.13 ns and the spread to the figures above.

Timing after the tree and repair at slow setup and both-corner hold, before
global route: setup -0.31 ns (scan ports of the partitions in functional
mode), hold +0.10 ns.

Not checked at this stage: the skew between clocks at crossing endpoints,
which needs the flat timing script across the partitions' netlists.

The figures come from the tree at 6aabcb1 with the top's flow as changed in
these records, before it was committed. The scan chains were stitched by the
stitching script as committed there.
