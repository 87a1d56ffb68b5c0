Release 1.5: spare cells and the layout of both levels
======================================================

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
   * - chan-signoff-16
     - The partition to GDS and signed off with ``--record``
     - SIGNOFF PASS; setup +0.926 ns, hold +0.098 ns, 19.27 mW
   * - top-signoff-30
     - The top signed off beside the partition's run
     - Stopped: its power, IR, DRC and LVS checks read the partition's report
       before that run had written it
   * - top-signoff-31
     - The top signed off again with ``--record``
     - SIGNOFF PASS; setup +1.050 ns, hold +0.093 ns, 91.04 mW
   * - flat-timing-20
     - Flat timing of chan-signoff-16 and top-signoff-31 at three corners
     - FAIL at the slow corner: insertion delay, 179 sinks without a clock
   * - flat-timing-21
     - The slow corner again, with spare flops without a clock counted apart
     - PASS
   * - handoff-1
     - Hand-off views and their read-back check
     - FAIL: the netlist and SPEF items of both levels, on the timer's
       warnings at the spares' open outputs
   * - abstracts-1
     - Both hand-off LEFs against release 1.4's outline and pins
     - The partition equal; the top FAIL on 126 of its 137 west and east pins
   * - top-signoff-32
     - The top laid out again on a floorplan with release 1.4's west and
       east pins, and signed off with ``--record``
     - SIGNOFF PASS; setup +1.188 ns, hold +0.066 ns, 91.25 mW; spare check
       PASS with the farthest function cell 300.8 um from a group
   * - flat-timing-23, handoff-2
     - Flat timing of chan-signoff-16 and top-signoff-32; the hand-off views,
       their checks and both abstracts against release 1.4's
     - PASS at three corners (``lclk_out`` +0.077 ns at slow); hand-off
       check 20 and 22 items; all 547 signal pins of the top and the
       partition's 268 equal to release 1.4's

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

Unclocked spare flops
---------------------

The flat timing's insertion delay check fails on any register clock pin that
no clock reaches, and flat-timing-20 found 179 of them at the slow corner: the
36 spare flops of each partition and the 35 of the top, whose clock pins are
tied low. The check now counts a sink named ``spare_GROUP_flop_N`` apart and
names the count, and still fails on any other sink without a clock.

.. code-block:: text

   FAIL        insertion delay at most 5.1 ns               4.124 ns at u_chan2/u_aligner.u_pattern_buf.issued_word[14]$_DFFE_PP_/CLK (lclk), 179 sinks without a clock
   PASS        insertion delay at most 5.1 ns               4.124 ns at u_chan2/u_aligner.u_pattern_buf.issued_word[14]$_DFFE_PP_/CLK (lclk), 179 spare flops without a clock left out

The hand-off check failed for a like reason (handoff-1). It counts the loads
of every driver that the SPEF leaves without parasitics, and for a spare's
open output the timer gives the net as ``NULL``, whose lookup raised 576
warnings in the partition, and the check fails on any warning. An open output
now counts no load, and both levels' checks pass.

Pins of the top
---------------

The floorplan placed the top's south and north pins straight across from the
partitions' pins, and the AHB and test ports on the east and west edges with
the pin placer, which orders them by the netlist. On the folded RTL the placer
put 126 of those 137 pins elsewhere than in release 1.4 (abstracts-1), while the
partition's abstract and the top's outline and other pins stayed equal.

.. code-block:: text

   cdr_top against release 1.4
   PASS  size               (4610.64, 1630.32) and (4610.64, 1630.32)
   PASS  pin names          549 and 549; only before: [], only after: []
   FAIL  pin shapes         1151 port rectangles, 126 pins differ ['div_rst_n', 'haddr[0]', 'haddr[10]', 'haddr[11]', 'haddr[12]']

The floorplan now places the west and east pins from a table
(``flow/cdr_top/edge_pins.tcl``) that ``scripts/edge_pins.py`` writes from
release 1.4's outline and pins in ``tests/cases``, and stops if a port is left
without a place. The new floorplan's abstract equalled release 1.4's in all 547
signal pins, and the top was laid out again from it (top-signoff-32).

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
