Hamamelis-CDR integration notes
===============================

``cdr_top`` is a hard block of 4,610.64 x 1,630.32 um in IHP SG13G2, placed twice
on the pin-channel die beside the comparator front ends. The comparator words
enter on its south edge, the pattern feed and the flags leave on its north edge,
the AHB-Lite slave faces east, and ``wclk``, ``div_rst_n``, ``wrst_n`` and the
test ports enter on the west edge. Four copies of the channel partition
``cdr_chan``, a 1,110 um square, stand in a row along the south edge, and a north
strip of 480 um holds the top's logic and the two fail log SRAMs. The ports and
registers are specified in the Hamamelis-CDR interface, and the floorplan and
clocking in the Hamamelis-CDR specification.

These notes describe release 1.6, a metal-only change of release 1.5's top
(Release 1.6 change, below). Its views are those of the changed top, and the
partition and its views are release 1.5's. Release 1.5 was a respin of both
levels. The channel select bits of ``LOG_CTRL``, which release 1.4 added as a
functional ECO on release 1.3's routed top, became part of the RTL, and both
levels carry spare cells for a later metal-only change (Release 1.5 changes,
below). Both levels were
laid out again on release 1.3's floorplan. No pin and no outline moved from
release 1.4: ``make compare-abstracts`` holds the outline and every pin
rectangle of both hand-off LEFs to release 1.4's. The partition's layout and
views were recorded in run chan-signoff-16, the top's in top-signoff-32, and
the flat timing of both levels together is flat-timing-23, on their netlists
and parasitics. Every figure below names the run that produced it, as listed
in the run table.

Release 1.3 moved the fail log macros to over ``u_chan0`` and ``u_chan2`` and
the AHB fence west of ``u_chan3``'s feed corridor, and its record queues write
their entries through clock gates. The outline, the strip and the supply pins
are those of release 1.2.

Release 1.6 change
------------------

A ``LOG_CTRL`` write with bits 7:4 all zero now leaves the channel select as
it is, so software written for release 1.3, which writes 0x01 or 0x03, logs
every channel after ``hresetn`` again. A write with any select bit set loads
all four bits as in release 1.5, at the same edge. A write cannot deselect
every channel any more. Software that wants no records clears bit 0, and such
records are then counted in ``LOG_LOST`` (Channel select in the interface
note).

The change was made on release 1.5's routed top with three of its spare
gates, in metal and vias alone. No cell was added, removed, moved or resized,
no pin or outline moved (``make compare-abstracts``), the clock tree and the
scan chains are release 1.5's, and the partition is untouched.

.. list-table::
   :header-rows: 1

   * - What changed
     - Where
   * - Masks
     - Metal1, Via1, Metal2, Via2 and Metal3. Via3, Metal4, Via4, Metal5,
       TopVia1, TopMetal1, TopVia2, TopMetal2 and the base layers are release
       1.5's, shape for shape
   * - Spares used
     - ``spare_ahb0_nor4_0``, ``spare_ahb0_nor2_1`` and ``spare_ahb0_or2_0``
       in the AHB fence
   * - Nets with new wires
     - 12: three new (``eco_select_zero``, ``eco_select_load``,
       ``eco_select_load_n``), five routed again (the two load nets of the
       select registers and three tie nets of ``ahb0``) and the four
       ``hwdata[7:4]`` nets, which keep their wires and gain a branch

514 spares remain unused: 57 in the AHB fence (``ahb0`` has one ``nor4_1``,
one ``nor2_1`` and two ``or2_1`` left, ``ahb1`` is whole), 112 in the feed and
queue fences and 345 along the strip. The spare flops, buffers and delay cells
are all unused. The change needed no flop, so no spare has been clocked or put
in a scan chain yet, and that part of the method below is still untried.

Release 1.5 changes
-------------------

``LOG_CTRL`` (0x08) bits 7:4 select the channels whose fail records are
logged, as in release 1.4. The interface note gives their timing and what each
reset does to them (Channel select).

.. list-table::
   :header-rows: 1

   * - ``LOG_CTRL`` bits
     - Access
     - Reset
     - Function
   * - 0
     - rw
     - 1
     - Fail log enable
   * - 1
     - w
     - 0
     - Writing 1 clears ``LOG_COUNT`` and ``LOG_LOST``
   * - 7:4
     - rw
     - 0xF
     - Bit 4 + n selects channel n. A record of a deselected channel is dropped
       at its queue's input and counted nowhere

The register therefore resets to 0xF1. On release 1.5 a write of 0x01 or
0x03, as release 1.3's software wrote, deselects every channel. Release 1.6
keeps the select on such writes.

Spare cells
~~~~~~~~~~~

Both levels hold groups of spare cells, so that a later change can be made in
metal and vias alone. A spare takes part in nothing until a change connects
it: every input is tied to a tie cell of its own group, every output is open,
and the flops have no clock, join no scan chain and keep their reset pin on a
``tiehi``, as every function flop does. The specification (Spare cells) gives
the derivation of the counts, the grid and the reach.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Where
     - Cells a group
     - Spare cells
   * - ``cdr_chan``
     - 36, ``core00`` to ``core35``
     - a staggered grid over the core, off the SRAMs and their halos
     - 11: 1 ``sdfrbpq_1``, ``nand2_1``, ``nor2_1``, ``xor2_1``,
       ``a21oi_1``, ``inv_1``, ``buf_4``, ``dlygate4sd3_1``, 2 ``tielo``,
       1 ``tiehi``
     - 396 in each partition
   * - ``cdr_top``
     - 2, ``ahb0`` and ``ahb1``
     - the AHB fence
     - 30: 2 ``sdfrbpq_1``, 3 ``and4_1``, 2 ``nor4_1``, 2 ``nor2_1``,
       3 ``or2_1``, 2 ``mux2_1``, 2 ``a21o_1``, 2 ``inv_1``, 2 ``buf_4``,
       2 ``dlygate4sd3_1``, 7 ``tielo``, 1 ``tiehi``
     - 60
   * - ``cdr_top``
     - 8, ``feed0`` to ``feed3`` and ``queue0`` to ``queue3``
     - one at the centre of each feed and queue fence
     - 14: 1 ``sdfrbpq_1``, 2 ``and2_1``, ``nand2_1``, ``nor2_1``,
       ``or2_1``, ``mux2_1``, ``inv_1``, ``buf_4``, ``dlygate4sd3_1``,
       3 ``tielo``, 1 ``tiehi``
     - 112
   * - ``cdr_top``
     - 23, ``strip00`` to ``strip22``
     - three rows along the strip, outside every fence and macro halo
     - 15: as a fence group with a second ``buf_4``
     - 345

