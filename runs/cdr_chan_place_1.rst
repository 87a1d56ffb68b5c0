First placement of cdr_chan (chan-place-1)
==========================================

``make place-chan`` took the netlist of chan-synth-1 (15,933 cells) through
the floorplan, the power grid and global and detailed placement on the
1,179.36 um outline.
Timing is at the slow corner (1.08 V, 125 C) with ideal clocks, the 5% derates
and each clock's setup uncertainty, and wires estimated from placement.

Clock periods
-------------

The first attempt used the rounded periods 11.4286 ns (lclk) and 22.8571 ns
(hclk). Those are not an exact 1:2 ratio, so the timer found no common period
of lclk and hclk and timed the path from an hclk launch at 22.8571 ns to the
lclk edge at 22.8572 ns, a window of 0.1 ps::

    [WARNING STA-1010] clocks lclk and hclk have no common period in reach.
    Endpoint u_capture.u_capture_buf.u_macro/A_MEN   slack -1.611 (VIOLATED)

The SDC now sets hclk to 22.8571 ns and lclk and wclk to its exact half and
quarter (11.42855 and 5.714275 ns). Both are within the sign-off rounding of
the specified periods and never longer. With that the false miss went away
(figures from the earlier 13,702-cell netlist, on which it was found):

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS, rounded periods (ns)
     - WNS, exact ratios (ns)
   * - wclk
     - +1.53
     - +1.51
   * - lclk
     - -1.61
     - +2.50
   * - hclk
     - +3.45
     - +7.33

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, wclk / lclk / hclk
     - +1.78 / +2.48 / +7.42 ns (targets -0.29 / -0.57 / -1.14)
   * - Total negative slack
     - 0.00 ns
   * - Worst hold slack, slow corner, ideal clocks
     - -0.57 ns (SRAM data inputs)
   * - Trial global route overflow
     - 0 (15.1% of Metal2 to Metal5 used, tightest gcell 84%)
   * - Design area, cells and macros
     - 604,416 um2 (44.2% of the core)
   * - Runtime, synthesis to placement
     - about 11 s

Worst paths
-----------

- wclk: ``cmp_valid`` to ``u_recovery.u_front.pin_valid``, the pin register,
  +1.78 ns, with the 3.43 ns input delay. The comparator pin registers sit in
  the south gap. Between registers the worst is
  ``u_recovery.u_front.pin_data[26]`` to ``u_recovery.u_front.votes_late[15]``,
  +2.35 ns.
- lclk: ``u_aligner.u_pattern_buf.half_index[6]`` to
  ``u_aligner.u_pattern_buf.feed_ready``, +2.48 ns. The path has 53 cells and
  8.38 ns of logic, well above the budget of about 30 gate levels for an lclk
  cycle: the free-space throttle waits on the read pointer's half-word
  arithmetic. It passes with ideal clocks, but it is an RTL matter and is left
  to the pattern buffer's RTL. An earlier netlist had a similar path from the
  same ``half_index`` into ``u_aligner.u_elastic.level``.
- hclk: ``u_regs.cap_ack`` (lclk) to ``reg_rdata[24]`` (hclk), +7.42 ns.

Hold misses at the slow corner, all into the SRAMs' data and address pins
(for example ``u_expected_buf.u_macro/A_DIN[6]``, required 1.00 ns), are left
for hold repair after clock tree synthesis at the fast corner.

Power grid
----------

The grid has Metal1 rails (0.44 um), TopMetal1 straps over the whole
partition, and Metal5 straps (2 um, every 20 um) over each SRAM that cross its
Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and climb to TopMetal1. The
TopMetal1 straps are the partition's supply pins, and the top continues them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - TopMetal1 strap width
     - 2.2 um
   * - Pitch of each net
     - 60.0 um
   * - First VDD strap centre from the west edge
     - 15.0 um (then 75.0, 135.0 ... 1,155.0)
   * - First VSS strap centre from the west edge
     - 45.0 um (then 105.0 ... 1,125.0)
   * - Partition pitch at the top
     - 1,200 um (20 strap pitches), a channel of 20.64 um

``check_power_grid`` found both nets connected after placement. A rough static
drop on the earlier 13,702-cell placement (typical corner, ideal clocks, input
activity 0.2, 8.2 mW) read 0.28% on VDD and 0.36% on VSS against the
partition's 1.5%. It has no clock tree and no simulated activity, so it is
only an estimate.

Early sign-off
--------------

``make early-chan`` (``signoff run signoff/cdr_chan.toml --early
build/cdr_chan/place.def``, output in ``build/cdr_chan/signoff_early``) gave
SIGNOFF PARTIAL. Lock, sdc (22 items), constrained (19 items) and exceptions
(the four case analyses, each with its reason) passed, and placement was not
applicable, since IHP needs no taps. One note: the design file lists the shift
SDC among the flow's constraints, which the main mode does not read::

    PASS  exceptions   3 of 3 items passed, 23 s
    PASS  constrained  19 of 19 items passed, 23 s
    PASS  sdc          22 of 22 items passed, 24 s
    figures: timed_endpoints=5228 exceptions=4 excepted_endpoints=0
    SIGNOFF PARTIAL cdr_chan (not signed off): 4 passed; not applicable: placement

Not checked
-----------

- Hold at the fast corner, clock tree, routing, IR drop and antennas.
- Scan: the partition's scan ports are unconnected until the chains are
  stitched, so shift mode times only the port budgets.
