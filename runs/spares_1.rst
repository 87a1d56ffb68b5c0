Release 1.5: spare cells at both levels
=======================================

Release 1.5 lays both levels out again from the RTL with release 1.4's channel
select folded in, and places spare cell groups by query after global placement
(``flow/common/spares.tcl``; the specification, Spare cells). The floorplans
of release 1.3 stand: the 1,110 um partition and the 4,610.64 x 1,630.32 um top
with its 480 um strip, macros, fences and pins. The runs below decided the
spare plan, in this order.

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Outcome
   * - spare-place-1
     - The partition through placement with 36 groups of ten cells (a flop,
       five gates, a ``buf_4`` and three ties), the early sign-off and the
       floorplan check
     - 360 spare cells; early sign-off and floorplan check passed
   * - spare-signoff-1
     - The partition of spare-place-1 laid out to GDS and signed off
     - Every check passed but ``record``, whose figures moved from release
       1.4's (setup +0.918 ns, hold +0.069 ns, 20.145 mW)
   * - spare-review-1
     - The spare plan read against the requirements alone (design review,
       Review of release 1.5's spare cells)
     - Nine faults, R50 to R58; among them the reach costed on the spare's
       wire alone and no delay cell for a hold miss on a new path
   * - spare-place-2
     - The partition with a delay cell in every group, then the top on its
       views with the register, fence and strip groups
     - 396 spare cells in 36 groups at the partition, 517 in 33 groups at the
       top (2 register, 8 fence, 23 strip); the spare check passed on both
   * - chan-signoff-16, top-signoff-30
     - Both levels to GDS and signed off with ``--record``
     - Below

Reach and grid
--------------

The first plan cost a spare's distance by the load of its wire alone, 0.56 ns
for a ``nor2_1`` at 175 um. The review (R50) asked for the whole path with the
slower edges that a long wire brings, which reads 0.79 ns, and the budget is
now tied to the fastest clock that a group serves. The partition's reach
stays 175 um (0.79 ns against 0.857 ns, 15% of ``wclk``), and the top's 350 um
(1.52 ns against 1.714 ns, 15% of ``lclk``). The grid was not changed by the
review, only its derivation.

The plan's first count of strip groups, 19, took each grid point that fell on
a fail log macro or the band without rows as lost. The placement moves such a
point to the nearest free row site and keeps it when no group stands within a
third of the reach, so the strip holds 23 groups. The spare check reads its
count from the settings and failed once with a count of 24 before the settings
took 23.

.. code-block:: text

   PASS  spare names            396 spare cells in 36 groups
   PASS  tie fanout             108 tie nets, at most 8 loads (limit 8)
   PASS  open outputs           288 spare outputs, all open
   PASS  reach gate             36 groups hold one; worst 160.8 um from u_aligner.u_pattern_buf.u_care_buf.u_macro_4493 at (642.7, 240.0) to core07 over 18326 function cells; reach 175 um

Delay cells
-----------

Release 1.4's plan allowed its change up to 18 delay cells, and no group of
spare-place-1 held one (R51). A metal-only change that makes a new short path
can mend a hold miss only with cells within reach, and a chain of spare gates
adds about 0.06 ns a gate at the fast corner, so every group now holds one
``sg13g2_dlygate4sd3_1`` (about 0.26 ns at the fast corner), the register
groups two. spare-signoff-1 had left the partition's hold slack at +0.069 ns,
0.032 ns below release 1.4's, which such a change has to keep. With the delay
cells the partition holds 396 spare cells and 5,684 um2, and its start
utilization reads 52.4% with spares and 51.9% without.

Not run
-------

No metal-only change was made on release 1.5 to try the spares. The
sizing cases of the specification are argued from the group contents and the
reach, not laid out.
