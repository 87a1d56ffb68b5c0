Hamamelis-CDR integration notes
===============================

``cdr_top`` is a hard block of 4,610.64 x 1,630.32 um in IHP SG13G2, placed twice
on the pin-channel die beside the comparator front ends. The comparator words
enter on its south edge, the pattern feed and the flags leave on its north edge,
the AHB-Lite slave faces east, and ``wclk``, ``div_rst_n``, ``wrst_n`` and the
test ports enter on the west edge. Four copies of the channel partition
``cdr_chan``, a 1,110 um square, stand in a row along the south edge, and a north
strip of 480 um holds the top's logic and the two fail log SRAMs, which stand
over ``u_chan0`` and ``u_chan2``. The ports and registers are specified in the
Hamamelis-CDR interface, and the floorplan and clocking in the Hamamelis-CDR
specification.

These notes describe release 1.7. It mends six faults that release 1.6 showed
at its ports and registers and the stale flags after a one-cycle ``lrst_n``, and
the hclk channel select now enters each record queue through a flop of that
queue's lclk (Release 1.7 changes, below). Both levels were laid out again from
the changed RTL on release 1.5's floorplan and outlines, and no spare cell is
used. No pin and no outline moved from release 1.4. The partition's pins are
placed from a table of release 1.4's pins, as the top's west and east pins are,
and ``make compare-abstracts`` holds the outline and every pin rectangle of both
hand-off LEFs to release 1.4's. Release 1.6 is still built from its own commit
(0914d03).

The partition's layout and views come from run chan-signoff-22 and the top's
from top-signoff-39, whose inputs are those of commit b5997bc, and the flat
timing of both levels together is flat-timing-34, on their netlists and
parasitics. The hand-off views and reports were written from the same runs.
Every figure below names the run that produced it, as listed in the run table.

Release 1.7 changes
-------------------

Release 1.7 changes the RTL of both levels as the table below gives, and each
change can be seen at the ports or registers. The port list, the budgets, the
register map and the reset values are those of release 1.6. The rules stand in
the Hamamelis-CDR interface, in the sections named below.

.. list-table::
   :header-rows: 1

   * - Change
     - What the chip and its software see
     - Interface section
   * - ``feed_ready`` and ``hreadyout`` are also gated by the port register of
       ``lrst_n`` and of ``hresetn``
     - After a domain reset of any length the port stays low until the logic
       behind it has left reset, so a slice or access presented in the cycles
       after a one-cycle reset waits and is then served (Reset sequence, below)
     - Resets
   * - Each feed slice also clears its flag registers at the edge after its
       reset copy, when the partition clears its flag pins
     - After a one-cycle ``lrst_n`` the flags no longer show their state from
       before the reset again for one cycle. They can show it at edges 1 and 2,
       are low from edge 3, and rise again only when a channel sets them
       (Reset sequence, below)
     - Resets
   * - Each record queue registers the ``LOG_CTRL`` channel select on its own
       lclk (``select_q``)
     - A new select governs records from one lclk cycle later than in release
       1.6: from cycle 1 after a write without wait states and from cycle -1
       after one with wait states, where cycle 0 begins at the hclk edge that
       ends the write's data phase. After ``hresetn``, every channel is logged
       from one lclk cycle after the bits are set
     - Channel select
   * - ``ALIGN_TIMEOUT`` is compared "at or above"
     - A value written below the search cycles already spent times the channel
       out as soon as it acts
     - Alignment search
   * - The ``STATUS`` bits of one change of state change in the same lclk cycle
     - A read never sees a state between two others. Around a time-out a read
       sees 0x003 and then 0x061
     - Channel registers
   * - ``ENABLE`` written from 1 to 0 counts the half-word in flight in full
     - The counters, fail record, capture entry, ``STATUS`` and flags of the
       last half-word compared before the stop agree, whichever cycle the stop
       falls in
     - Register writes during traffic
   * - The pattern buffer's prefetch no longer stops at ``PATTERN_WORDS``
     - ``PATTERN_WORDS`` raised near the end of a pattern, with the words fed,
       no longer starves the compare
     - Register writes during traffic, and Pattern buffer in the Alignment and
       compare feed note

