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

These notes describe release 1.8. It mends one fault of release 1.7 in the
partition's alignment search, which counted the care bits of expected words
beyond ``PATTERN_WORDS`` (Release 1.8 changes, below). Only the partition's RTL
changes. Both levels were laid out again on release 1.5's floorplan with
release 1.4's pins and outlines, the top on the new partition views, and no
spare cell is used. No pin and no outline moved from release 1.4. The
partition's pins are placed from a table of release 1.4's pins, as the top's
west and east pins are, and ``make compare-abstracts`` holds the outline and
every pin rectangle of both hand-off LEFs to release 1.4's. Release 1.7 is
built from commit b5997bc, and release 1.6 from its own commit (0914d03).

The partition's layout comes from run chan-signoff-24 and the top's from
top-signoff-41, whose inputs are those of commit ae5a533, and the flat timing
of both levels together is flat-timing-35, on their netlists and parasitics.
``make handoff`` writes the hand-off views and reports from the same databases
and parasitics (Hand-off views). Every figure below names the run that produced
it, as listed in the run table.

Release 1.8 changes
-------------------

Release 1.8 changes one unit of the partition, ``chan_aligner``. Each half-word
of the expected window now carries a bit that records whether its word lay
below ``PATTERN_WORDS`` (or ``PATTERN_WORDS`` was zero) when the search took it,
and the search reads the care bits through that bit. The compare still reads
the window's own care, so a length raised near the end of a pattern passes at
every offset, as in release 1.7. The top's RTL, the port list, the budgets, the
register map and the reset values are those of release 1.7. The rules stand in
the Hamamelis-CDR interface, in the sections named below, and the fault is R82
in the Hamamelis-CDR design review.

.. list-table::
   :header-rows: 1

   * - Change
     - What the chip and its software see
     - Interface section
   * - Expected words at or beyond ``PATTERN_WORDS`` carry no care in the
       search, even when the source has sent them
     - A channel no longer aligns on words sent past the end of the pattern.
       With ``MIN_CARE`` above the pattern's cared bits, the search runs to
       ``ALIGN_TIMEOUT`` and the channel shows ``STATUS`` 0x061 and
       ``flag_fail``, where release 1.7 could show 0x80D about 15 lclk cycles
       into the search
     - Alignment search
   * - ``PATTERN_WORDS`` written during a search bounds the expected
       half-words taken from then on
     - Half-words already taken keep their care. Words beyond a
       ``PATTERN_WORDS`` lowered as a search starts count no care from the
       write on, so the search can time out where release 1.7 aligned on them
     - Register writes during traffic

Both levels were laid out again, so every timing view, netlist and GDS is new.
No pin, outline, budget or supply pin moved (Outline and pins, Supply pins and
IR drop), and no spare cell is used. The partitions' own clock trees are about
0.14 ns longer at the slow corner, and with the top's tree balanced to them the
block's clock insertion delay rose by about 0.18 ns. The forwarded clocks moved
with it. The port budgets on ``wclk`` and on the scan clock count from the mean
register arrival, so a chip that balanced its comparator and scan registers to
release 1.7's figures must balance them to those of release 1.8 (Clock pins and
insertion delay). The chip's logic on ``lclk_out`` and ``hclk_out`` sees those
clocks about 0.2 ns later against ``wclk`` at the slow corner than in release
1.7.