A spare cell is named ``spare_GROUP_KIND_N`` (for example
``spare_core07_nor2_0`` in a partition or ``spare_ahb1_flop_1`` at the top),
and its group's tie nets ``spare_GROUP_low_N`` and ``spare_GROUP_high``. A
chip-level script can therefore find every spare as ``spare_*``. The spares
are placed and fixed, and repair and resizing never touched them. No function
cell stands farther than 175 um from a group in a partition (160.8 um at the
farthest), or 350 um at the top (300.8 um), but for the comparator port
buffers in the feed fences' south band, which get none.

A metal-only change cuts a spare's inputs from its tie nets and joins them to
the new logic, and routes the spare's output to its loads. A flop's clock pin
goes to the nearest leaf net of the free-running clock with fewer than eight
sinks, over at most 100 um of new wire; where none has room, a spare
``buf_4`` becomes a new leaf. The flop joins the nearest scan chain of its
clock by cutting one hop of the chain, and the scan shift simulation then
reads the new order. A new hold miss takes the group's delay cell. The
specification (Metal-only use) gives what the change's sign-off keeps and
excepts. The spares change none of the block's ports, timing views or
pins, so a chip that integrates release 1.5 sees them only as extra cells in
the netlists and the GDS.

Outline and pins
----------------

The die spans 4,610.64 x 1,630.32 um (top-signoff-32). Partition n (``u_chan0`` to
``u_chan3`` from west to east) stands unturned with its origin at
(40.32 + 1,140 n, 40.32) um. The block has 547 signal pins and the two supply
pins VDD and VSS. Every signal pin is a rectangle of 0.20 x 0.72 um at the die
edge, on Metal2 or Metal4 on the south and north edges and on Metal3 on the west
and east edges. The south and north pins stand in four groups, one over each
partition's own pin segment.

The two tables below are generated by ``scripts/pin_map.py`` from the top's DEF
of top-signoff-32, and they come out the same as in release 1.4. To write them
again from a build, run ``python3 scripts/pin_map.py build/cdr_top/final.def``.
The script stops with an error on a line of the PINS section that it does not
understand, on a pin count that differs from the section's header, and on a pin
that does not lie on exactly one die edge. Spans are those of the pin centres
along the edge.

.. Generated by scripts/pin_map.py from build/cdr_top/final.def: 4,610.64 x 1,630.32 um, 547 signal pins, supply pins VDD, VSS.

.. list-table:: Signal pins by edge and layer
   :header-rows: 1

   * - Edge
     - Metal2
     - Metal3
     - Metal4
     - All
   * - South
     - 64
     - 0
     - 68
     - 132
   * - West
     - 0
     - 45
     - 0
     - 45
   * - North
     - 142
     - 0
     - 136
     - 278
   * - East
     - 0
     - 92
     - 0
     - 92
   * - All
     - 206
     - 137
     - 204
     - 547

.. list-table:: Pin groups (span along the edge in um, x on south and north, y on west and east)
   :header-rows: 1

   * - Edge
     - Ports
     - Dir
     - Metal2
     - Metal3
     - Metal4
     - Span (um)
   * - South
     - ``cmp_data[31:0]``, ``cmp_valid[0]``
     - input
     - 16
     -
     - 17
     - 866.40 to 948.00
   * - South
     - ``cmp_data[63:32]``, ``cmp_valid[1]``
     - input
     - 16
     -
     - 17
     - 2,006.40 to 2,088.00
   * - South
     - ``cmp_data[95:64]``, ``cmp_valid[2]``
     - input
     - 16
     -
     - 17
     - 3,146.40 to 3,228.00
   * - South
     - ``cmp_data[127:96]``, ``cmp_valid[3]``
     - input
     - 16
     -
     - 17
     - 4,286.40 to 4,368.00
   * - West
     - ``wclk``
     - input
     -
     - 1
     -
     - 20.16
   * - West
     - ``scan_in[19:0]``
     - input
     -
     - 20
     -
     - 1,170.54 to 1,619.94
   * - West
     - ``scan_out[19:0]``
     - output
     -
     - 20
     -
     - 1,173.06 to 1,361.64
   * - West
     - ``scan_en``, ``test_mode``
     - input
     -
     - 2
     -
     - 1,183.98 to 1,407.42
   * - West
     - ``div_rst_n``, ``wrst_n``
     - input
     -
     - 2
     -
     - 1,186.08 to 1,201.20
   * - North
     - ``feed_data[63:0]``, ``feed_ready[0]``, ``feed_valid[0]``, ``flag_fail[0]``, ``flag_lock[0]``, ``flag_pass[0]``
     - input/output
     - 35
     -
     - 34
     - 871.20 to 997.92
   * - North
     - ``feed_data[127:64]``, ``feed_ready[1]``, ``feed_valid[1]``, ``flag_fail[1]``, ``flag_lock[1]``, ``flag_pass[1]``
     - input/output
     - 35
     -
     - 34
     - 2,011.20 to 2,137.92
   * - North
     - ``lclk_out``
     - output
     - 1
     -
     -
     - 2,303.04
   * - North
     - ``lrst_n``
     - input
     - 1
     -
     -
     - 2,307.84
   * - North
     - ``feed_data[191:128]``, ``feed_ready[2]``, ``feed_valid[2]``, ``flag_fail[2]``, ``flag_lock[2]``, ``flag_pass[2]``
     - input/output
     - 35
     -
     - 34
     - 3,151.20 to 3,277.92
   * - North
     - ``feed_data[255:192]``, ``feed_ready[3]``, ``feed_valid[3]``, ``flag_fail[3]``, ``flag_lock[3]``, ``flag_pass[3]``
     - input/output
     - 35
     -
     - 34
     - 4,291.20 to 4,417.92
   * - East
     - ``haddr[15:0]``, ``hready``, ``hsel``, ``hsize[2:0]``, ``htrans[1:0]``, ``hwdata[31:0]``, ``hwrite``
     - input
     -
     - 56
     -
     - 1,170.54 to 1,582.14
   * - East
     - ``hresetn``
     - input
     -
     - 1
     -
     - 1,196.58
   * - East
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - output
     -
     - 34
     -
     - 1,511.58 to 1,573.32
   * - East
     - ``hclk_out``
     - output
     -
     - 1
     -
     - 1,568.28