The select register changes no port and no budget. Its crossing from hclk now
ends at a flop on the balanced lclk tree of each queue, and the flat timing holds
it to the skew limit like any other crossing (Checks not run and open items).

Fail log channel select
-----------------------

``LOG_CTRL`` (0x08) bits 7:4 select the channels whose fail records are logged.
The interface gives their timing and what each reset does to them (Channel
select).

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

The register resets to 0xF1. A write with any select bit set loads all four
bits, and a write with bits 7:4 all zero leaves them as they are, so no
``LOG_CTRL`` write deselects every channel. Software that writes 0x01 or 0x03,
as software for release 1.3 does, therefore logs every channel after
``hresetn``. A driver that wrote 0x00 or 0x01 to stop logging, as one for
release 1.4 or 1.5 may, must clear bit 0 instead, and then sees those records
counted in ``LOG_LOST``.

Spare cells
-----------

Both levels hold groups of spare cells, so that a later change can be made in
metal and vias alone. Release 1.7 uses none of them: all 396 spares of each
partition and all 517 of the top are unused. A spare takes part in nothing until
a change connects it: every input is tied to a tie cell of its own group, every
output is open, and the flops have no clock, join no scan chain and keep their
reset pin on a ``tiehi``, as every function flop does. The specification (Spare
cells) gives the derivation of the counts, the grid and the reach.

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
chip-level script can therefore find every spare as ``spare_*``. Repair and
resizing never touch the spares, but they are not fixed in place. Between
placement and the routed layout, 35 of a partition's spares moved by at most
21.9 um (layout of chan-signoff-22) and 500 of the top's by at most 37.3 um
(top-signoff-39), nearly all of the top's in the detailed placement that opens
the global routing stage. The spare check finds no function cell farther
than 175 um from a group in a partition, or 350 um at the top, but for the
comparator port buffers in the feed fences' south band, which get none.

.. list-table:: Farthest function cell from a spare group
   :header-rows: 1

   * - Level
     - Reach
     - Placed layout
     - Routed layout
   * - ``cdr_chan`` (chan-signoff-22)
     - 175 um
     - 161.6 um
     - 161.6 um
   * - ``cdr_top`` (top-signoff-39)
     - 350 um
     - 302.0 um, a repair buffer in the strip
     - 302.4 um, a repair buffer in the strip

A metal-only change cuts a spare's inputs from its tie nets and joins them to
the new logic, and routes the spare's output to its loads. A flop's clock pin
goes to the nearest leaf net of the free-running clock with fewer than eight
sinks, over at most 100 um of new wire; where none has room, a spare
``buf_4`` becomes a new leaf. The flop joins the nearest scan chain of its
clock by cutting one hop of the chain, and the scan shift simulation then
reads the new order. A new hold miss takes the group's delay cell. The
specification (Metal-only use) gives what the change's sign-off keeps and
excepts. The spares change none of the block's ports, timing views or
pins, so a chip that integrates release 1.7 sees them only as extra cells in
the netlists and the GDS.

Outline and pins
----------------

The die spans 4,610.64 x 1,630.32 um (top-signoff-39). Partition n (``u_chan0`` to
``u_chan3`` from west to east) stands unturned with its origin at
(40.32 + 1,140 n, 40.32) um. The block has 547 signal pins and the two supply
pins VDD and VSS. Every signal pin is a rectangle of 0.20 x 0.72 um at the die
edge, on Metal2 or Metal4 on the south and north edges and on Metal3 on the west
and east edges. The south and north pins stand in four groups, one over each
partition's own pin segment.

The two tables below are generated by ``scripts/pin_map.py`` from the top's DEF
of top-signoff-39, and they come out the same as in release 1.4. To write them
again from a build, run ``python3 scripts/pin_map.py build/cdr_top/final.def``.
The script stops with an error on a line of the PINS section that it does not
understand, on a pin count that differs from the section's header, and on a pin
that does not lie on exactly one die edge. Spans are those of the pin centres
along the edge.

