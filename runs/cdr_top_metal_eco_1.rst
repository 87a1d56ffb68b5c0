Release 1.6: metal-only select change on release 1.5's top
===========================================================

Release 1.6 keeps the channel select on a ``LOG_CTRL`` write with bits 7:4 all
zero (Channel select in the Hamamelis-CDR interface). The change was made on
release 1.5's routed top (``build/cdr_top/eco.odb``, commit d0bd669's layout)
with three of its spare gates, in Metal1 to Metal3 and Via1 and Via2 alone.
The RTL and testbench changes stand in ``eco/``, and ``flow/cdr_top_eco``
makes the change. The runs below decided it, in this order.

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Outcome
   * - eco-plan-1
     - The netlist change on release 1.5's routed database, timed on placement
       estimates before and after (``make eco-plan``)
     - 3 spares of ``ahb0`` within 61 to 95 um of the nets they join; select
       setup slack 7.46 to 6.52 ns at worst; every path through a spare
       0.50 ns of hold slack or more
   * - eco-route-1
     - ECO stage (``make eco-top``): rewiring by query, scratch routing of
       the 12 changed nets, splice, router and antenna checks of the whole top
     - no violation and no antenna fault after four rounds; two branch
       anchors moved for pin access and one for a rule against its own net
   * - eco-signoff-1
     - Sign-off ``--only frozen,goals,equiv,routing``
     - frozen, equivalence and routing pass; 0 cells added, removed, moved or
       resized, 12 nets rerouted. Goals could not read the bench figure,
       which that run left out
   * - eco-masks-1
     - The frozen check with Metal1, Via1 or Metal3 held as well
     - each fails (11 or 12 nets change there), so all five lower masks are
       needed
   * - eco-signoff-2
     - Sign-off ``--only logic,layout,timing``
     - 21 checks pass; setup +1.188 ns and hold +0.066 ns, as release 1.5
   * - flat-timing-26
     - Flat timing of eco-signoff-2 with release 1.5's partition
     - PASS at three corners; ``lclk_out`` +0.077 ns at the slow corner
   * - eco-signoff-3
     - Sign-off with ``--record`` and the patched testbench
     - SIGNOFF PASS, 31 checks; wrote the ``cdr_top_eco`` rows of
       ``runs/signoff.csv``

The release run that rebuilt all of it from a clean checkout is in
``runs/release_9.rst``.

ECO stage
---------

The stage found the select bits' ``a221oi`` gates (``_05478_``, ``_05480_``,
``_05482_``, ``_05484_``), their shared load ``_01373_`` and load_n
``_01374_``, and the nearest free spare of each kind. It printed the loads of
the load pair before and after, and only the eight A1 and B1 pins moved::

   load _01373_ before: _08162_/A1 _05846_/B _05484_/A1 _05482_/A1 _05480_/A1 _05478_/A1 _05477_/A
   load_n _01374_ before: _08162_/B1 _05484_/B1 _05482_/B1 _05480_/B1 _05478_/B1
   load _01373_ after: _08162_/A1 _05846_/B _05477_/A
   load_n _01374_ after: _08162_/B1 spare_ahb0_or2_0/A spare_ahb0_nor2_1/A
   eco spares: spare_ahb0_nor4_0 spare_ahb0_or2_0 spare_ahb0_nor2_1

The scratch routing of the first round could not reach the ``a221oi`` A2 pins
of ``net443`` and ``net445``, whose old vias cover them, and took the next
pins. The full check after that round found a rule broken between
``net444``'s branch and its own old wires at ``_05711_/A1``, and the branch
was routed again from ``_05897_/A1``. The fourth round was clean::

   round 1: anchors shut in: _05478_/A2 _05482_/A2
   round 2: violations on branch nets at anchors _05711_/A1
   round 3: anchors shut in: _05480_/A2
   round 4: the router's check of the whole top found no violation

.. list-table:: New wires by net (from the scratch routing)
   :header-rows: 1

   * - Net
     - Kind
     - New wire (um)
     - Vias
   * - ``eco_select_zero``
     - new
     - 42.3
     - 8
   * - ``eco_select_load``
     - new
     - 112.0
     - 15
   * - ``eco_select_load_n``
     - new
     - 81.1
     - 11
   * - ``_01373_``
     - routed again
     - 25.7
     - 8
   * - ``_01374_``
     - routed again
     - 111.3
     - 10
   * - ``spare_ahb0_low_2``, ``_3``, ``_4``
     - routed again
     - 7.5, 6.0, 34.0
     - 7, 7, 13
   * - ``net443`` to ``net446``
     - branch from ``_05709_``, ``_05897_``, ``_05899_``, ``_05715_``
     - 158.3, 138.9, 144.4, 67.4
     - 8, 6, 6, 4

