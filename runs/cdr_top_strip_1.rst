Strip height of the top (top-place-4 to top-signoff-21)
=======================================================

Release 1.1 left each record queue free in the strip. Synthesis merged the
queue's eight-way read select with the fail log writer's channel select, so all
eight entries of every queue ran to the writer, and the queues' cells spread
over about 3.7 mm of the strip. The 480 um strip was a choice from trials with
other settings. This job keeps each queue whole, fences it over its own
partition's fail record pins, and derives the strip's height from the wires that
pass the fail log macros. All runs below used the netlist of one synthesis
(19,076 cells) and were judged at global route, at three or four threads.

Queues whole and fenced
-----------------------

Synthesis now keeps ``top_fail_queue`` as a module and writes the netlist flat
with the module's path on every cell name. Each queue then has 3,486 to 3,513
cells (77,640 um2 after scan replacement), and only its head record, its
handshake and ``TIMESTAMP`` cross its edge.

A region over a partition's whole span, of either type, held the queue but kept
every other cell out too, since the global placer treats any region as a fence.
The writer and the rest of the strip were crammed into 100 um of rows, and
placement ended at -3.55 and -5.90 ns (top-place-4, top-place-5). The fences are
therefore sized: each holds its queue at a fill (queue_fill) in a column over
the fail record pins, and over ``u_chan1`` and ``u_chan2`` the rest stands north
of the band over the macro.

The first sized fences overflowed global route by 91 to 534 tracks at 480 um
(top-grt-16 to top-grt-23). The congestion report named three causes, each a
line of overflow along a fence's west edge:

- The clock and scan enable buffers of a queue joined no group, so the
  legaliser put them west of the fence, and every one of their wires crossed
  its edge (``clkbuf_leaf_6_leaf1_lclk_top`` at x = 1,977.6 um driving registers
  of ``u_queue1`` at x = 1,995 to 2,018 um). Buffers, inverters and tie cells
  now join the fence that holds all their loads before each legalisation
  (1,159 cells at placement and 614 at the clock tree, top-grt-24).
- The queue fence covered the feed ports of its channel, so the port buffers
  and the slice's unfenced gates stood over the macro, west of it
  (``input163`` of ``feed_data[126]`` at x = 1,920 um). A corridor of free rows
  from the partition's pin segment to 10 um past the last feed pin now runs
  from the feed fence to the north edge (top-grt-28: 5 tracks at 480 um).
- The AHB fence covered the feed ports of ``u_chan3`` in the same way, and the
  last tracks at 480 to 520 um lay at its west edge (top-grt-32 to
  top-grt-34). It now starts east of that corridor and takes the height its
  cells need at a fill of 0.6, 63.3 um.

