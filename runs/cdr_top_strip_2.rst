Strip height of the top, second attempt (top-synth-3 to top-signoff-27)
=======================================================================

Release 1.2 kept the strip at 480 um, because the worst vertical cut over
``u_log_low`` was crossed by about 940 nets. This job changes the two things
that set that demand: the record queues' entries are clock-gated, which shrinks
the queues and their fences, and the fail log macros are placed again from the
nets that cross the strip. The strip is then derived again and tried by
global routes with up to four placements a height. All trials ran at three
threads and were judged at global route; the chosen height was taken through
the whole layout and sign-off.

Record queue entries behind clock gates
---------------------------------------

Each of a queue's eight entries is now written through the clock gate wrapper,
enabled in the cycle that pushes into it (commit 8a0dd54, for review finding
R23). The first version took ``test_mode`` as the gates' test enable. The
review below (R36) showed that every entry then loads in a capture cycle, so
the write decode cannot be observed in test, and the gates take ``scan_en``
since commit 78ff7a7. Sign-off's RTL check of the 480 um layout then stopped
(top-signoff-24): written from eight processes, the entry array was read as a
memory with eight write ports, which the check cannot model.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 49 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Each entry now keeps its own register in its generate block and the read
select takes the entries through a wire array (commit d516cb0). Synthesis gives
the same 11,312 cells, and the check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Entry gates
   * - One queue at synthesis
     - 3,498 cells, 65,366 um2
     - 1,574 cells, 49,086 um2
   * - One queue after scan replacement
     - 3,508 cells, 77,640 um2
     - 1,566 cells, 61,287 um2
   * - Queue fence at a fill of 0.75
     - 103,520 um2
     - 81,716 um2
   * - Top at synthesis (top-synth-5)
     - 19,076 cells, 5,374,736 um2 with the partitions and macros
     - 11,312 cells, 5,309,198 um2

Sign-off's function checks of the top (``--only lock,design,bench,coverage,mutants``)
passed on every version: all ten testbench runs and coverage, and mutants at
86.7% (26 of 30) and 95% (19 of 20 in control logic) with the entries written
as one array, 93.3% (28 of 30) and 100% (20 of 20) with a register each, where
the check also proved three more mutants equivalent, against bars of 85% and
70%. The test plan gives the survivors. Survivor 18 inverts an entry gate's
clock and is caught by a new unit check, ``make record-queue``, which drives a
queue alone with its inputs changed at the falling edge; survivor 2 is the
counter saturation bit of release 1.1.

The scan stitch passes through an entry gate to the leaf's domain, so the
entries shift in their leaf's lclk chain segment, and its own check now wants
``scan_en`` on an entry gate's test pin and ``test_mode`` on a leaf gate's. The
partition, which has no clock gate, was built again from its synthesis with the
changed stitch script: its final DEF is byte for byte that of release 1.2.

Fail log macro placement
------------------------

Four placements of the two macros were floorplanned at 480 um with the gated
queues, placed and routed globally (top-grt-72 to top-grt-75).
``scripts/strip_crossings.py --share`` counted the nets with pins on both sides
of every cut 10 um apart (D) and divided them by the cut's east-west tracks,
T(h) of the specification, over a macro and elsewhere.

.. list-table::
   :header-rows: 1

   * - Run
     - Macros over
     - D / T over a macro
     - D / T elsewhere
     - Overflow, first and last route
     - Placed setup (ns)
   * - top-grt-72
     - ``u_chan1``, ``u_chan2``
     - 676 / 1,456 = 0.46
     - 1,102 / 1,829 = 0.60
     - 3 and 13
     - 1.23
   * - top-grt-73
     - ``u_chan0``, ``u_chan3``
     - 970 / 1,456 = 0.67
     - 1,192 / 1,829 = 0.65
     - 19 and 26
     - 1.12
   * - top-grt-74
     - ``u_chan0``, ``u_chan2``
     - 637 / 1,456 = 0.44
     - 1,101 / 1,829 = 0.60
     - 2 and 6
     - 1.31
   * - top-grt-75
     - ``u_chan0``, ``u_chan1``
     - 780 / 1,456 = 0.54
     - 1,242 / 1,829 = 0.68
     - 4 and 2
     - 1.00