.. list-table:: Integration figures that changed
   :header-rows: 1

   * - Figure
     - Release 1.7 (top-signoff-39, flat-timing-34)
     - Release 1.8 (top-signoff-41, flat-timing-35)
   * - Mean ``wclk`` arrival at the port registers, slow (ns)
     - 3.767
     - 3.946
   * - Mean scan clock arrival at the port registers, slow (ns)
     - 3.745
     - 3.963
   * - ``lclk_out`` and ``hclk_out`` at their pins, slow, midway (ns)
     - 3.736, 3.824
     - 3.934, 4.010
   * - Latest sink, slow, late (ns)
     - 4.123
     - 4.264
   * - Block power at the throughput workload, typical (mW)
     - 94.40
     - 88.21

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
metal and vias alone. Release 1.8 uses none of them: all 396 spares of each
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
placement and the routed layout, 31 of a partition's spares moved by at most
7.7 um (layout of chan-signoff-24) and 504 of the top's by at most 38.1 um
(top-signoff-41), 497 of the top's in the detailed placement that opens the
global routing stage, measured at the cell origins. The spare check
(``scripts/check_spares.py``) on the placed and routed DEFs of these layouts
finds no function cell farther than 175 um from a group in a partition, or
350 um at the top, but for the comparator port buffers in the feed fences'
south band, which get none.

.. list-table:: Farthest function cell from a spare group
   :header-rows: 1

   * - Level
     - Reach
     - Placed layout
     - Routed layout
   * - ``cdr_chan`` (chan-signoff-24)
     - 175 um
     - 162.4 um
     - 162.4 um
   * - ``cdr_top`` (top-signoff-41)
     - 350 um
     - 294.8 um, a repair buffer in the strip
     - 285.1 um, a repair buffer in the strip

A metal-only change cuts a spare's inputs from its tie nets and joins them to
the new logic, and routes the spare's output to its loads. A flop's clock pin
goes to the nearest leaf net of the free-running clock with fewer than eight
sinks, over at most 100 um of new wire; where none has room, a spare
``buf_4`` becomes a new leaf. The flop joins the nearest scan chain of its
clock by cutting one hop of the chain, and the scan shift simulation then
reads the new order. A new hold miss takes the group's delay cell. The
specification (Metal-only use) gives what the change's sign-off keeps and
excepts. The spares change none of the block's ports, timing views or
pins, so a chip that integrates release 1.8 sees them only as extra cells in
the netlists and the GDS.

Outline and pins
----------------

The die spans 4,610.64 x 1,630.32 um (top-signoff-41). Partition n (``u_chan0`` to
``u_chan3`` from west to east) stands unturned with its origin at
(40.32 + 1,140 n, 40.32) um. The block has 547 signal pins and the two supply
pins VDD and VSS. Every signal pin is a rectangle of 0.20 x 0.72 um at the die
edge, on Metal2 or Metal4 on the south and north edges and on Metal3 on the west
and east edges. The south and north pins stand in four groups, one over each
partition's own pin segment.

The two tables below are generated by ``scripts/pin_map.py`` from the top's DEF
of top-signoff-41, and they come out the same as in release 1.4. To write them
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
for release 1.4 to 1.7 therefore needs no change of pins or outline.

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
     - ``cdr_top`` (top-signoff-41)
     - ``cdr_chan`` (chan-signoff-24)
   * - Metal1
     - supply rails of the cells, no signal wire
     - supply rails of the cells, no signal wire
   * - Metal2
     - signals, 314,546 um, and the south and north pins
     - signals, 251,006 um, and the pins
   * - Metal3
     - signals, 930,420 um, and the west and east pins
     - signals, 309,667 um
   * - Metal4
     - signals, 424,600 um, and the south and north pins
     - signals, 262,777 um, and the pins
   * - Metal5
     - signals, 1,163,175 um, and supply straps over the fail log SRAMs
     - signals, 131,495 um, and supply straps over the SRAMs
   * - TopMetal1
     - signals, 2,424 um, and the VDD and VSS straps (supply pins)
     - VDD and VSS straps only (supply pins)
   * - TopMetal2
     - none, left to the chip
     - none

Sign-off's routing check found no net above TopMetal1 at the top
(top-signoff-41) and none above Metal5 in the partition (chan-signoff-24), and
neither routed DEF has a shape on TopMetal2 or TopVia2. The hand-off check
looks for such shapes in both GDS files (see Hand-off views).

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
pitch of 60 um for each net. We read them from the supply pins of the top's
routed DEF of top-signoff-41, whose 604 shapes are release 1.4's, rectangle for
rectangle.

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
     - 0.052% (0.62 mV)
     - 0.051% (0.61 mV)
     - chan-signoff-24
   * - Top
     - 1.5%
     - 0.181% (2.18 mV)
     - 0.191% (2.29 mV)
     - top-signoff-41
   * - Block, the two added
     - 3%
     - 0.233%
     - 0.242%
     -