The west and east pins are placed from a table of release 1.4's pins. The south
and north pins stand straight across from the partitions' own pins, which are
placed from a table written from release 1.4's abstract of the partition
(``flow/cdr_chan/pins.tcl``, by ``scripts/edge_pins.py --all-edges``) rather
than by the pin placer, which orders them by the netlist. A chip floorplan made
for release 1.4 to 1.6 therefore needs no change of pins or outline.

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
     - ``cdr_top`` (top-signoff-39)
     - ``cdr_chan`` (chan-signoff-22)
   * - Metal1
     - supply rails of the cells, no signal wire
     - supply rails of the cells, no signal wire
   * - Metal2
     - signals, 318,724 um, and the south and north pins
     - signals, 248,027 um, and the pins
   * - Metal3
     - signals, 922,037 um, and the west and east pins
     - signals, 316,395 um
   * - Metal4
     - signals, 415,018 um, and the south and north pins
     - signals, 261,444 um, and the pins
   * - Metal5
     - signals, 1,148,094 um, and supply straps over the fail log SRAMs
     - signals, 135,560 um, and supply straps over the SRAMs
   * - TopMetal1
     - signals, 5,467 um, and the VDD and VSS straps (supply pins)
     - VDD and VSS straps only (supply pins)
   * - TopMetal2
     - none, left to the chip
     - none

Sign-off's routing check found no net above TopMetal1 at the top
(top-signoff-39) and none above Metal5 in the partition (chan-signoff-22), and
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
within 0.21 um of that wire at 30 pins, which sign-off's DRC found (M2.b and
M4.b, run top-signoff-20). A router of the level above therefore lands on a pin
within the pin's own shape and keeps its spacing from the obstructions beside
it.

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
pitch of 60 um for each net. We read them from the top's hand-off LEF written
from top-signoff-39, whose supply pin shapes are those of release 1.4.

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
     - 0.061% (0.73 mV)
     - 0.061% (0.74 mV)
     - chan-signoff-22
   * - Top
     - 1.5%
     - 0.196% (2.36 mV)
     - 0.207% (2.48 mV)
     - top-signoff-39
   * - Block, the two added
     - 3%
     - 0.257%
     - 0.268%
     -

These drops are measured from the block's own TopMetal1 pins. The chip's drop,
from its supplies to those pins, is not part of them and adds to them. The power
that sign-off gives for the same workload and corner is 94.40 mW for the block
(top-signoff-39), which counts each partition at the 20.05 mW of its own run
(chan-signoff-22).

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
     - Position (um, top-signoff-39)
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
gives the late arrival, with the late derate, as flat-timing-34 reports it.

.. list-table:: Late arrival from the ``wclk`` pin in ns (flat-timing-34)
   :header-rows: 1

   * - Clock
     - Corner
     - Clock pins of ``u_chan0`` to ``u_chan3``
     - Sinks in the partitions, count and range
     - Top sinks, count and range
     - All sinks, count, range and mean
   * - wclk
     - slow
     - 3.027, 3.034, 3.045, 3.027
     - 532, 3.946 to 3.994
     - 46, 3.892 to 4.019
     - 578, 3.892 to 4.019, mean 3.969
   * - lclk
     - slow
     - 2.986, 2.967, 2.996, 2.995
     - 8,276, 3.827 to 4.027
     - 4,525, 3.742 to 4.123
     - 12,801, 3.742 to 4.123, mean 3.964
   * - hclk
     - slow
     - 2.937, 2.953, 2.949, 2.959
     - 700, 3.963 to 3.993
     - 162, 3.876 to 4.022
     - 862, 3.876 to 4.022, mean 3.965
   * - wclk
     - typical
     - 1.957, 1.962, 1.964, 1.955
     - 532, 2.531 to 2.564
     - 46, 2.503 to 2.578
     - 578, 2.503 to 2.578, mean 2.548
   * - lclk
     - typical
     - 1.934, 1.924, 1.935, 1.936
     - 8,276, 2.469 to 2.584
     - 4,525, 2.415 to 2.651
     - 12,801, 2.415 to 2.651, mean 2.553
   * - hclk
     - typical
     - 1.903, 1.913, 1.907, 1.912
     - 700, 2.547 to 2.562
     - 162, 2.496 to 2.578
     - 862, 2.496 to 2.578, mean 2.547
   * - wclk
     - fast
     - 1.368, 1.371, 1.367, 1.364
     - 532, 1.751 to 1.787
     - 46, 1.737 to 1.788
     - 578, 1.737 to 1.788, mean 1.765
   * - lclk
     - fast
     - 1.351, 1.348, 1.348, 1.350
     - 8,276, 1.718 to 1.789
     - 4,525, 1.669 to 1.836
     - 12,801, 1.669 to 1.836, mean 1.768
   * - hclk
     - fast
     - 1.333, 1.339, 1.332, 1.334
     - 700, 1.768 to 1.780
     - 162, 1.739 to 1.787
     - 862, 1.739 to 1.787, mean 1.769