``htrans[0]`` has a pin but no load, because the AHB-Lite slave tells a transfer
from none by ``htrans[1]`` alone. Its LEF pin therefore carries no antenna gate
area.

Layers
------

The top routes signals on Metal2 to TopMetal1 and the partition on Metal2 to
Metal5. TopMetal2 belongs to the chip. Neither level has a shape on TopMetal2 or
TopVia2. The top's LEF view carries obstructions on Metal1 to Metal5 where the
layout uses them, covers nearly the whole block on TopMetal1 apart from the supply
pin shapes and a margin around them (see Pin access), and has nothing on
TopMetal2, so the chip may route TopMetal2 anywhere over the block. The signal
wire lengths below are sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``cdr_top`` (top-signoff-32)
     - ``cdr_chan`` (chan-signoff-16)
   * - Metal1
     - supply rails of the cells, no signal wire
     - supply rails of the cells, no signal wire
   * - Metal2
     - signals, 312,100 um, and the south and north pins
     - signals, 233,456 um, and the pins
   * - Metal3
     - signals, 915,118 um, and the west and east pins
     - signals, 354,511 um
   * - Metal4
     - signals, 431,762 um, and the south and north pins
     - signals, 240,617 um, and the pins
   * - Metal5
     - signals, 1,156,956 um, and supply straps over the fail log SRAMs
     - signals, 135,219 um, and supply straps over the SRAMs
   * - TopMetal1
     - signals, 4,850 um, and the VDD and VSS straps (supply pins)
     - VDD and VSS straps only (supply pins)
   * - TopMetal2
     - none, left to the chip
     - none

Sign-off's routing check found no net above TopMetal1 at the top
(top-signoff-32) and none above Metal5 in the partition (chan-signoff-16), and
the hand-off check finds no shape on TopMetal2 or TopVia2 in either GDS (see
Hand-off views).

Pin access
----------

In both LEF views, the top's and the partition's that the top is built on, no
obstruction covers a pin shape on the same layer. The layout tool writes the
block's own wire into a pin as an obstruction over the pin, and a router of the
level above takes that for a foreign shape beside its own wire on the pin. The
obstructions are cut out of the pin shapes and no further. The block's own
wire beside a pin is real metal and stays obstructed: with the obstructions
cut back by the layer's spacing around each pin, the top's router put its metal
within 0.21 um of that wire at 30 pins, which sign-off's DRC found (M2.b, M4.b).
A router of the level above therefore lands on a pin within the pin's own
shape and keeps its spacing from the obstructions beside it.

- Every signal pin lies at the block's edge and is reached on its own layer
  from outside the outline.
- The views promise no via from above onto a signal pin. Where the block's own
  wire leaves a pin by a via, the layer above stays obstructed over part of the
  pin, which is the case at most signal pins of both views.
- The top's VDD and VSS pins are its TopMetal1 straps. Nothing above TopMetal1
  is obstructed, so the chip reaches them from TopMetal2 through TopVia2.
- The partition's view keeps no TopMetal1 obstruction, so the top's straps
  land on the partition's strap pins on the same layer.

The hand-off check fails a LEF in which an obstruction overlaps a pin shape on
its layer (see Hand-off views).

Supply pins and IR drop
-----------------------

The supply pins are the top's TopMetal1 straps, vertical and 2.2 um wide, at a
pitch of 60 um for each net. We read them from the top's DEF of top-signoff-32
and its LEF of handoff-2.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centres (um from the west edge)
     - Pin shapes along each strap (y, um)
   * - VDD
     - 76
     - 55.32 + 60 k, k = 0 to 75
     - 1,147.58 (or 1,147.99) to 1,630.32 over the north strip, and 0 to 40.6
       in the south margin
   * - VSS
     - 76
     - 85.32 + 60 k, k = 0 to 75
     - 1,147.58 to 1,630.32 over the north strip, and 0 to 40.19 or 40.6 in the
       south margin. The four straps at x = 1,165.32, 2,305.32, 3,445.32 and
       4,585.32 (in the channels and the east margin) are pins over the full
       height