These drops are measured from the block's own TopMetal1 pins. The chip's drop,
from its supplies to those pins, is not part of them and adds to them. The power
that sign-off gives for the same workload and corner is 88.21 mW for the block
(top-signoff-41), which counts each partition at the 18.52 mW of its own run
(chan-signoff-24).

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
     - Position (um, top-signoff-41)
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
gives the late arrival, with the late derate, as flat-timing-35 reports it.

.. list-table:: Late arrival from the ``wclk`` pin in ns (flat-timing-35)
   :header-rows: 1

   * - Clock
     - Corner
     - Clock pins of ``u_chan0`` to ``u_chan3``
     - Sinks in the partitions, count and range
     - Top sinks, count and range
     - All sinks, count, range and mean
   * - wclk
     - slow
     - 2.944, 2.994, 2.910, 2.941
     - 532, 4.091 to 4.208
     - 46, 4.073 to 4.247
     - 578, 4.073 to 4.247, mean 4.138
   * - lclk
     - slow
     - 3.003, 3.040, 3.009, 2.992
     - 8,292, 4.019 to 4.196
     - 4,525, 3.974 to 4.264
     - 12,817, 3.974 to 4.264, mean 4.146
   * - hclk
     - slow
     - 2.976, 2.992, 2.957, 2.976
     - 700, 4.165 to 4.211
     - 162, 4.106 to 4.244
     - 862, 4.106 to 4.244, mean 4.178
   * - wclk
     - typical
     - 1.906, 1.939, 1.886, 1.904
     - 532, 2.630 to 2.705
     - 46, 2.595 to 2.725
     - 578, 2.595 to 2.725, mean 2.660
   * - lclk
     - typical
     - 1.944, 1.972, 1.947, 1.938
     - 8,292, 2.596 to 2.715
     - 4,525, 2.553 to 2.750
     - 12,817, 2.553 to 2.750, mean 2.674
   * - hclk
     - typical
     - 1.927, 1.939, 1.916, 1.926
     - 700, 2.673 to 2.706
     - 162, 2.639 to 2.727
     - 862, 2.639 to 2.727, mean 2.682
   * - wclk
     - fast
     - 1.334, 1.356, 1.322, 1.332
     - 532, 1.813 to 1.865
     - 46, 1.790 to 1.895
     - 578, 1.790 to 1.895, mean 1.837
   * - lclk
     - fast
     - 1.359, 1.380, 1.360, 1.355
     - 8,292, 1.806 to 1.890
     - 4,525, 1.770 to 1.905
     - 12,817, 1.770 to 1.905, mean 1.855
   * - hclk
     - fast
     - 1.348, 1.358, 1.341, 1.346
     - 700, 1.856 to 1.881
     - 162, 1.836 to 1.896
     - 862, 1.836 to 1.896, mean 1.863