The latest sink at the slow corner arrives at 4.123 ns with the late derate
(``u_queue2.g_entry[1].entry_q[26]``, a record queue register of the top, on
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
     - 3.767
     - 2.422
     - 1.680
     - top-signoff-39
   * - lclk
     - 3.746
     - 2.414
     - 1.670
     - top-signoff-39
   * - hclk
     - 3.713
     - 2.392
     - 1.665
     - top-signoff-39
   * - scan_clk (``shift`` and ``capture``)
     - 3.745
     - 2.413
     - 1.670
     - top-signoff-39
   * - partition wclk
     - 0.998
     - 0.627
     - 0.419
     - chan-signoff-22
   * - partition lclk
     - 0.969
     - 0.616
     - 0.418
     - chan-signoff-22
   * - partition hclk
     - 1.005
     - 0.632
     - 0.429
     - chan-signoff-22
   * - partition scan_clk (``shift`` and ``capture``)
     - 0.974
     - 0.618
     - 0.419
     - chan-signoff-22

Sign-off's clock latency figure for the top, 3.767 ns, is the largest of these
means. Over every mode and corner, the register on a port path farthest from its
clock's mean lies 0.112 ns from it at the top (top-signoff-39, the port register
of ``lrst_n``, ``u_resets.lrst_q``, in ``shift`` and ``capture``) and 0.034 ns
from it in the partition (chan-signoff-22, the port register ``hrst_pin`` in
``shift`` and ``capture``), both at the slow corner.

The specification matches ``lclk_out`` and ``hclk_out`` at their pins to the mean
arrival of their clock at the registers and SRAMs of both levels, within 0.1 ns
at the slow, typical and fast corner, both midway between early and late. The
clock balance pads each forwarded clock, taken at its port with the port buffer
behind its driver, to the mean arrival of its clock over that clock's register
groups plus a lead (0.075 ns for ``lclk_out`` and 0.025 ns for ``hclk_out``),
by which extraction reads it earlier than the global routes do. The flat timing
measures the offset at every corner and fails on one over 0.1 ns.

.. list-table:: Forwarded clocks at their pins against their clock's mean, in ns (flat-timing-34)
   :header-rows: 1

   * - Port
     - Corner
     - Pin
     - Mean of the registers and SRAMs
     - Offset
   * - ``lclk_out``
     - slow
     - 3.736
     - 3.775
     - -0.040
   * - ``lclk_out``
     - typical
     - 2.393
     - 2.432
     - -0.039
   * - ``lclk_out``
     - fast
     - 1.653
     - 1.684
     - -0.031
   * - ``hclk_out``
     - slow
     - 3.824
     - 3.776
     - +0.048
   * - ``hclk_out``
     - typical
     - 2.451
     - 2.426
     - +0.025
   * - ``hclk_out``
     - fast
     - 1.697
     - 1.684
     - +0.013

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
corners (top-signoff-39). In ``func`` at the slow corner the least setup slack
of the top, 0.964 ns, lies at an input, from ``wrst_n`` into its port register
``u_resets.wrst_q``. The least into a partition is 1.385 ns, from
``cmp_data[100]`` into ``u_chan3``, and the least at an output 2.433 ns, at
``feed_ready[3]`` from the port register of ``lrst_n`` (``u_resets.lrst_q``).
Inside the top the least is 1.069 ns, from a lockup latch of chain 16 to the
scan input of ``u_resets.g_chan[1].hrst_copy``. Sign-off times the partitions
by their Liberty views. The flat timing, which times their netlists in place,
reads 0.952 ns over both levels, on the same ``wrst_n`` path, and 2.433 ns at
the outputs (flat-timing-34).

Reset sequence
--------------

Each clock domain has its own synchronous active-low reset, sampled at the top on
its own clock. The chip drives ``wrst_n`` on wclk, ``lrst_n`` on ``lclk_out`` and
``hresetn`` on ``hclk_out``, within the budgets above. ``div_rst_n`` (wclk) resets
the divider alone. At power-up:

1. Run ``wclk`` and hold all four resets low.
2. Release ``div_rst_n``. ``lclk_out`` and ``hclk_out`` first rise at the fourth
   wclk edge after the release, the third after the first edge that samples
   ``div_rst_n`` high, and the block holds its lclk and hclk logic in
   reset until two of their own rising edges have passed, whatever the other
   resets do.
3. Release ``wrst_n``, ``lrst_n`` and ``hresetn`` in any order, each on its own
   clock. ``lrst_n`` and ``hresetn`` can only be sampled once the forwarded clocks
   run.
4. Start the feed and the AHB accesses when ``feed_ready[n]`` and ``hreadyout``
   rise. Do not count cycles, because the block holds both low until the reset
   behind them has passed through its registers.

A domain reset may be asserted alone at any time, with no minimum length, and
takes effect when it is low at a rising edge of its own clock. It never stops or
shifts a clock. Let edges 0 to k - 1 be the edges of ``lclk_out`` or ``hclk_out``
that sample ``lrst_n`` or ``hresetn`` low. A transfer taken at edge 0 is lost
with the reset. ``feed_ready`` or ``hreadyout`` is low at edges 1 to k + 2, while
the logic behind the port enters and leaves reset, and rises again from edge
k + 3. A slice or access presented from edge 1 on waits and is then served
normally, so after a one-cycle pulse the first transfer is taken at edge 4, and
the first slice accepted after ``lrst_n`` is expected word 0 of every enabled
channel. The flags can still show their state from before ``lrst_n`` at edges 1
and 2. They are low from edge 3, and rise again only when a channel sets them
after the reset.

``div_rst_n`` may also be asserted at any time. The wclk edge that samples it low
is edge 0. The divided clocks can still rise at edge 1 and never later until the
release, and they stay low for at least three wclk cycles after a shorter pulse
begins. The chip's logic on ``lclk_out`` and ``hclk_out`` stops with them.
``feed_ready`` and ``hreadyout`` fall at edge 1 and stay low until the reset of
their own domain has ended. A transfer taken at a divided edge at edge 1 is lost
in the domain reset that follows, so the pattern source must count its traffic
as ended when it asserts ``div_rst_n``. What each reset clears is given in the
Hamamelis-CDR interface, section Resets.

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
     - chan-signoff-22
   * - 1, 5, 9, 13
     - chain 1 of ``u_chan0`` to ``u_chan3``
     - 593
     - 0
     - chan-signoff-22
   * - 2, 6, 10, 14
     - chain 2 of ``u_chan0`` to ``u_chan3``
     - 592
     - 0
     - chan-signoff-22
   * - 3, 7, 11, 15
     - chain 3 of ``u_chan0`` to ``u_chan3``
     - 592
     - 2
     - chan-signoff-22
   * - 16
     - the top
     - 1,179
     - 5
     - top-signoff-39
   * - 17
     - the top
     - 1,179
     - 1
     - top-signoff-39
   * - 18
     - the top
     - 1,179
     - 7
     - top-signoff-39
   * - 19
     - the top
     - 1,179
     - 2
     - top-signoff-39

The block holds 14,196 scan flops in all, and the longest chains, 16 to 19,
take 1,179 shift cycles. The spare flops join no chain. Every scan port passes
an AND gate with ``scan_en`` at both levels, after each ``scan_in`` and before
each ``scan_out``. ``scan_out`` therefore reads 0 while ``scan_en`` is low, and
the last flop of a chain appears at ``scan_out`` as soon as ``scan_en`` rises,
before the first shift edge of an unload. In ``shift``, ``lclk_out`` and
``hclk_out`` carry the scan clock, so the chip's logic on them sees it too.

After each repair in the clock tree, global routing and (at the top) ECO
stages, the flow traces every scan enable pin back to ``scan_en`` and restores
its polarity where the repair has left it behind an inverter. On an earlier
layout of release 1.7 (chan-signoff-21) the partition's repair had moved its
eight scan port gates onto an inverted ``scan_en``, and the scan shift
simulation failed every chain. No timing mode shows such a fault, because each
holds ``scan_en`` by case analysis. On the netlists of chan-signoff-22 and
top-signoff-39 the scan shift simulation (load, one capture, unload) passes at
both levels, and ``scan_out`` reads 0 on every chain while ``scan_en`` is low.

