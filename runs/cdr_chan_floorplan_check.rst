Floorplan check of cdr_chan (chan-place-1)
==========================================

``scripts/check_floorplan.py`` holds the placed DEF and the flow's settings
(``flow/cdr_chan/config.tcl``) to the floorplan. We ran it on the placed
partition of chan-place-1 (``make check-floorplan-chan``) and on a spoiled copy
of the same DEF (``make check-floorplan-chan-bad``), in which the care buffer
is turned from MX to R0 and ``reg_sel`` is moved to the west edge.

.. list-table::
   :header-rows: 1

   * - Check
     - Placed partition
     - Spoiled copy
   * - outline (square of the set side)
     - pass
     - pass
   * - every instance placed
     - pass
     - pass
   * - expected buffer R0 northwest, care buffer MX southeast, capture buffer MX southwest
     - pass
     - fail (care buffer R0)
   * - keep-outs (no cell within the 12 um macro halo)
     - pass
     - pass
   * - utilization (45 to 60% placed, start target 52%)
     - fail (43.8%)
     - fail (43.8%)
   * - comparator pins in the south gap, other pins north at 820 um or more
     - pass
     - fail (``reg_sel`` at x = -0.36 um)
   * - no pins on the west and east edges
     - pass
     - fail (``reg_sel``)
   * - signals and pins on Metal1 to Metal5
     - pass
     - pass
   * - supply pins on TopMetal1 only
     - pass
     - pass
   * - straps on the 60 um pitch from 15 um
     - pass
     - pass

The placed partition fails only on utilization, which follows from the
outline (see the outline record). The spoiled copy fails four checks and the
make target reports that it failed as it must. Scan chains are not checked
yet, since they are not stitched.