The latest sink at the slow corner arrives at 4.264 ns with the late derate
(``u_queue1.g_entry[2].entry_q[5]``, a record queue register of the top, on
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
     - 3.946
     - 2.535
     - 1.757
     - top-signoff-41
   * - lclk
     - 3.964
     - 2.550
     - 1.763
     - top-signoff-41
   * - hclk
     - 3.929
     - 2.527
     - 1.757
     - top-signoff-41
   * - scan_clk (``shift`` and ``capture``)
     - 3.963
     - 2.549
     - 1.762
     - top-signoff-41
   * - partition wclk
     - 1.132
     - 0.716
     - 0.478
     - chan-signoff-24
   * - partition lclk
     - 1.107
     - 0.711
     - 0.486
     - chan-signoff-24
   * - partition hclk
     - 1.176
     - 0.739
     - 0.504
     - chan-signoff-24
   * - partition scan_clk (``shift`` and ``capture``)
     - 1.114
     - 0.713
     - 0.487
     - chan-signoff-24

Sign-off's clock latency figure for the top, 3.964 ns, is the largest of these
means. Over every mode and corner, the register on a port path farthest from its
clock's mean lies 0.103 ns from it at the top (top-signoff-41, the first flop of
chain 16, ``u_queue0.g_entry[3].entry_q[37]``, in ``shift``) and 0.066 ns from
it in the partition (chan-signoff-24, the port register ``reg_wdata_pin[0]`` in
``shift`` and ``capture``), both at the slow corner.

The specification matches ``lclk_out`` and ``hclk_out`` at their pins to the mean
arrival of their clock at the registers and SRAMs of both levels, within 0.1 ns
at the slow, typical and fast corner, both midway between early and late. The
clock balance pads each forwarded clock, taken at its port with the port buffer
behind its driver, to the mean arrival of its clock over that clock's register
groups plus a lead (0.075 ns for ``lclk_out`` and 0.025 ns for ``hclk_out``),
by which extraction reads it earlier than the global routes do. The flat timing
measures the offset at every corner and fails on one over 0.1 ns.

.. list-table:: Forwarded clocks at their pins against their clock's mean, in ns (flat-timing-35)
   :header-rows: 1

   * - Port
     - Corner
     - Pin
     - Mean of the registers and SRAMs
     - Offset
   * - ``lclk_out``
     - slow
     - 3.934
     - 3.948
     - -0.014
   * - ``lclk_out``
     - typical
     - 2.515
     - 2.547
     - -0.032
   * - ``lclk_out``
     - fast
     - 1.734
     - 1.767
     - -0.032
   * - ``hclk_out``
     - slow
     - 4.010
     - 3.979
     - +0.032
   * - ``hclk_out``
     - typical
     - 2.569
     - 2.555
     - +0.014
   * - ``hclk_out``
     - fast
     - 1.778
     - 1.774
     - +0.004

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
corners (top-signoff-41). In ``func`` at the slow corner the least setup slack
of the top, 1.105 ns, lies at an input, from ``div_rst_n`` into its port
register ``u_resets.divider_reset_n``. The least into a partition is 1.279 ns,
from ``cmp_data[69]`` into ``u_chan2``, and the least at an output 3.024 ns, at
``feed_ready[3]`` from the port register of ``lrst_n`` (``u_resets.lrst_q``).
Inside the top the least is 1.241 ns, from ``u_resets.divider_reset_n`` to the
enable register of the fail log leaf's lclk gate (``u_leaf_log.lclk_enable_q``).
Sign-off times the partitions by their Liberty views. The flat timing, which
times their netlists in place, reads 1.114 ns over both levels, on the same
``div_rst_n`` path, and 3.024 ns at the outputs (flat-timing-35).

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
     - 594
     - 0
     - chan-signoff-24
   * - 1, 5, 9, 13
     - chain 1 of ``u_chan0`` to ``u_chan3``
     - 594
     - 0
     - chan-signoff-24
   * - 2, 6, 10, 14
     - chain 2 of ``u_chan0`` to ``u_chan3``
     - 593
     - 0
     - chan-signoff-24
   * - 3, 7, 11, 15
     - chain 3 of ``u_chan0`` to ``u_chan3``
     - 593
     - 2
     - chan-signoff-24
   * - 16
     - the top
     - 1,179
     - 5
     - top-signoff-41
   * - 17
     - the top
     - 1,179
     - 1
     - top-signoff-41
   * - 18
     - the top
     - 1,179
     - 7
     - top-signoff-41
   * - 19
     - the top
     - 1,179
     - 2
     - top-signoff-41