The macro over ``u_chan3`` lay under the AHB slave's wires and beside
``u_queue3``: 169 of the 970 nets over its east end were the slave's, and 134
more reached ``u_queue3``'s cells. At 400 um the release's placement gave 0.80
over a macro and 9 and 30 tracks over (top-grt-76), ``u_chan0`` and ``u_chan2``
0.70 and 2 and 13 (top-grt-77). We kept ``u_chan0`` and ``u_chan2``.

The last tracks
---------------

None of these runs ended clean, even at 480 um, and the congestion reports
named three places.

- Every first run ended a few tracks over at the west edges of the feed
  fences of ``u_chan1`` and ``u_chan3``, low in the strip
  (x = 1,994 to 2,008 um and 4,277 to 4,291 um, y = 1,144 to 1,250 um), with
  the nets ``u_feed1.head[*]`` and ``u_feed1.chan_feed_data[*]``. Where no
  macro stands west of a feed fence the placer stacked the corridor's port
  buffers against its edge, where the slice's wires converge on its feed pins.
  Rows within 30 um west of each feed fence now hold no cells (top-grt-78 to
  top-grt-80: 1 track at 480 um, 4 at 400 um).
- From then on the last track at 440 and 480 um, and most of those at 420 um,
  lay at x = 4,334.4 um, the east edge of ``u_chan3``'s corridor (top-grt-81
  to top-grt-84). A fill of 0.5 for the AHB fence, for a longer west edge,
  moved the tracks down that edge and added some (2 to 11, top-grt-85 to
  top-grt-89). The cause was the
  fence's place: east of the corridor, every net between the slave and the rest
  of the strip crossed it beside the feed's own wires. The fence now stands
  west of the corridor and of ``u_queue3``'s second box, as wide as a queue's
  column. The nets that span the corridor's middle (x = 4,311 um) fell from 871
  to 648 at 440 um, and the tracks at x = 4,334 um went.
- The gated queues arrive a gate and a small tree later than the leaf's other
  registers. With the entry gates on the leaf's head, the lclk sinks of the
  top spread over 0.97 ns after the tree stage's balance (top-grt-74). A queue's
  eight gates now hang on a head of their own, which the balance pads as a
  group: 0.21 ns (top-grt-78).

The first floorplans with ``u_log_low`` at the west end stopped at the grid
check:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 17 part(s) with 0 cell and 0 block pins.
   The largest: (10.080, 1179.140) - (30.240, 1179.580) um
   [ERROR PSM-0069] Check connectivity failed on VDD.

The rows west of the macro's halo were 20 um long and crossed no strap. Row
pieces narrower than a strap pitch are now dropped (top-place-6).

Strip height
------------