The straps also run over the partitions, where they land on each partition's
own TopMetal1 straps (19 VDD at 15 + 60 k um and 18 VSS at 45 + 60 k um from the
partition's west edge). Over the partitions they are not pins of the top's LEF,
which obstructs TopMetal1 there. The chip's TopMetal2 grid can therefore join VDD
and VSS only over the north strip and the south margin, and VSS also along the
four full-height straps.

The specification allows a static drop of 3% a rail for the block, shared as
1.5% inside each partition (from its TopMetal1 pins to its cells and SRAMs) and
1.5% across the top (from the top's TopMetal1 pins to the partitions' pins and
the top's own cells). The two levels' drops add, because each partition is fed
through the top's grid. Sign-off took both from the power of the testbench's
throughput workload at the typical corner (1.2 V, 25 C).

.. list-table::
   :header-rows: 1

   * - Share
     - Limit
     - VDD
     - VSS
     - Run
   * - Partition
     - 1.5%
     - 0.059% (0.71 mV)
     - 0.060% (0.72 mV)
     - chan-signoff-16
   * - Top
     - 1.5%
     - 0.189% (2.26 mV)
     - 0.199% (2.39 mV)
     - top-signoff-32
   * - Block, the two added
     - 3%
     - 0.248%
     - 0.259%
     -

These drops are measured from the block's own TopMetal1 pins. The chip's drop,
from its supplies to those pins, is not part of them and adds to them. The power
that sign-off gives for the same workload and corner is 91.25 mW for the block
(top-signoff-32), which counts each partition at the 19.27 mW of its own run
(chan-signoff-16).

Clock pins and insertion delay
------------------------------

``wclk`` (175 MHz) is the only clock input. The block divides it into lclk and
hclk at a leaf of clock gates beside each partition's clock pins, and forwards
them as ``lclk_out`` and ``hclk_out``. The pattern source and the flag receivers
must be clocked by ``lclk_out``, and the AHB bridge by ``hclk_out``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge, layer
     - Position (um, top-signoff-32)
     - Clock
   * - ``wclk``
     - in
     - west, Metal3
     - y = 20.16
     - wclk, 5.714 ns, and scan_clk, 40 ns, in modes ``shift`` and ``capture``
   * - ``lclk_out``
     - out
     - north, Metal2
     - x = 2,303.04
     - lclk, 11.429 ns, high for 2.857 ns
   * - ``hclk_out``
     - out
     - east, Metal3
     - y = 1,568.28
     - hclk, 22.857 ns, high for 2.857 ns

lclk and hclk rise with ``wclk``, and every hclk edge is also an lclk edge. In
modes ``shift`` and ``capture``, ``test_mode`` opens every leaf gate, so both
forwarded clocks carry the scan clock undivided. The record queues' entry gates
behind the leaves open with ``scan_en``, so they pass every shift clock and, in
a capture cycle, only an entry's own write.

The flat timing (``make flat-timing``) times the netlists and parasitics of both
levels, as their sign-off runs wrote them, as one design at the slow, typical
and fast corner, in mode ``func`` and with the 5% derates. It reports the arrival
of each clock from the ``wclk`` pin at the partitions' clock pins (the root
buffer behind each pin) and at every register and SRAM of both levels, the fail
log SRAMs included. lclk and hclk include the path to their leaf gates. The table
gives the late arrival, with the late derate, as flat-timing-23 reports it.

.. list-table:: Late arrival from the ``wclk`` pin in ns (flat-timing-23)
   :header-rows: 1

   * - Clock
     - Corner
     - Clock pins of ``u_chan0`` to ``u_chan3``
     - Sinks in the partitions, count and range
     - Top sinks, count and range
     - All sinks, count, range and mean
   * - wclk
     - slow
     - 3.097, 3.134, 3.131, 3.145
     - 532, 3.873 to 3.961
     - 46, 3.965 to 4.122
     - 578, 3.873 to 4.122, mean 3.924
   * - lclk
     - slow
     - 3.037, 3.053, 3.073, 3.104
     - 8,280, 3.957 to 4.133
     - 4,517, 3.902 to 4.197
     - 12,797, 3.902 to 4.197, mean 4.060
   * - hclk
     - slow
     - 3.044, 3.048, 3.060, 3.047
     - 700, 4.091 to 4.119
     - 162, 3.973 to 4.161
     - 862, 3.973 to 4.161, mean 4.107
   * - wclk
     - typical
     - 2.001, 2.021, 2.019, 2.026
     - 532, 2.491 to 2.549
     - 46, 2.548 to 2.638
     - 578, 2.491 to 2.638, mean 2.524
   * - lclk
     - typical
     - 1.964, 1.972, 1.983, 2.000
     - 8,280, 2.552 to 2.649
     - 4,517, 2.512 to 2.702
     - 12,797, 2.512 to 2.702, mean 2.608
   * - hclk
     - typical
     - 1.966, 1.969, 1.975, 1.968
     - 700, 2.624 to 2.645
     - 162, 2.555 to 2.669
     - 862, 2.555 to 2.669, mean 2.637
   * - wclk
     - fast
     - 1.395, 1.406, 1.404, 1.409
     - 532, 1.726 to 1.766
     - 46, 1.769 to 1.838
     - 578, 1.726 to 1.838, mean 1.747
   * - lclk
     - fast
     - 1.371, 1.376, 1.381, 1.389
     - 8,280, 1.765 to 1.830
     - 4,517, 1.735 to 1.864
     - 12,797, 1.735 to 1.864, mean 1.803
   * - hclk
     - fast
     - 1.371, 1.373, 1.375, 1.371
     - 700, 1.821 to 1.837
     - 162, 1.776 to 1.850
     - 862, 1.776 to 1.850, mean 1.831

The latest sink at the slow corner arrives at 4.197 ns with the late derate
(``u_queue0.g_entry[6].entry_q[60]``, a record queue entry behind its gate, on
lclk), against the specification's 5.1 ns from the ``wclk`` pin to any sink.
The 179 spare flops of both levels have no clock until a change connects one.
The flat timing's insertion delay check counts them apart, and they are in
none of these figures.

Every port budget counts from the mean arrival of its clock at the registers on
port paths. Sign-off reports that mean for each clock, mode and corner, midway
between the early and the late arrival, so that the derates cancel. The top's
figures count from the ``wclk`` pin and the partition's from its own clock pins.

.. list-table:: Mean arrival at the port registers in ns, sign-off
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Run
   * - wclk
     - 3.867
     - 2.484
     - 1.721
     - top-signoff-32
   * - lclk
     - 3.887
     - 2.499
     - 1.726
     - top-signoff-32
   * - hclk
     - 3.931
     - 2.527
     - 1.755
     - top-signoff-32
   * - scan_clk (``shift`` and ``capture``)
     - 3.888
     - 2.500
     - 1.727
     - top-signoff-32
   * - partition wclk
     - 0.844
     - 0.535
     - 0.360
     - chan-signoff-16
   * - partition lclk
     - 0.954
     - 0.604
     - 0.410
     - chan-signoff-16
   * - partition hclk
     - 1.021
     - 0.646
     - 0.444
     - chan-signoff-16
   * - partition scan_clk (``shift`` and ``capture``)
     - 0.953
     - 0.603
     - 0.409
     - chan-signoff-16

Sign-off's clock latency figure for the top, 3.931 ns, is the largest of these
means. Over every mode and corner, the register on a port path farthest from its
clock's mean lies 0.111 ns from it at the top (top-signoff-32, the wclk register
``u_resets.g_feed_block[0].block`` in ``shift``) and 0.120 ns from it in the
partition (chan-signoff-16, the comparator pin register
``u_recovery.u_front.pin_data[3]`` in ``shift``), both at the slow corner.