The block holds 14,212 scan flops in all, and the longest chains, 16 to 19,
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
holds ``scan_en`` by case analysis. In release 1.8's partition the clock tree
stage's repair did the same, and the flow moved the eight gates back (2,382
pins checked, 8 moved). On the netlists of the release run release-13, which
equal those of chan-signoff-24 and top-signoff-41, the scan shift simulation
(load, one capture, unload) passes at both levels, and ``scan_out`` reads 0 on
every chain while ``scan_en`` is low. The copies with two scan inputs swapped
failed, with 553 and 1,107 mismatches.

.. list-table:: Scan shift simulation (release-13)
   :header-rows: 1

   * - Level
     - Chains
     - Longest (flops)
     - Flops changed by the capture
     - Mismatches
   * - ``cdr_chan``
     - 4
     - 594
     - 720
     - 0
   * - ``cdr_top`` with its partitions
     - 20
     - 1,179
     - 3,533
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
release 1.8 and from the parasitics that its sign-off run extracted, so they
show the layout that was signed off (top-signoff-41). The partition's own set,
the views that the top was built on, is written to ``build/handoff/cdr_chan/``
from the partition's database and the parasitics of chan-signoff-24. Release
1.8 has no functional ECO, so the views of both levels come from the databases
that release 1.8 laid out.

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
extraction. The check's report lists where the two differ, and at the
partition's scan ports they differ by design: the Liberty times the scan paths
through the AND gates, which the functional timing of the layout, with
``scan_en`` held low, does not. The check also holds both LEF views to the rule
given under Pin access. ``make handoff-check-bad`` runs the same checks on
spoiled copies of the views, one kind of view at a time, each of which must
fail its own check.

``make compare-abstracts`` holds each hand-off LEF to release 1.4's outline and
pin rectangles, and a copy of the partition's LEF with one pin moved must fail
it. In the release run release-13 the read-back check passed on every view of
both levels (20 checks of the partition's views and 22 of the top's), and every
spoiled copy failed its own check. The top's slow Liberty matched the routed
top at all 1,006 port figures within 50 ps, the largest difference +39.6 ps
(hold of ``feed_valid[1]``). The partition's comparison, which is not judged,
listed 18 of its 528 figures as outside 50 ps or present in the Liberty only,
the first at its scan ports (``scan_en``, ``scan_in[0]``). Both hand-off LEFs
kept release 1.4's outline and every pin rectangle, and the copy with a pin
moved failed. The partition's LEF view, which is also the one the top was built
on, has release 1.4's 270 pins and 305 rectangles, and none of its
obstructions covers a pin on the pin's layer; the top's LEF has 549 pins and
1,151 pin rectangles, supply pins included.

The reports in ``runs/reports/`` are those of release 1.8, written by its
release run release-13 from a clean checkout of commit ae5a533.

Checks not run and open items
-----------------------------

Both levels pass the sign-off command. The partition's run chan-signoff-24 and
the top's top-signoff-41, whose inputs are those of commit ae5a533, gave
``SIGNOFF PASS`` in ``func``, ``shift`` and ``capture`` at sign-off's own bars
and recorded their figures in ``runs/signoff.csv``. ``signoff/pending`` is
empty. Both runs used release 1.7's bench, because release 1.8's two cases of
the search beyond the pattern joined the bench while they ran. The release run
release-13 (``make signoff`` from a clean checkout of ae5a533) rebuilt both
final DEFs byte for byte, gave ``SIGNOFF PASS`` at the release bars for both
levels with release 1.8's bench on the RTL and the netlists, and passed every
check of the project, the hand-off steps included, 17 of 17 steps
(``runs/release_13.rst``).