With all three fixes, one netlist was routed at 480 to 400 um with seed 1
(top-grt-90 to top-grt-94) and with seed 2 at 420 and 480 um (top-grt-95,
top-grt-96). The layout of 440 um was then taken further (top-grt-97 to
top-eco-14), until the review moved the entry gates' test enable to
``scan_en``. With that netlist, 440 um ended one track over with seed 1
(top-grt-98, x = 3,412.8 um in ``u_chan2``'s feed fence) and with seed 3
(top-grt-99, the same gcell column), and 460 um was tried with three seeds
(top-grt-100 to top-grt-102) and 480 um with two more (top-grt-109,
top-grt-110).

.. list-table::
   :header-rows: 1

   * - Run
     - Strip, seed
     - D / T over a macro
     - D / T elsewhere
     - Overflow, first and last route
     - Setup, hold after repair (ns)
   * - top-grt-90
     - 480 um, 1
     - 644 / 1,456 = 0.44
     - 1,108 / 1,829 = 0.61
     - 0 and 0
     - 1.12, 0.15
   * - top-grt-96
     - 480 um, 2
     - 639 / 1,456 = 0.44
     - 1,099 / 1,829 = 0.60
     - 0 and 0
     - 0.97, 0.15
   * - top-grt-109
     - 480 um, 1, ``scan_en``
     - 655 / 1,456 = 0.45
     - 1,098 / 1,829 = 0.60
     - 0 and 0
     - 0.90, 0.15
   * - top-grt-110
     - 480 um, 3, ``scan_en``
     - 641 / 1,456 = 0.44
     - 1,098 / 1,829 = 0.60
     - 0 and 0
     - 0.65, 0.15
   * - top-grt-100
     - 460 um, 1, ``scan_en``
     - 737 / 1,379 = 0.53
     - 1,072 / 1,752 = 0.61
     - 3 and 2
     - 0.98, 0.15
   * - top-grt-101
     - 460 um, 2, ``scan_en``
     - 729 / 1,379 = 0.53
     - 1,058 / 1,752 = 0.60
     - 0 and 0
     - 0.98, 0.15
   * - top-grt-102
     - 460 um, 3, ``scan_en``
     - 719 / 1,379 = 0.52
     - 1,060 / 1,752 = 0.60
     - 0 and 0
     - 0.98, 0.15
   * - top-grt-91
     - 440 um, 1
     - 737 / 1,303 = 0.57
     - 1,026 / 1,676 = 0.61
     - 0 and 0
     - 0.79, 0.15
   * - top-grt-92
     - 440 um, 2
     - 753 / 1,303 = 0.58
     - 1,061 / 1,676 = 0.63
     - 0 and 0
     - 0.96, 0.15
   * - top-grt-98
     - 440 um, 1, ``scan_en``
     - 763 / 1,303 = 0.59
     - 1,049 / 1,676 = 0.63
     - 1 and 1
     - 0.89, 0.15
   * - top-grt-99
     - 440 um, 3, ``scan_en``
     - 747 / 1,303 = 0.57
     - 1,068 / 1,676 = 0.64
     - 1 and 1
     - 0.58, 0.15
   * - top-grt-93
     - 420 um, 1
     - 775 / 1,227 = 0.63
     - 1,068 / 1,600 = 0.67
     - 1 and 3
     - 0.82, 0.15
   * - top-grt-95
     - 420 um, 2
     - 766 / 1,227 = 0.62
     - 1,055 / 1,600 = 0.66
     - 0 and 0
     - 1.01, 0.15
   * - top-grt-94
     - 400 um, 1
     - 793 / 1,151 = 0.69
     - 1,053 / 1,524 = 0.69
     - 5 and 4
     - 0.77, 0.15
   * - top-grt-80
     - 360 um, 1, before the AHB fence moved
     - 829 / 999 = 0.83
     - 1,077 / 1,371 = 0.79
     - 223 and 262
     - 0.99, 0.15

Two more changes were tried at 440 um with the ``scan_en`` netlist and not
kept. A queue fill of 0.7 widened the second boxes, and all three placements
ended one to four tracks over at the west edge of ``u_queue1``'s column, where
the boxes' wires cross ``u_chan1``'s corridor (top-grt-103 to top-grt-105). A
second box east of each column, over the channel and the next partition's
pin-free part, in place of west of the corridor, routed one placement of three
(top-grt-106 to top-grt-108); the others ended one and two tracks over in
``u_chan2``'s feed fence at x = 3,412.8 um.

The rule D / T <= 0.67 of the specification gives 420 um. Below 480 um the
last tracks do not follow the cut's share: they lie in ``u_chan2``'s feed
fence near its east edge, at the column edges of ``u_queue1`` and
``u_queue2``, among the queues' entry clock trees (``clknet_*_u_queue2_*``)
and the feed slice's nets (``u_feed2.head[*]``), at 0.60 to 0.64 of the cut's
tracks. Which placement leaves a track there is a matter of the seed.

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_03423_ ... net:clknet_leaf_14_leaf2_lclk_top_net ... net:u_feed2.head[39] ...
     comment: capacity:25 usage:26 congestion:1
     bbox = (3412.8000, 1209.6000) - (3420.0000, 1216.8000) on Layer -

460 um is the smallest height at which global route ended with no overflow in
some placements (two of three). We keep 480 um, one trial step above, where all
four placements ended clean and no cut needs more than 0.61 of its tracks. The
area alone would allow 262 um (``scripts/strip_area.py``), so the wires bind,
and the die keeps its area. At 480 um the strip's rows are 26.3% full (30.2% in
release 1.2).