.. list-table:: Scan shift simulation
   :header-rows: 1

   * - Level
     - Chains
     - Longest (flops)
     - Flops changed by the capture
     - Mismatches
   * - ``cdr_chan`` (chan-signoff-22)
     - 4
     - 593
     - 863
     - 0
   * - ``cdr_top`` with its partitions (top-signoff-39)
     - 20
     - 1,179
     - 3,752
     - 0

A capture cycle holds ``test_mode`` high and ``scan_en`` low for one scan clock
pulse between a load and an unload. The mode ``capture`` times it with the
budgets above: every functional path of the three domains on the scan clock at
40 ns, through the same open leaf gates as in ``shift``. A record queue's entry
loads in that pulse only when its own write enable is set.

Hand-off views
--------------

``make handoff`` writes the views below to ``build/handoff/cdr_top/`` once
``make signoff`` has run. They are taken from the top's routed database of
release 1.7 and from the parasitics that its sign-off run extracted, so they
show the layout that was signed off (top-signoff-39). The partition's own set,
the views that the top was built on, is written to ``build/handoff/cdr_chan/``
from the partition's database and the parasitics of chan-signoff-22. Release
1.7 has no functional ECO, so the views of both levels come from the databases
that release 1.7 laid out.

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

On the views written from chan-signoff-22 and top-signoff-39,
``make handoff-check`` passed 22 of 22 checks of the top and 20 of 20 of the
partition, among them the SDC of each mode read back at one corner (``func`` at
slow, ``shift`` at typical, ``capture`` at fast) and the rule that no
obstruction covers a pin. The top's slow Liberty agreed with the routed top
within 50 ps on all 1,006 setup, hold and output figures of its 503 timed
ports, the largest difference being +29.3 ps at the hold of ``haddr[0]``. At
the partition 18 of 528 figures differ by more, all of them at its scan ports:
the setup and hold of ``scan_en`` and ``scan_in[3:0]`` and the maximum and
minimum output delay of ``scan_out[3:0]``, which only the Liberty has. The
Liberty times the scan paths through the AND gates, which the functional timing
of the layout, with ``scan_en`` held low, does not. ``make handoff-check-bad``
runs the same checks on spoiled copies of the views, one kind of view at a
time, and each of the 8 spoiled copies of the partition and 9 of the top failed
its own check. One of them is each level's LEF with an added obstruction over
the pin ``cmp_data[0]`` on Metal4.

``make compare-abstracts`` holds each hand-off LEF to release 1.4's. On the
views of chan-signoff-22 and top-signoff-39 both LEFs had release 1.4's outline
and every pin rectangle of it: 270 pins and 305 rectangles in the partition,
549 pins and 1,151 rectangles at the top, supply pins included. A copy of the
partition's LEF with one pin (``cmp_data[0]``) moved failed the comparison.

The reports in ``runs/reports/`` are those of release 1.7, written by its
release run release-12 from a clean checkout of commit b5997bc.

Checks not run and open items
-----------------------------

Both levels pass the sign-off command. The partition's run chan-signoff-22 and
the top's top-signoff-39, whose inputs are those of commit b5997bc, gave
``SIGNOFF PASS`` in ``func``, ``shift`` and ``capture`` and recorded their
figures in ``runs/signoff.csv``. ``signoff/pending`` is empty. The release
run release-12 (``make signoff`` from a clean checkout of b5997bc) rebuilt both
final DEFs byte for byte, gave ``SIGNOFF PASS`` at the release bars for both
levels and passed every check of the project, 17 of 17 steps.

The flat timing passes at the three corners (flat-timing-34, see the reports
under Hand-off views). The inter-clock skew at the crossing endpoints reads
0.434 ns at the slow corner, 0.290 ns at the typical and 0.201 ns at the fast
one, against 0.6 ns, and the skew within wclk, lclk and hclk reads 0.339, 0.552
and 0.341 ns at the slow corner. The hclk channel select reaches each record
queue through ``select_q``, so no crossing ends at a clock gate's enable, and
the flat timing counts a gate's enable launched by another clock as a crossing.
The 129 register pairs from hclk to lclk at the top, the select among them,
read 0.263 ns in the setup view and 0.398 ns in the hold view at the slow
corner. Only the enables of a gate's own clock (204 pairs) are reported apart,
as the specification's Skew section gives. With a delay planted behind the lclk
gate of ``u_chan2``'s leaf, 843 crossing pairs moved by that delay, and at
1.0 ns the limit failed (1.293 ns), as it must. The following was not run or
not covered. We list what touches integration first.

