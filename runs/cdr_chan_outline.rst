Partition outline from the first synthesis (chan-synth-1)
=========================================================

The first synthesis of ``cdr_chan`` from complete RTL (``make synth-chan``,
slow corner, every register kept, ``ALIGN_OFFSETS`` = 43) gave these counts
(``build/cdr_chan/reports/synth_cells.txt``):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Registers
     - 2,352
     - 115,233
   * - Other logic
     - 12,292
     - 119,222
   * - Buffers
     - 1,284
     - 11,618
   * - Ties
     - 2
     - 15
   * - SRAM macros
     - 3
     - 350,789
   * - Logic cells without buffers and ties
     - 14,644
     - 234,455
   * - All cells
     - 15,933
     - 596,876

Synthesis reported the 5.71 ns clock met by its own layout estimate with
0.02 ns to spare, which only says that it traded the spare time for area. An
earlier netlist, from RTL that was still being completed, had 13,702 cells
and 566,799 um2; the conclusion below holds for both.

Derivation
----------

At 52% utilization (cells and macros over the core) the square would have a
side of sqrt(596,876 / 0.52) = 1,071.4 um.

That square cannot hold the floorplan. The capture buffer (416.64 um wide)
and the care buffer (685.49 um) stand side by side on the south edge, with
the comparator pins in the gap between them, so the south edge needs
1,102.13 um for the macros alone. At 1,071.4 um the two macros would overlap
by 31 um.

We therefore took the outline from the south edge:

- The side is a whole number of 30.24 um steps, the least common multiple of
  the site width (0.48 um) and the row height (3.78 um), so that rows and
  sites fill the core exactly.
- The core keeps three sites (1.44 um) from the west and east edges and one
  row (3.78 um) from the south and north edges, for the ends of the supply
  straps. The macros sit at the core corners.
- 39 steps give 1,179.36 um. The comparator gap is then
  1,179.36 - 2.88 - 1,102.13 = 74.35 um, close to the 77.9 um that the
  floorplan was checked with. 38 steps (1,149.12 um) would leave a 44.1 um
  gap, which is 20 um of rows between the macro halos for 33 pins, and would
  raise utilization by only two points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 1,179.36 x 1,179.36 um
   * - Core
     - (1.44, 3.78) to (1,177.92, 1,175.58) um, 1,378,599 um2
   * - Utilization at synthesis
     - 43.3%
   * - Utilization placed (chan-place-1)
     - 43.8%
   * - South comparator gap
     - 74.35 um

Open
----

The 52% starting utilization is missed by about 9 points, and the floorplan
check fails on it. Three ways out need a decision on the plan:

- Keep 1,179.36 um and state the start target as the macro-bound outline.
- Raise ``ALIGN_OFFSETS`` toward 48. The partition already has about 16,000
  cells, and 52% at 1,179.36 um would need about 370,000 um2 of standard
  cells, half as much again as now, which is padding rather than sizing.
- Move the capture buffer off the south edge (for example to the west edge
  above the front end, pins north), which allows a square near 1,075 um. The
  north pin segment from 820 um would then be about 250 um long for 235 pins.

The RTL was still changing during this run, so the counts above are those of
the first complete netlist, not a frozen one. The outline does not depend on
them unless the cell area grows past about 370,000 um2.