.. figure:: ../doc/figures/cdr_top_congestion_420.png

   top-grt-93, the 420 um strip: its last three tracks over capacity (yellow)
   lie at the edges of ``u_queue2``'s column. Drawn by
   ``scripts/congestion_map.py`` from the tree stage's DEF and the global
   route's congestion report. The 480 um strip has none to draw.

The chosen layout
-----------------

The netlist with each entry in a register of its own (top-synth-5) was taken
through the whole layout at 480 um with seed 1 and eight threads. Global route
ended with no overflow in both routes (top-grt-112; setup +1.07 ns and hold
+0.15 ns after repair), the router's final check and the ECO's check with no
violation (top-route-19, top-eco-16), and the ECO resized one cell and added
none. Sign-off with ``--record`` (top-signoff-25) passed 29 checks, among them
routing, DRC, LVS, antenna, grid, IR drop, every slack and port budget item,
the RTL, equivalence and gate-level simulation. It failed one, ``levels``,
because the partition's report was older than the changed RTL files; the
release run signs off the partition first.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 181 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  drc          3 of 3 items passed, 1169 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail cdr_chan: build/cdr_chan/signoff_full/report.json says PASS, but changed since: rtl/top_fail_queue.sv, rtl/cdr_top.sv

The first flat timing of this layout (flat-timing-12, slow corner, on the
netlist and parasitics of top-signoff-25) passed every item but one:

.. code-block:: text

   FAIL        lclk_out within 0.1 ns of mean lclk          -0.108 ns, pin 3.686 ns against 3.794 ns over 12797 sinks
   PASS        hclk_out within 0.1 ns of mean hclk          -0.048 ns, pin 3.759 ns against 3.807 ns over 858 sinks
   PASS        skew within lclk at most 0.6 ns              worst 0.439 ns over 468147 register pairs, spread 0.291 ns
   PASS        skew between clocks at most 0.6 ns           worst 0.412 ns over 3856 register pairs, table in skew_report_slow.rst

The tree stage had left ``lclk_out`` 0.037 ns before the mean of its clock's
groups, inside its tolerance of 0.05 ns, and the global-route stage, whose
balance is the last, 0.049 ns before it; ``hclk_out`` stood 0.024 ns before its
mean there. Extracted, both read earlier again against their registers, by
0.059 and 0.024 ns. The release run of that commit was stopped. A lead of
0.06 ns for both (top-grt-113 to top-eco-17) brought ``lclk_out`` to -0.011 ns
but, with one more 0.08 ns buffer at the global-route stage, took ``hclk_out``
to +0.102 ns (flat-timing-13):

.. code-block:: text

   PASS        lclk_out within 0.1 ns of mean lclk          -0.011 ns, pin 3.812 ns against 3.823 ns over 12797 sinks
   FAIL        hclk_out within 0.1 ns of mean hclk          +0.102 ns, pin 3.927 ns against 3.825 ns over 858 sinks

From global routes to extraction, ``lclk_out`` moved by -0.059 and -0.092 ns in
the two layouts and ``hclk_out`` by -0.024 and -0.030 ns, while the padding
stops up to 0.05 ns short of its aim or one buffer past it. Each forwarded clock
now has a lead of its own, 0.075 ns for lclk and 0.025 ns for hclk
(``forwarded_lead``), the middle of its two offsets, which keeps both within
about 0.07 ns of their means after extraction (top-grt-114 to top-signoff-27).

The global-route stage left ``lclk_out`` 0.139 ns and ``hclk_out`` 0.070 ns
after their means, each one buffer past its aim, and the flat timing of the
recorded layout (flat-timing-14, on top-signoff-27) passed at all three
corners:

.. code-block:: text

   PASS        insertion delay at most 5.1 ns               4.075 ns at u_queue2.g_entry[5].entry_q[58]$_DFF_P_/CLK (lclk)
   PASS        lclk_out within 0.1 ns of mean lclk          +0.082 ns, pin 3.897 ns against 3.816 ns over 12797 sinks
   PASS        hclk_out within 0.1 ns of mean hclk          +0.076 ns, pin 3.907 ns against 3.831 ns over 858 sinks
   PASS        skew within wclk at most 0.6 ns              worst 0.381 ns over 2002 register pairs, spread 0.132 ns
   PASS        skew within lclk at most 0.6 ns              worst 0.420 ns over 468147 register pairs, spread 0.275 ns
   PASS        skew within hclk at most 0.6 ns              worst 0.388 ns over 10470 register pairs, spread 0.143 ns
   PASS        skew between clocks at most 0.6 ns           worst 0.372 ns over 3856 register pairs, table in skew_report_slow.rst
   FLAT TIMING PASS (slow)

At the typical and fast corners the forwarded clocks stand +0.037 and +0.043
ns, and +0.024 and +0.029 ns, from their means, and the skew between clocks is
0.252 and 0.157 ns. ``lclk_out`` keeps 0.018 ns to its limit at the slow
corner: the padding's last buffer overshoots its aim by up to its own delay,
and no finer pad cell is used.

The recorded layout's ECO added 96 hold buffers and resized 25 cells, since one
end (``wrst_n`` into ``u_resets.wrst_q``, +0.023 ns at the fast corner) lay under
the ECO's guard and the repair pads every end to 0.06 ns; its detailed route
ended with no violation (top-eco-18). Sign-off with ``--record``
(top-signoff-27) passed the same 29 checks and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 177 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  lvs          11 of 11 items passed, 1064 s
   PASS  drc          3 of 3 items passed, 1117 s
   figures: synth_cells=11306 cell_area_um2=4.9171e+05 wire_length_um=2.781e+06 power_mw=97.633 setup_slack_ns=1.0954 hold_slack_ns=0.11472

The static IR drop of the top is 0.205% on VDD and 0.216% on VSS, both at
``u_chan0``, as in release 1.2. Power falls from 114.7 to 97.6 mW at the
throughput workload; sign-off counts each partition with the 20.96 mW of its
own run, so the top's own share falls from about 30.9 to 13.8 mW, most of it
the queues' entries, which no longer see every lclk edge.

Before and after
----------------

Before is release 1.2 (top-signoff-21, its placed layout for the strip's
utilization), after is top-signoff-27. The strip's utilization is the cells'
area over the area of the strip's rows, by ``scripts/strip_area.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Die
     - 4,610.64 x 1,630.32 um, 7,516,793 um2
     - the same
   * - Strip height
     - 480 um
     - 480 um
   * - Fail log macros over
     - ``u_chan1``, ``u_chan2``
     - ``u_chan0``, ``u_chan2``
   * - Strip utilization (placed)
     - 30.2%
     - 26.3%
   * - Strip height that the cells alone need
     - 282 um
     - 262 um
   * - Global-route overflow, first and last route
     - 0 and 0
     - 0 and 0
   * - Setup, hold slack (sign-off)
     - +1.126, +0.079 ns
     - +1.095, +0.115 ns
   * - Routed wire
     - 2,998 mm
     - 2,781 mm
   * - Cells at synthesis (sign-off's count)
     - 19,070
     - 11,306
   * - Power, throughput workload
     - 114.7 mW
     - 97.6 mW

Not checked
-----------

- Each trial height ran with one to four seeds at three threads; the chosen
  layout ran at eight, which is another placement again. The heights between
  the 20 um steps were not tried.
- The cut counts are of nets that span a cut by their pins, not of routed
  wires; the routed counts of the chosen layout are given above.
- The test-mode version of the entry gates (commit 8a0dd54) was taken through
  the layout but its sign-off run was stopped when the review changed the
  test enable; its figures are not kept.