The specification matches ``lclk_out`` and ``hclk_out`` at their pins to the mean
arrival of their clock at the registers and SRAMs of both levels, within 0.1 ns
at the slow, typical and fast corner, both midway between early and late. The
clock balance pads each forwarded clock, taken at its port with the port buffer
behind its driver, to the mean arrival of its clock over that clock's register
groups plus a lead (0.075 ns for ``lclk_out`` and 0.025 ns for ``hclk_out``),
by which extraction reads it earlier than the global routes do. The flat timing
measures the offset at every corner and fails on one over 0.1 ns.

.. list-table:: Forwarded clocks at their pins against their clock's mean, in ns (flat-timing-23)
   :header-rows: 1

   * - Port
     - Corner
     - Pin
     - Mean of the registers and SRAMs
     - Offset
   * - ``lclk_out``
     - slow
     - 3.944
     - 3.867
     - +0.077
   * - ``lclk_out``
     - typical
     - 2.518
     - 2.484
     - +0.033
   * - ``lclk_out``
     - fast
     - 1.733
     - 1.718
     - +0.015
   * - ``hclk_out``
     - slow
     - 3.921
     - 3.911
     - +0.009
   * - ``hclk_out``
     - typical
     - 2.511
     - 2.511
     - -0.000
   * - ``hclk_out``
     - fast
     - 1.736
     - 1.744
     - -0.008

The north and east budgets count from the forwarded clocks at their pins, as
sign-off timed them, so these offsets are already inside the signed-off timing.

Port budgets
------------

The budgets are those of the top's constraints for the modes ``func``, ``shift``
and ``capture``. A budget on ``wclk`` or on the scan clock counts from the mean
arrival of that clock at the port registers (table above), not from the ``wclk``
pin. The chip must therefore clock the registers that launch ``cmp_data`` and
``cmp_valid`` with that delay, and the test controller its scan registers
likewise. The north and east budgets count from the edge of ``lclk_out`` or
``hclk_out`` at its pin. Every minimum input and output delay is 0 ns.

.. list-table:: Mode ``func``
   :header-rows: 1

   * - Ports
     - Edge
     - Clock, counted from
     - Input delay (ns)
     - Output delay (ns)
   * - ``cmp_data[127:0]``, ``cmp_valid[3:0]``
     - south
     - wclk, mean register arrival
     - 2.6
     -
   * - ``div_rst_n``, ``wrst_n``
     - west
     - wclk, mean register arrival
     - 2.857 (half a period)
     -
   * - ``scan_in[19:0]``, ``scan_en``, ``test_mode``
     - west
     - wclk, mean register arrival
     - 2.857 (half a period)
     -
   * - ``scan_out[19:0]``
     - west
     - wclk, mean register arrival
     -
     - 2.857 (half a period)
   * - ``feed_data[255:0]``, ``feed_valid[3:0]``
     - north
     - ``lclk_out`` pin
     - 5.1
     -
   * - ``feed_ready[3:0]``
     - north
     - ``lclk_out`` pin
     -
     - 5.1
   * - ``flag_lock[3:0]``, ``flag_pass[3:0]``, ``flag_fail[3:0]``
     - north
     - ``lclk_out`` pin
     -
     - 5.7
   * - ``lrst_n``
     - north
     - ``lclk_out`` pin
     - 5.714 (half a period)
     -
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``, ``hresetn``
     - east
     - ``hclk_out`` pin
     - 12.5
     -
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - east
     - ``hclk_out`` pin
     -
     - 12.5

.. list-table:: Mode ``shift``
   :header-rows: 1

   * - Ports
     - Clock, counted from
     - Input delay (ns)
     - Output delay (ns)
   * - Every data input, ``scan_in[19:0]``, ``scan_en`` and ``test_mode``
       included
     - scan_clk, mean register arrival
     - 20.0 (half a period)
     -
   * - Every data output, ``scan_out[19:0]`` included
     - scan_clk, mean register arrival
     -
     - 20.0 (half a period)

.. list-table:: Mode ``capture``
   :header-rows: 1

   * - Ports
     - Clock, counted from
     - Input delay (ns)
     - Output delay (ns)
   * - ``cmp_data[127:0]``, ``cmp_valid[3:0]``, ``div_rst_n``, ``wrst_n``,
       ``scan_in[19:0]``, ``scan_en``, ``test_mode``
     - scan_clk, mean register arrival
     - 20.0 (half a period)
     -
   * - ``scan_out[19:0]``
     - scan_clk, mean register arrival
     -
     - 20.0 (half a period)
   * - ``feed_data[255:0]``, ``feed_valid[3:0]``, ``lrst_n``
     - ``lclk_out`` pin
     - 20.0 (half a period)
     -
   * - ``feed_ready[3:0]``, ``flag_lock[3:0]``, ``flag_pass[3:0]``,
       ``flag_fail[3:0]``
     - ``lclk_out`` pin
     -
     - 20.0 (half a period)
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``, ``hresetn``
     - ``hclk_out`` pin
     - 20.0 (half a period)
     -
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - ``hclk_out`` pin
     -
     - 20.0 (half a period)

