Forwarded clocks at their pins (top-route-5 to top-route-7)
===========================================================

On the release layout ``lclk_out`` and ``hclk_out`` reached their pins 0.34 and
0.23 ns after the mean arrival of lclk and hclk at the registers, at the slow
corner. The specification matches them to that mean, and now states the
tolerance as 0.1 ns at the slow, typical and fast corner. We made three layout
runs from the clock tree stage on, all from the release's placement, and the
third meets the tolerance at every corner.

Cause
-----

Each forwarded clock has a driver of its own on its leaf gate
(``lclk_out_driver`` on the lclk gate of ``u_leaf_log``, ``hclk_out_driver`` on
the hclk gate of ``u_leaf_ahb``), and the clock balance pads it like a head of
registers. It took the driver's arrival at its output pin. Between that pin and
the port stand the port buffer that placement puts at every output
(``sg13g2_buf_1``) and its wires, which the balance never saw. On the release
database (top-eco-3, flow extraction, slow corner, ns)::

   lclk_out_driver/X   4.133        hclk_out_driver/X   3.942
   output519/X         4.331        output484/X         4.227
   lclk_out            4.332        hclk_out            4.231

The port buffer and its wire added 0.20 and 0.29 ns, and the last delay cell at
global route took ``lclk_out`` 0.08 ns past the aim.

Fix
---

The clock balance counts each forwarded clock at its port, as its own generated
clock, and pads it last, to the mean arrival of its clock over the groups of
that clock (the four partitions' registers and the top's heads), not to the
latest group. A forwarded clock never sets the aim. The port buffers are kept
as they are once balanced, like the heads and delay cells.

The first run (top-route-5) with that change alone left ``lclk_out`` 0.12 ns
early at the slow corner. On global routes the balance had put the pin 0.02 ns
before the mean, and extraction then moved it 0.08 ns earlier while the
registers moved 0.02 to 0.04 ns later. The forwarded clocks had a chain of seven
delay cells of their own, each on a short net that global routing reads as
longer than it is extracted. In the second run (top-route-6) a forwarded clock's
driver moves behind the delay cells of the head on the same gate
(``leaf_log_lclk_top``, ``leaf_ahb_hclk_top``), so the two share them, and its
own cells only make up the rest.

In the third run the forwarded clocks landed within 0.02 ns of their mean on
global routes, and extraction then took ``lclk_out`` about 0.05 ns earlier
against its registers. Sharing the head's cells narrowed that drift, but did not
remove it, because the registers' trees below the head still read later
extracted.

The first run also showed that the nearest delay cell can overshoot. At global
route ``u_chan0`` to ``u_chan2`` took a ``sg13g2_dlygate4sd1_1`` for gaps of
0.20 ns and ended 0.14 ns past the aim, which raised the wclk spread at the
slow corner from 0.277 to 0.465 ns and the insertion delay from 4.439 to
4.685 ns. The second run therefore also took the nearest cell that passes the
gap by no more than the tolerance. That rule rests on the delays listed in the
configuration, which are far from those on the layout at the slow corner
(``sg13g2_buf_4`` 0.08 against 0.13 ns, ``sg13g2_dlygate4sd2_1`` 0.45 against
0.27 to 0.30 ns, ``sg13g2_dlygate4sd3_1`` 0.75 against about 0.58 ns). It chose
other cells for several heads, and the lclk registers behind ``u_leaf0`` and
``u_leaf3`` ended 0.36 ns apart, so the skew within lclk failed at the slow
corner (0.633 ns, ``u_queue0.record_valid`` to ``u_queue3.count[2]``). The rule
was taken out again, and the third run (top-route-7) keeps only the changes to
the forwarded clocks.

The flow's clock report gives each forwarded clock's arrival at its pin against
the mean of the top's sinks and of the partitions' registers, at the slow and
the fast corner. The flat timing script runs the typical corner as well, writes
the forwarded clocks against the mean of every register and SRAM of their clock
into its clock report, and fails on an offset over 0.1 ns.

Results
-------