That is 929 um of new wire, against the plan's 605 um estimate, most of the
difference in the branches, whose anchors lie about 100 um east of the NOR4.
Sign-off's wire length grew by 819 um (Metal2 +338 um, Metal3 +481 um), since
the rerouted nets gave up some old wire. Two runs of the stage from the same
inputs gave the same final DEF.

``check-eco-def`` holds the rest of the layout to release 1.5's::

   PASS  components           unchanged
   PASS  pins                 unchanged
   PASS  specialnets          unchanged
   PASS  held nets            24428 nets outside the change, all unchanged
   PASS  changed nets         12 nets (3 new, 5 reroute, 4 branch), each routed, branches over their old wires

Changed paths
-------------

``make eco-paths`` times the top's netlist with the partition by its views,
on each top's sign-off parasitics, in mode ``func``. Setup is at the slow
corner and hold at the fast corner (ns).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup 1.5
     - Setup 1.6
     - Hold 1.5
     - Hold 1.6
   * - ``log_select[0]``
     - 7.622
     - 6.328
     - 0.458
     - 0.458
   * - ``log_select[1]``
     - 7.405
     - 6.284
     - 0.316
     - 0.316
   * - ``log_select[2]``
     - 7.428
     - 6.369
     - 0.409
     - 0.409
   * - ``log_select[3]``
     - 7.413
     - 6.322
     - 0.498
     - 0.498
   * - ``log_enable``
     - 7.526
     - 7.520
     - 0.393
     - 0.394
   * - ``log_clear``
     - 5.395
     - 5.393
     - 0.328
     - 0.329
   * - ``log_request``
     - 5.071
     - 5.069
     - 0.329
     - 0.329

The paths through the spares have 6.284 ns of setup slack at the least (NOR4
and NOR2) and 0.609 ns of hold slack (OR2), 0.620 ns (NOR2) and 0.759 ns
(NOR4). The change costs the select registers 1.06 to 1.29 ns of their setup
slack and no hold slack, since the new paths run beside shorter ones. The
top's least setup and hold slack, +1.188 ns and +0.066 ns, lie elsewhere and
did not move.

Sign-off
--------

eco-signoff-3 (``signoff/cdr_top_eco.toml``)::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS cdr_top_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: Release 1.5 against release 1.6
   :header-rows: 1

   * - Figure
     - Release 1.5 (top-signoff-32)
     - Release 1.6 (eco-signoff-3)
   * - Spares used
     - none
     - 1 ``nor4_1``, 1 ``nor2_1``, 1 ``or2_1``
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 12
   * - Layers changed
     -
     - Metal1, Via1, Metal2, Via2, Metal3
   * - Cells at synthesis (sign-off's count)
     - 11,300
     - 11,327 (synthesis of the patched RTL)
   * - Wire length
     - 2,820,786 um
     - 2,821,605 um
   * - Setup, hold slack
     - +1.188, +0.066 ns
     - +1.188, +0.066 ns
   * - Power at the throughput workload (typical)
     - 91.2540 mW
     - 91.2542 mW
   * - Static IR drop of the top
     - 0.199%
     - 0.199%
   * - Line and branch coverage
     - 99.1%, 98.0%
     - 99.1%, 98.0%
   * - Mutants caught (all, control)
     - 93.3%, 100%
     - 93.3%, 100%

The mutants that survive are the two of release 1.5 (the compare counter's
saturation bit and an inverted entry gate clock), which the counter
saturation and record queue checks catch. No mutant of the draw fell on the
new zero test. The unit proof's bad copy, which drops a bit from it, is the
one mutant of it that was run.

Not checked
-----------

- The held layers are compared by sign-off's frozen check shape by shape. No
  GDS XOR of the two tops was run.
- No scratch routing with an empty change was run as a control. The full
  check after the splice and sign-off's DRC cover the result instead.
- The plan's timing used placement estimates. The routed figures above
  replace them.