In ``capture`` the pattern source, the flag receivers and the AHB bridge are
taken to run on ``lclk_out`` and ``hclk_out`` as in ``func``, since those carry
the scan clock in test mode.

In ``func`` and ``capture`` the scan ports pass AND gates with ``scan_en``, which
is held low, so their budgets time no path and stand only so that every port has
one. Every mode takes each input as driven by an ``sg13g2_buf_4`` and loads each
output with 20 fF.
Setup uncertainty is 3% of each period (0.17, 0.34 and 0.69 ns for wclk, lclk and
hclk, 1.2 ns for the scan clock), hold uncertainty is 0.05 ns, and every delay
carries the 5% derates.

Two multicycle paths apply at the outputs. The wclk registers that hold
``feed_ready`` and ``hreadyout`` low after ``div_rst_n`` clear only in a wclk
cycle that ends with an edge of the port's own clock, so the path to
``feed_ready`` has two wclk periods for setup and the path to ``hreadyout`` four,
with hold at the launching edge. The Hamamelis-CDR design review (S7) gives the
reason, and RTL assertions in ``top_resets`` hold it in every testbench run that
releases ``div_rst_n``. Both apply in ``func`` only. In ``capture`` the scan load
sets the forcing registers to any value and the forwarded clocks rise at every
scan clock edge, so these paths keep one scan clock period.

Sign-off met every budget in ``func``, ``shift`` and ``capture`` at the three
corners (top-signoff-32). In ``func`` at the slow corner the least setup slack
of the top is 1.188 ns, from ``cmp_valid[0]`` into ``u_chan0``, and the least at
an output 2.995 ns, at ``feed_ready[1]``. Sign-off times the partitions by their
Liberty views. The flat timing, which times their netlists in place, reads
1.261 ns over both levels and 2.996 ns at the outputs (flat-timing-23).

Reset sequence
--------------

Each clock domain has its own synchronous active-low reset, sampled at the top on
its own clock. The chip drives ``wrst_n`` on wclk, ``lrst_n`` on ``lclk_out`` and
``hresetn`` on ``hclk_out``, within the budgets above. ``div_rst_n`` (wclk) resets
the divider alone. At power-up:

1. Run ``wclk`` and hold all four resets low.
2. Release ``div_rst_n``. ``lclk_out`` and ``hclk_out`` first rise at the third
   wclk edge after the release, and the block holds its lclk and hclk logic in
   reset until two of their own rising edges have passed, whatever the other
   resets do.
3. Release ``wrst_n``, ``lrst_n`` and ``hresetn`` in any order, each on its own
   clock. ``lrst_n`` and ``hresetn`` can only be sampled once the forwarded clocks
   run.
4. Start the feed and the AHB accesses when ``feed_ready[n]`` and ``hreadyout``
   rise. Do not count cycles, because the block holds both low until the reset
   behind them has passed through its registers.

A domain reset may be asserted alone at any time, and takes effect when it is low
at a rising edge of its own clock. It never stops or shifts a clock. ``div_rst_n``
may also be asserted at any time. The wclk edge that samples it low is edge 0. The
divided clocks can still rise at edge 1 and never later until the release, and
they stay low for at least three wclk cycles after a shorter pulse begins. The
chip's logic on ``lclk_out`` and ``hclk_out`` stops with them. ``feed_ready`` and
``hreadyout`` fall at edge 1 and stay low until the reset of their own domain has
ended. A transfer taken at a divided edge at edge 1 is lost in the domain reset
that follows, so the pattern source must count its traffic as ended when it
asserts ``div_rst_n``. What each reset clears is given in the Hamamelis-CDR
interface, section Resets.

Scan and test
-------------

In ``shift`` the scan clock (25 MHz) enters on the ``wclk`` pin, and
``test_mode`` and ``scan_en`` open every clock gate so that every flop sees it
undivided. ``scan_en`` and ``test_mode`` must both be low in functional
operation. There are 20 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain
4n+k runs through chain k of ``u_chan``\ n and no flop of the top, and chains 16
to 19 are the top's own. Each chain is ordered by clock domain with a lockup
latch where it changes domain. A lockup latch adds no shift cycle, so a chain
shifts in as many cycles as it has flops.

.. list-table:: Chain lengths, from the scan stitch of each level's build
   :header-rows: 1

   * - Top chains
     - Through
     - Flops
     - Lockup latches
     - Build of
   * - 0, 4, 8, 12
     - chain 0 of ``u_chan0`` to ``u_chan3``
     - 593
     - 0
     - chan-signoff-16
   * - 1, 5, 9, 13
     - chain 1 of ``u_chan0`` to ``u_chan3``
     - 593
     - 0
     - chan-signoff-16
   * - 2, 6, 10, 14
     - chain 2 of ``u_chan0`` to ``u_chan3``
     - 593
     - 0
     - chan-signoff-16
   * - 3, 7, 11, 15
     - chain 3 of ``u_chan0`` to ``u_chan3``
     - 592
     - 2
     - chan-signoff-16
   * - 16
     - the top
     - 1,177
     - 5
     - top-signoff-32
   * - 17
     - the top
     - 1,177
     - 1
     - top-signoff-32
   * - 18
     - the top
     - 1,177
     - 7
     - top-signoff-32
   * - 19
     - the top
     - 1,177
     - 2
     - top-signoff-32