The flat timing passes at the three corners (flat-timing-35). The inter-clock
skew at the crossing endpoints reads 0.336 ns at the slow corner, 0.219 ns at
the typical and 0.163 ns at the fast one, against 0.6 ns, and the skew within
wclk, lclk and hclk reads 0.433, 0.420 and 0.368 ns at the slow corner. The
hclk channel select reaches each record queue through ``select_q``, so no
crossing ends at a clock gate's enable, and the flat timing counts a gate's
enable launched by another clock as a crossing. The 128 register pairs from
hclk to lclk at the top read 0.268 ns in the setup view and 0.325 ns in the
hold view at the slow corner, the latter on the select itself
(``u_ahb.log_select[1]`` to ``u_queue1.select_q``). Only the enables of a
gate's own clock (204 pairs) are reported apart, as the specification's Skew
section gives. The following was not run or not covered. We list what touches
integration first.

- The flat timing with a planted delay of 1.0 ns made the skew between
  clocks fail, as it must, at 1.360 ns on release 1.8's databases, and moved
  the 843 crossing pairs below the gate by the delay (release-13).
- Sign-off's equivalence check compares the netlists with ``scan_en`` low
  only and leaves ``scan_out`` out, so the scan shift simulation (Scan and
  test) is the only run that shows what the chains shift.
- No metal-only change has been laid out on release 1.8's spares. The gate
  step under Spare cells was laid out once, on release 1.5's top, and the
  clock, scan and repeater steps never, so they rest on the derivation alone.
- Sign-off's DRC treats the partition as a macro of our own. The partition's
  inside counts as checked by its own run, which passed DRC and LVS on the same
  GDS file, and the top's shapes are checked against the partition's metal for
  spacing and shorts, as for the kit's SRAMs. No obstruction of the partition's
  abstract covers a pin (Pin access), and the router's final check of the top
  ended with no violation.
- Every sign-off run leaves the kit's SRAM layouts out of DRC. The top's run
  top-signoff-40, which found no partition report and so checked inside the
  partitions, flagged 2,048 Metal1 pin shapes of the kit's
  ``RM_IHPSG13_1P_256x32_c2_bm_bist`` layout in the four capture SRAMs as off
  the 5 nm grid (``metal1_pin_Offgrid``). The hand-off GDS merges the kit's
  SRAM layouts in, so a chip DRC that checks inside them will find these
  shapes.
- Sign-off's DRC left out the kit's extra rules at both levels, as sign-off's
  release bars do above 10,000 cells, and checked no density.
- The forwarded clocks meet the 0.1 ns tolerance at every corner, at most
  0.032 ns from their mean (``hclk_out`` at the slow corner, Clock pins and
  insertion delay). The clock balance places them on global routes with a lead
  for each, and only extraction after detailed routing gives their final
  offset, so the margin of 0.068 ns rests on the flat timing, which fails an
  offset over 0.1 ns.
- The top's least hold slack is 0.061 ns at the fast corner in ``func``
  (top-signoff-41), at the input ``wrst_n`` into its port register
  ``u_resets.wrst_q``, with the port's budget. It is 0.066 ns on the same
  path in ``shift`` and ``capture``, and the flat timing reads 0.054 ns on it
  at the fast corner (flat-timing-35). The least at an output is 0.177 ns (``feed_ready[0]``,
  from ``u_resets.g_chan[0].lrst_copy``). The top's own ECO stage, which
  repairs hold under 0.05 ns, found no hold slack below 0.083 ns after
  extraction and changed no cell. The partition's least hold slack is 0.097 ns at the fast
  corner (chan-signoff-24), from the pin register ``feed_data_pin[38]`` to the
  care buffer's ``A_DIN[6]``.
- The partition's least setup slack, 0.894 ns at the slow corner
  (chan-signoff-24), lies on the comparator input path from the port
  ``cmp_data[5]`` into its pin register ``u_recovery.u_front.pin_data[5]``,
  with the port's budget.
- The partition's power at the throughput workload is 18.5 mW (chan-signoff-24)
  against 20.1 mW in release 1.7, and its cell area 322,228 um2 against
  326,757 um2, although the change adds only a few cells. Where the difference
  went was not traced.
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
overlap that no run reaches, the search beyond the pattern, which feeds only
words that match the device beyond the end, and the loop latency, which is
measured on the RTL alone.