Forwarded clock at its pin less the mean arrival of its clock at every register
and SRAM of both levels, both midway between early and late (flat timing, from
sign-off's netlist and parasitics, ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Release (flat-timing-5)
     - top-route-5 (flat-timing-6)
     - top-route-6 (flat-timing-7)
     - top-route-7 (flat-timing-8)
   * - slow
     - ``lclk_out``
     - +0.338
     - -0.123
     - -0.000
     - -0.066
   * - slow
     - ``hclk_out``
     - +0.230
     - -0.098
     - -0.028
     - -0.029
   * - typical
     - ``lclk_out``
     - +0.183
     - -0.099
     - -0.023
     - -0.063
   * - typical
     - ``hclk_out``
     - +0.142
     - -0.069
     - -0.021
     - -0.025
   * - fast
     - ``lclk_out``
     - +0.110
     - -0.075
     - -0.026
     - -0.059
   * - fast
     - ``hclk_out``
     - +0.095
     - -0.051
     - -0.022
     - -0.026

The release layout fails the new check at every corner but one, as it must
(flat-timing-5, run with the new script on the release's sign-off netlist and
parasitics)::

   FAIL        lclk_out within 0.1 ns of mean lclk          +0.338 ns, pin 4.317 ns against 3.979 ns over 12798 sinks
   FAIL        hclk_out within 0.1 ns of mean hclk          +0.230 ns, pin 4.195 ns against 3.964 ns over 857 sinks

Third run, slow corner::

   PASS        lclk_out within 0.1 ns of mean lclk          -0.066 ns, pin 3.949 ns against 4.015 ns over 12798 sinks
   PASS        hclk_out within 0.1 ns of mean hclk          -0.029 ns, pin 4.008 ns against 4.038 ns over 857 sinks

Sign-off counts its port budgets from the mean of the registers on port paths,
which lies later than the mean of all registers for lclk. Against that mean
(sign-off's clocks check) the release read +0.266 and +0.231 ns at the slow
corner, and the third run reads -0.079 and -0.061 ns (typical -0.078 and
-0.047 ns, fast -0.072 and -0.039 ns).

Setup and hold of the top, worst over every endpoint (ns). Sign-off is
``signoff run signoff/cdr_top.toml --only slack,clocks`` on each final layout,
mode ``func``; the flow figures are the stages' own reports on their
extraction or estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release
     - top-route-5
     - top-route-6
     - top-route-7
   * - flow, global route, setup / hold
     - 0.96 / 0.09
     - 1.10 / 0.10
     - 1.14 / 0.08
     - 0.66 / 0.05
   * - flow, detailed route, setup / hold
     - 0.64 / 0.03
     - 0.76 / 0.08
     - -0.31 / 0.04
     - 0.62 / 0.05
   * - flow, ECO, setup / hold
     - 0.63 / 0.10
     - 0.99 / 0.10
     - 0.86 / 0.10
     - 0.63 / 0.11
   * - sign-off setup, slow / typical / fast
     - 0.613 / 1.391 / 1.755
     - 1.065 / 1.490 / 1.726
     - 0.942 / 1.522 / 1.754
     - 0.654 / 1.430 / 1.754
   * - sign-off hold, slow / typical / fast
     - 0.286 / 0.176 / 0.093
     - 0.235 / 0.141 / 0.100
     - 0.350 / 0.198 / 0.088
     - 0.343 / 0.194 / 0.103
   * - sign-off hold in ``shift``, fast
     - 0.090
     - 0.100
     - 0.088
     - 0.103
   * - flat timing skew within lclk, slow (limit 0.6)
     - 0.463
     - 0.541
     - 0.633
     - 0.490
   * - flat timing skew between clocks, slow
     - 0.457
     - 0.498
     - 0.404
     - 0.411
   * - flat timing insertion delay, slow (limit 5.1)
     - 4.439
     - 4.685
     - 4.563
     - 4.398

In the third run sign-off's setup slack is 0.04 ns better at the slow corner
and equal at the fast one, and hold is better at every corner. The skew within
lclk at the slow corner rose from 0.463 to 0.490 ns and the skew within wclk
from 0.458 to 0.469 ns, both under the limit.

The second run's -0.31 ns after detailed routing is the record select path
from ``u_queue0.record_valid`` to ``u_fail_log.write_record[57]``, where a
``sg13g2_buf_1`` drove 0.53 pF of routed strip wire (2.57 ns). The ECO stage's
design repair mended it.

Not run or not checked
----------------------

- Sign-off ran only its slack and clocks checks on each layout. The GDS, DRC,
  LVS, antennas, the power grid and the electrical checks were not run on
  them, and no layout has a whole sign-off run.
- The flat timing read the release's partition netlist and parasitics, which
  these runs did not change.
- The flow's own clock report gives the slow and the fast corner only, because
  its sessions load those two for repair. The typical corner comes from the
  flat timing and sign-off.
- The flow still balances on global routes. The forwarded clocks landed within
  0.03 ns of their mean there, and moved by up to 0.05 ns more by extraction.
- The delays listed for the delay cells in the configuration are not those on
  the layout, and the balance of the register groups still chooses cells by
  them. This run record leaves that as it is.
- The committed reports in ``runs/reports`` are still the release's. The flat
  timing now writes a typical corner as well, which the hand-off reports copy.
- The ``capture`` mode was not timed.