The block holds 14,192 scan flops in all, and the longest chains, 16 to 19,
take 1,177 shift cycles. The spare flops join no chain. Every scan port passes
an AND gate with ``scan_en`` at both levels, after each ``scan_in`` and before
each ``scan_out``. ``scan_out`` therefore reads 0 while ``scan_en`` is low, and
the last flop of a chain appears at ``scan_out`` as soon as ``scan_en`` rises,
before the first shift edge of an unload. In ``shift``, ``lclk_out`` and
``hclk_out`` carry the scan clock, so the chip's logic on them sees it too.

A capture cycle holds ``test_mode`` high and ``scan_en`` low for one scan clock
pulse between a load and an unload. The mode ``capture`` times it with the
budgets above: every functional path of the three domains on the scan clock at
40 ns, through the same open leaf gates as in ``shift``. A record queue's entry
loads in that pulse only when its own write enable is set.

Hand-off views
--------------

``make handoff`` writes the views below to ``build/handoff/cdr_top/`` once
``make signoff`` has run. They are taken from the top's routed database of
release 1.5 and from the parasitics that its sign-off run extracted, so they
show the layout that was signed off (top-signoff-32). The partition's own set,
the views that the top was built on, is written to ``build/handoff/cdr_chan/``
from the partition's database and the parasitics of chan-signoff-16. Release
1.5 has no functional ECO, so the views of both levels come from the databases
that release 1.5 laid out.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``cdr_top.gds``
     - ``cdr_top`` with its four partitions (``u_chan0`` to ``u_chan3``) and
       the 14 SRAM macros merged in
   * - LEF
     - ``cdr_top.lef``
     - outline, signal pins with their layers and antenna data, VDD and VSS
       on the TopMetal1 straps (see Supply pins and IR drop), obstructions up
       to TopMetal1, none of them over a pin on its layer (see Pin access),
       nothing on TopMetal2
   * - Liberty
     - ``cdr_top_slow.lib``, ``cdr_top_typ.lib``, ``cdr_top_fast.lib``
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C),
       each timed in a session of its own on that corner's parasitics
   * - Netlist
     - ``cdr_top.v``, ``cdr_top.pg.v``
     - routed netlist with scan, without and with supply pins, fill cells
       left out
   * - SPEF
     - ``cdr_top_slow.spef``, ``cdr_top_typ.spef``, ``cdr_top_fast.spef``
     - the sign-off extraction: maximum RC (capacitance +12%) at slow,
       nominal at typical, minimum RC (capacitance -12%) at fast
   * - SDC
     - ``cdr_top_func.sdc``, ``cdr_top_shift.sdc``, ``cdr_top_capture.sdc``
     - each mode's constraints, resolved on the routed layout
   * - Reports
     - ``build/handoff/reports/``: ``skew_report_slow.rst``,
       ``skew_report_typ.rst``, ``skew_report_fast.rst``,
       ``clock_report_slow.rst``, ``clock_report_typ.rst``,
       ``clock_report_fast.rst``, ``ir_report.rst``
     - inter-clock skew at the crossing endpoints, clock insertion delay at
       the partitions' clock pins, the sinks and the forwarded clock ports,
       with each forwarded clock's offset from its mean, all from
       ``make flat-timing`` at the slow, typical and fast corners, and the
       static IR drop of each level and in all (``make handoff-reports``)

The SDC files are the block's own constraints as signed off, written back by the
layout tool. A budget on wclk or on the scan clock counts from the mean register
arrival of that clock, and in these files it is fixed to the clock pin of the
register nearest that mean (``-reference_pin``), so they need no script of the
project and name only objects of the hand-off netlist. They hold the clocks
(``wclk`` at its port, lclk and hclk at the leaf gates, ``lclk_out`` and
``hclk_out`` forwarded), the uncertainties, propagated clocks, the mode's case
analysis on ``scan_en`` and ``test_mode``, in ``func`` the multicycle paths of
the ready release, the 5% derates, the port budgets above, an ``sg13g2_buf_4``
driver on every input and 20 fF on every output. They serve to time the block's netlist and
SPEF on its own against its budgets. A chip-level run on the netlist takes the
clocks, the case analysis and the multicycle paths from them and sets the rest
from its own context.

A chip-level run on the Liberty view needs none of these files, but must know
what the view cannot say:

- Every arc relates to the ``wclk`` pin and includes the block's insertion
  delay. The setup and hold values already include the block's 5% derates.
  The delays of the output arcs carry none, and the chip's timer derates them
  as any cell's.
- ``lclk_out`` and ``hclk_out`` are clock pins with an arc from ``wclk``. The
  chip defines them as clocks generated from the ``wclk`` pin, with edges 1, 2
  and 5 for ``lclk_out`` and 1, 2 and 9 for ``hclk_out``.
- Ports on ``lclk_out`` are checked against every ``wclk`` edge, so paths
  between them and the chip's registers take a setup multiplier of 2 with the
  hold kept at the launching edge (``-end`` into the block, ``-start`` out of
  it). Ports on ``hclk_out`` take 4.

The timing model writer keeps, for an output that both ``wclk`` registers and
registers of the divided clocks reach (``feed_ready[3:0]`` and
``hreadyout``, through their reset release), the ``wclk`` registers' paths
alone. The top's Liberty is therefore written twice per corner, once without
the ``wclk`` registers' paths, and the two are merged table by table, taking
the later late delay and the earlier early delay.

``make handoff-check`` reads every view back with OpenSTA, OpenROAD and
KLayout, and holds the slow Liberty, timed as above with the block's derates
and loads, to the routed top timed from its hand-off netlist, SPEF and SDC,
port by port, within 50 ps. The partition's Liberty is compared the same way
but not judged, because it was timed on the partition's own nominal
extraction at every corner while its hand-off SPEF is the sign-off
extraction. The check's report lists where the two differ. It also holds both
LEF views to the rule given under Pin access.