- Sign-off's equivalence check compares the netlists with ``scan_en`` low
  only and leaves ``scan_out`` out, so the scan shift simulation (Scan and
  test) is the only run that shows what the chains shift.
- No metal-only change has been laid out on release 1.7's spares. The gate
  step under Spare cells was laid out once, on release 1.5's top, and the
  clock, scan and repeater steps never, so they rest on the derivation alone.
- Sign-off's DRC treats the partition as a macro of our own. The partition's
  inside counts as checked by its own run, which passed DRC and LVS on the same
  GDS file, and the top's shapes are checked against the partition's metal for
  spacing and shorts, as for the kit's SRAMs. No obstruction of either abstract
  covers a pin (Pin access), and the router's final check of the top ended with
  no violation.
- Sign-off's DRC left out the kit's extra rules at both levels, as sign-off's
  release bars do above 10,000 cells, and checked no density.
- The forwarded clocks meet the 0.1 ns tolerance at every corner, at most
  0.048 ns from their mean (``hclk_out`` at the slow corner, Clock pins and
  insertion delay). The clock balance places them on global routes with a lead
  for each, and only extraction after detailed routing gives their final
  offset, so the margin of 0.052 ns rests on the flat timing, which fails an
  offset over 0.1 ns.
- The top's least hold slack is 0.124 ns at the fast corner in every mode
  (top-signoff-39), between two entries of a record queue
  (``u_queue1.g_entry[5].entry_q[75]`` to the scan input of
  ``u_queue1.g_entry[7].entry_q[78]``). The least at an output is 0.190 ns
  (``flag_fail[3]``). The top's own ECO stage, which repairs hold under
  0.05 ns, found hold slack below that after extraction (0.023 ns at the
  fast corner), and added 152 hold buffers and resized 42 cells. The
  partition's least hold slack is 0.146 ns at the fast corner
  (chan-signoff-22), from the pin register ``feed_data_pin[39]`` to the care
  buffer's ``A_DIN[7]``.
- The partition's least setup slack, 0.937 ns at the slow corner
  (chan-signoff-22), lies on the comparator input path from the port
  ``cmp_data[4]`` into its pin register ``u_recovery.u_front.pin_data[4]``,
  with the port's budget.
- Sign-off covers the mode ``capture`` at both levels and three corners in the
  same runs as ``func`` and ``shift``. The flat timing script times ``func``
  only.
- The scan shift simulation runs without delays, so shift timing, the lockup
  latches and the hold delays at the chain inputs rest on the timing in mode
  ``shift``. It captures one pattern with one set of input values, holds the
  SRAMs quiet so that no capture takes SRAM read data, and measures no fault
  coverage. Every testbench run holds ``scan_en`` and ``test_mode`` low.
- Each level's sign-off run computed its own share of the IR drop, and these
  notes add the two. No run analysed both grids as one.
- A transfer taken at a divided edge at edge 1 of ``div_rst_n`` is lost, as the
  interface allows. The testbench drops its own traffic at ``div_rst_n`` and does
  not check what such a transfer leaves behind.

The Hamamelis-CDR test plan, section What is not covered, lists the remaining
gaps of the functional verification, which concern the channel's behaviour
rather than its integration: absolute offsets that rest on the calibration and
the bench's own search model, the order of the fail log across backlogged
channels, the edge votes judged only through their results, counters that only
a unit check of the compare block drives to saturation, wait states near a
reset checked only after a one-cycle ``hresetn``, domain resets of two and
three edges and a one-cycle ``lrst_n`` while ``flag_pass`` or ``flag_fail`` is
high, which are not run, the stop and length-raise sweeps at 0 ppm alone, the
search model's starts at 0 ppm, elastic buffer drops and ``CAP_DATA`` reads in
overlap that no run reaches, and the loop latency, which is measured on the RTL
alone.