A fill of 0.75 shortened the queues' second boxes and left one track at
480 um (top-grt-39). Other changes were tried and not kept: the feed fence as
a tall fence along the whole corridor (1,322 to 2,416 tracks, top-grt-43 to
top-grt-46, since the slice's unfenced gates were pushed over the macro again),
a feed fence 70 um high (42 tracks, top-grt-47) and a queue fill of 0.8 (9
tracks, top-grt-48).

The last single tracks
----------------------

With the abstracts trimmed, 440 to 500 um all ended with four to nine single
tracks over capacity (top-grt-51 to top-grt-54). A band of 80 um, a Metal3
adjustment of 0.25, a corridor 10 um wider and a fill of 0.7 changed nothing
(4, 4, 5 and 7 tracks, top-grt-55 to top-grt-58). Every one of those gcells lay
under a TopMetal1 strap inside a fence, for example:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:23 usage:24 congestion:1
     bbox = (2088.0000, 1440.0000) - (2095.2000, 1447.2000) on Layer -

A strap of ``u_chan1``'s VDD stands at x = 2,095.32 um. Under each strap every
rail had a via stack from Metal1 up, one every 7.56 um, which takes 3 of the
22 east-west tracks of a gcell. Each rail now keeps a stack at every second
strap of its net, alternating from rail to rail (3,883 stacks fewer), and
global route of the 480 um strip then ended with no overflow in both of its
routes (top-grt-59).

Strip height
------------

The specification derives the height from the tracks that a vertical cut over a
fail log macro gives after the router's adjustments, T(h), against the nets with
pins on both sides of it, D, counted on the placed layout by
``scripts/strip_crossings.py``. The worst cut over ``u_log_low`` lies at the
column of ``u_queue1``. With the final settings:

.. list-table::
   :header-rows: 1

   * - Run
     - Strip
     - D at the worst cut
     - T(h)
     - D / T
     - Overflow, first and last route
     - Setup, hold after repair (ns)
   * - top-grt-61
     - 400 um
     - 938
     - 1,151
     - 0.81
     - 21 and 17
     - 0.88, 0.15
   * - top-grt-60
     - 440 um
     - 999
     - 1,303
     - 0.77
     - 7 and 5
     - 0.95, 0.15
   * - top-grt-62
     - 460 um
     - 911
     - 1,379
     - 0.66
     - 1 and 1
     - 0.89, 0.15
   * - top-grt-59
     - 480 um
     - 940
     - 1,456
     - 0.65
     - 0 and 0
     - 0.97, 0.15

Setup at placement was +1.31 to +1.41 ns in every trial. A queue fill of 0.8 at
440 um left four tracks (top-grt-63). No smaller strip routes, so the strip
stays at 480 um. The nets that hold it are those that cross the east end of
``u_log_low``: the record and ``TIMESTAMP`` of ``u_queue0``, the register and
read data of ``u_chan0`` and ``u_chan1`` to the AHB slave, the fail log read
data, the writer's data to the macro's pins along its north edge, and the wires
of ``u_queue1`` between its column and its second box, which widens as the
strip shrinks (122 um at 480 um, 214 um at 440 um, 366 um at 400 um).

Test control trees
------------------

The first full layout on these settings (top-route-11) routed clean, but at
x = 1,600 um its routed strip was crossed by 594 nets, as many as release 1.1's
595, while placement had 370 there. 1,031 scan enable pins of the queues sat on
nets that crossed the strip: later repairs had moved loads between the buffers
of the scan enable tree without regard to the fences, so that
``rebuffer12839``, a member of ``u_queue0``'s fence at x = 1,142 um, drove
registers of ``u_queue1`` at x = 2,212 to 2,251 um. ``scan_en`` and
``test_mode`` are constant in every mode, so their trees are built at placement
for fanout alone and held from there on (763 nets). A trial from the floorplan on
then routed 374 nets across x = 1,600 um and 2,970 mm of wire, against 3,641 mm
(top-route-12, a trial at four threads). Held nets do not show in a DEF, so
the layout stages now also sum the scripts of the stages before them; the first
build after the hold had left every stage from the clock tree on in place.

The held trees did not lower the strip: global routes of 440, 420 and 400 um
with them still ended 1, 29 and 25 tracks over in their first route (top-grt-64 to top-grt-66).

ECO
---

The routed top of top-route-11 left one end under the ECO's hold guard of
0.05 ns (``u_resets.wrst_q``, 0.040 ns at the fast corner), with the scan
modes' fast corners at 0.057 ns. Padded to twice the guard the ECO put in 302
buffers (top-eco-8), and padded to 0.08 ns 198 (top-eco-9); each time the
incremental global route of the ECO ended one track over capacity in the fenced
rows, and the stage stopped. Padded to 0.06 ns it adds 111 buffers and resizes
25 cells, its routes stay within capacity and hold ends at +0.113 ns (top-eco-10
and the release). A pad of 0.055 ns added 95 buffers and also passed; 0.06 ns
was kept for its margin over the guard.

Earlier runs
------------

.. list-table:: Overflow at the end of the first route of the stage (tracks)
   :header-rows: 1

   * - Runs
     - Settings
     - 360 um
     - 400 um
     - 440 um
     - 480 um
     - 500 um
     - 520 um
   * - top-grt-16
     - queue fill 0.6
     -
     -
     -
     - 534
     -
     -
   * - top-grt-17 to 19
     - queue fill 0.7
     -
     - 3,786
     - 338
     - 91
     -
     -
   * - top-grt-20 to 23
     - queue fill 0.75 (480, 440) and 0.8 (440, 400)
     -
     - 2,585
     - 426, 456
     - 175
     -
     -
   * - top-grt-24, 25
     - buffers join their fences, fill 0.7
     -
     -
     - 2,062
     - 215
     -
     -
   * - top-grt-28 to 34
     - feed corridor, fill 0.7
     - 7,986
     - 320
     - 82
     - 5
     - 9
     - 9
   * - top-grt-35 to 38
     - AHB fence east of the corridor, fill 0.7
     - 6,669
     - 185
     - 16
     - 7
     -
     -
   * - top-grt-39 to 42
     - fill 0.75 (440, 480) and 0.7 (500, 520)
     -
     -
     - 10
     - 0, then 1
     - 1
     - 2
   * - top-grt-49 to 54
     - fill 0.75, abstracts trimmed from top-grt-51
     -
     -
     - 7
     - 5
     - 6, 4
     -

Two more runs with the buffers joined, at 400 and 360 um, were stopped and their
figures were not kept. The figures at 360 um are the sum of the stage's
congestion report, since the router printed no total there.

Last steps to the release layout
--------------------------------

Three more faults came up on the way to the release layout:

- With the test control trees held, the ECO's repeater on a long wire into the
  AHB fence joined that fence, since all its loads stood there, and the
  legaliser moved it 1,666 um into the fence (DPL-9537). Sign-off failed four
  pins on slew, 4.418 ns against 2.507 ns at the slow corner (top-signoff-19).
  A cell now joins the fence of its loads only where it already stands inside
  it. The ECO of the next layout found no fault and changed no cell
  (top-eco-12).
- Cutting the abstracts' obstructions back by the spacing made sign-off's DRC
  fail at 30 partition pins (top-signoff-20). That is recorded in Pin access of
  the abstracts (runs); the obstructions are now cut out of the pins only.
- On that abstract the global route ended one track over at the junction of
  ``u_queue1``'s second box, the band and the corridor (top-grt-67). A lane of
  free rows 10 um wide now parts each second box from the corridor, and trial
  global routes at 480 and 500 um ended with no overflow, at 460 um with one
  track (top-grt-68 to top-grt-70). The routing stage then routed globally again
  and ended one track over (top-route-15), so detailed routing now follows the
  guides that the global-route stage saved.

Result
------

The release layout (top-grt-71, top-route-16, top-eco-13) ended both global
routes of its global-route stage with no overflow, the router's final check
with no violation, and its ECO with no fault to repair:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   faults after extraction: electrical 0 setup 0 hold 0 antenna 0
   eco changes: added 0 (), resized 0, removed 0

Sign-off passed every check of the top on it (top-signoff-21, which wrote the
top's figures into ``runs/signoff.csv``), the equivalence of the routed netlist
with the RTL included:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 264 s
   PASS  electrical   28 of 28 items passed, 141 s
   PASS  slack        54 of 54 items passed, 151 s
   PASS  drc          3 of 3 items passed, 1087 s
   ir drop/VDD 0.20525 % (at most 1.5), 2.46 mV at u_chan0 (595.32, 594.165)
   ir drop/VSS 0.21625 % (at most 1.5), 2.6 mV at u_chan0 (595.32, 594.01)
   SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table:: Release 1.1 against this job (sign-off figures are top-signoff-17 and top-signoff-21)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Die area
     - 4,610.64 x 1,630.32 um, 7.517 mm2
     - the same
   * - Strip height
     - 480 um, chosen
     - 480 um, derived and confirmed
   * - Global-route overflow, both routes of the stage
     - 0 and 0
     - 0 and 0
   * - Router's final check
     - 2 violations
     - 0
   * - Setup, hold slack at sign-off
     - +1.054 ns, +0.100 ns
     - +1.126 ns, +0.079 ns
   * - Routed wire length at sign-off
     - 3,164 mm
     - 2,998 mm
   * - Nets across x = 1,600 um, placed and routed
     - 585 and 595
     - 364 and 370
   * - Cells at synthesis (sign-off's count)
     - 19,037
     - 19,070
   * - Top's cells at placement, fill left out
     - 29,225
     - 27,795
   * - Cell area at sign-off
     - 525,370 um2
     - 532,699 um2
   * - Power, throughput workload
     - 114.3 mW
     - 114.7 mW
   * - Static IR drop of the top, worst rail
     - 0.216%
     - 0.216%
   * - Cells changed by the ECO
     - 0
     - 0

The figures across the hierarchy (insertion delay, skews, forwarded clocks)
come from the release run and are in the release record.

.. figure:: ../doc/figures/cdr_top_strip_placed.png

   The placed strip of the release layout, drawn by ``scripts/strip_picture.py``
   (``make pictures-top``), west half above the east half: queues orange, green,
   purple and blue, other fenced cells brown, fail log macros slate.

.. figure:: ../doc/figures/cdr_top_congestion_440.png

   top-grt-60, the 440 um strip with the final queue fill and stack thinning:
   its last tracks over capacity (yellow) lie at the second box of
   ``u_queue1``. Drawn by ``scripts/congestion_map.py`` from the stage's DEF
   and congestion report. The 480 um strip has none to draw.

Not checked
-----------

- Each trial ran one placement. Other placement seeds were not tried, and the
  choice between 460 and 480 um rests on single tracks (review finding R22).
- Strips between 440 and 480 um were tried in steps of 20 um only, and 440 and
  400 um were not tried again with the final abstract and the lane.
- The trials were judged at global route; only the 480 um strip was routed in
  detail and signed off.
- The counts of nets across x = 1,600 um are of nets with pins on both sides
  (placed) and of nets with a routed segment across the line in the strip
  (routed), by ``scripts/strip_crossings.py``; the routed count of release 1.1
  is from its sign-off run's DEF, read at the start of this job.
- The top's routed cell count of release 1.1 was not measured again; the
  placement counts are both from ``place.def`` by the same count.
- None of the 628 leaf clock buffers of lclk stands inside a queue fence on the
  release layout: the tree builder places them outside the exclusive fences,
  and a buffer joins a fence only from inside it, so each queue's registers are
  clocked from buffers along its fence's edges. Skew and routing met their
  limits this way; a tree built inside each fence was not tried.