On the views of handoff-2 (the partition of chan-signoff-16 and the top of
top-signoff-32), ``make handoff-check`` passed 22 of 22 checks of the top and 20
of 20 of the partition, among them the SDC of each mode read back at one corner
(``func`` at slow, ``shift`` at typical, ``capture`` at fast) and the rule that
no obstruction covers a pin. The top's slow Liberty agreed with the routed top
within 50 ps on all 1,006 setup, hold and output figures of its 503 timed
ports, the largest difference being +41.8 ps at the hold of ``feed_valid[0]``.
The 18 figures that differ at the partition are those of its scan ports, which
the Liberty times and the functional timing of the layout does not, because
``scan_en`` is held low there. ``make handoff-check-bad`` runs the same checks
on spoiled copies of the views, one kind of view at a time, and each of the 8
spoiled copies of the partition and 9 of the top failed its own check. One of
them is each level's LEF with an added obstruction over the pin
``cmp_data[0]`` on Metal4.

``make compare-abstracts`` holds each hand-off LEF to release 1.4's. In
handoff-2 both LEFs had release 1.4's outline and every pin rectangle of it:
270 pins and 305 rectangles in the partition, 549 pins and 1,151 rectangles at
the top, supply pins included. A copy of the partition's LEF with one pin
(``cmp_data[0]``) moved failed the comparison.

The reports delivered with the views are committed in ``runs/reports/``, as
the release run release-8 wrote them, and name commit d0bd669.

Checks not run and open items
-----------------------------

Both levels pass sign-off (chan-signoff-16 and top-signoff-32), and
``signoff/pending`` is empty. These runs were made without the release bars
(``--release``). The release run release-8, of commit d0bd669, rebuilt both
layouts byte for byte and signed both levels off at the release bars in the
three modes (``runs/release_7.rst``). The inter-clock skew at the crossing endpoints passes at
every corner (0.395 ns at the slow corner, 0.270 ns at the typical and 0.164 ns
at the fast one, against 0.6 ns), and the skew within wclk, lclk and hclk reads
0.406, 0.430 and 0.391 ns at the slow corner (flat-timing-23, see the reports
under Hand-off views). The enables of the record queues' entry gates, which the
select registers reach from hclk, are counted apart from the crossings, as the
specification's Skew section gives. The flat timing holds each of the 32 pairs
of a select register and an entry gate to the timer's gating check instead.
The least setup slack is 5.595 ns at the slow corner and the least hold slack
0.809 ns at the fast corner. The following was not run or not covered. We list
what touches integration first.

- Release 1.6's change is the only metal-only change laid out on the spares.
  It used three gates of the top's AHB fence. No spare flop, buffer or delay
  cell and no partition spare has been used, so the clock, scan and repeater
  steps under Spare cells rest on the derivation alone.
- Sign-off's DRC treats the partition as a macro of our own. The partition's
  inside counts as checked by its own run, which passed DRC and LVS on the same
  GDS file, and the top's shapes are checked against the partition's metal for
  spacing and shorts, as for the kit's SRAMs. No obstruction of either abstract
  covers a pin (Pin access), and the router's final check of the top ended with
  no violation.
- Sign-off's DRC left out the kit's extra rules at both levels, as sign-off's
  release bars do above 10,000 cells, and checked no density.
- The forwarded clocks meet the 0.1 ns tolerance at every corner, at most
  0.077 ns from their mean (``lclk_out`` at the slow corner, Clock pins and
  insertion delay). The clock balance places them on global routes with a lead
  for each, and extraction after detailed routing moved them by 0.02 to 0.09 ns
  in the runs that set the leads, so the margin of 0.023 ns rests on the flat
  timing, which fails an offset over 0.1 ns.
- The top's least hold slack is 0.066 ns at the fast corner in every mode
  (top-signoff-32), against 0.115 ns in release 1.4. It lies inside the block,
  from ``u_fail_log.write_record[53]`` to the data input ``A_DIN[61]`` of the
  fail log SRAM ``u_fail_log.u_log_low``. The least at an output is 0.166 ns
  (``flag_lock[3]``). The top's own ECO stage, which repairs hold under 0.05 ns,
  found no fault and changed no cell. The partition's least hold slack is
  0.098 ns at the fast corner (chan-signoff-16).
- Sign-off covers the mode ``capture`` at both levels and three corners in the
  same runs as ``func`` and ``shift``. The flat timing script times ``func``
  only.
- The scan shift simulation passed through the 4 chains of the partition and
  the 20 of the top. It runs without delays, so shift timing, the lockup
  latches and the hold delays at the chain inputs rest on the timing in mode
  ``shift``. It captures one pattern with one set of input values, holds the
  SRAMs quiet so that no capture takes SRAM read data, and measures no fault
  coverage. Every testbench run holds ``scan_en`` and ``test_mode`` low.
- Each level's sign-off run computed its own share of the IR drop, and these
  notes add the two. No run analysed both grids as one.
- On release 1.6 a ``LOG_CTRL`` write cannot deselect every channel. A driver
  written for release 1.4 or 1.5 that wrote 0x00 or 0x01 to stop logging must
  clear bit 0 instead, and then sees those records counted in ``LOG_LOST``.
- A transfer taken at a divided edge at edge 1 of ``div_rst_n`` is lost, as the
  interface allows. The testbench drops its own traffic at ``div_rst_n`` and does
  not check what such a transfer leaves behind.

The Hamamelis-CDR test plan, section What is not covered, lists the remaining
gaps of the functional verification, which concern the channel's behaviour
rather than its integration: absolute offsets that rest on the calibration and
the bench's own search model, the order of the fail log across backlogged
channels, the edge votes judged only through their results, counters that only
a unit check of the compare block drives to saturation, wait states near a
reset that the interface does not time, the search model's starts at 0 ppm,
elastic buffer drops and ``CAP_DATA`` reads in overlap that no run reaches, and
the loop latency, which is measured on the RTL alone.
