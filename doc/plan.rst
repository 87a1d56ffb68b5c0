Hamamelis-CDR specification
===========================

Hamamelis-CDR recovers data from four oversampled comparator channels of a
serial-device tester and compares it with expected data. Each channel takes one
32-bit comparator word per ``wclk`` cycle (175 MHz) at four samples per unit
interval. Two words make one ``lclk`` cycle of 64 samples, or 16 bits at
1.4 Gb/s, and the compare consumes 16 bits per channel per ``lclk`` cycle.

The block is built in IHP SG13G2 as the top ``cdr_top`` with four copies of one
hardened partition ``cdr_chan`` and 14 SRAM macros. About 77,000 cells were
planned in all (16,000 in each partition and 13,000 at the top). The top's
synthesis has 11,306, for the reasons given under Top size after synthesis.

What is seen at the ports and registers is specified in the Hamamelis-CDR
interface note. The loop's gains and ``LOOP_CFG`` fields are in the loop section
of this specification, and the elastic buffer depth and the aligner's sequence
are in its alignment section.

The names below are fixed, because the sign-off limits, the constraints and the
scripts use them.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level, module and sign-off configuration
     - ``cdr_top``
   * - Channel partition
     - ``cdr_chan``, instances ``u_chan0`` to ``u_chan3`` from west to east
   * - Clocks in mode ``func``
     - ``wclk`` (port), ``lclk`` and ``hclk`` (generated), ``lclk_out`` and
       ``hclk_out`` (forwarded)
   * - Modes
     - ``func``, ``shift``, and ``capture`` (``test_mode`` 1, ``scan_en`` 0,
       one scan clock pulse)
   * - Clock in modes ``shift`` and ``capture``
     - ``scan_clk``, on the ``wclk`` port at the top and on the three clock
       ports of a partition
   * - Sizing parameter
     - ``ALIGN_OFFSETS``, 32 planned, 16 to 48 allowed


Units and pipeline
------------------

A comparator word enters the partition at its south edge and is registered at
the pin. The front end finds the edges and per-phase votes of each word, the
loop turns the votes of each pair of words into a sample phase, and the sampler
picks 15, 16 or 17 bits from the pair's 64 samples. The aligner collects these
bits in an elastic buffer, finds the offset of the received stream against the
expected stream, and then hands the compare one 16-bit half-word per cycle. The
compare masks it with the care bits, counts fails, writes the capture buffer,
and sends a fail record to the top for each failing half-word.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Level
     - Clock
     - Cells (estimate)
   * - Comparator pin register, edge and phase detectors
     - ``chan_front``
     - ``cdr_chan``
     - wclk
     - 1,500
   * - Vote pair sum, loop filter, phase register, lock detector
     - ``chan_loop``
     - ``cdr_chan``
     - lclk
     - 2,000
   * - Bit sampler
     - ``chan_sampler``
     - ``cdr_chan``
     - lclk
     - 1,000
   * - Elastic buffer, aligner, ``ALIGN_OFFSETS``-wide search
     - ``chan_elastic``, ``chan_aligner``, ``chan_align_search``
     - ``cdr_chan``
     - lclk
     - 6,000
   * - Expected and care buffer control, read prefetch
     - ``chan_pattern_buf``
     - ``cdr_chan``
     - lclk
     - 1,500
   * - Mask and compare, fail counters and records, capture
     - ``chan_compare``, ``chan_capture``
     - ``cdr_chan``
     - lclk
     - 2,500
   * - Register slice
     - ``chan_regs``
     - ``cdr_chan``
     - hclk
     - 1,500
   * - AHB-Lite slave, global registers (with the channel select bits from
       release 1.4), register bus master
     - ``top_ahb``
     - ``cdr_top``
     - hclk
     - 3,500
   * - Per-channel feed skid stage and flag driver
     - ``top_feed_slice``
     - ``cdr_top``
     - lclk
     - 3,000
   * - Record queues (each with its channel's select at the input from release
       1.4), fail log writer, timestamp, macro interface
     - ``top_fail_queue``, ``top_fail_log``
     - ``cdr_top``
     - lclk
     - 6,000
   * - Clock hub, clock leaves, reset registers
     - ``top_clock_hub``, ``top_clock_leaf``, ``top_resets``
     - ``cdr_top``
     - all three
     - 400

The estimates add up to 16,000 cells a partition and 12,900 at the top, and the
top's synthesis has 11,306 (Top size after synthesis, below). The alignment
search compares the received stream with the expected stream at
``ALIGN_OFFSETS`` offsets in parallel, so it is the unit that the parameter
scales. The first synthesis counts the cells, and the parameter's default is
then set within 16 to 48 to come nearest 16,000 cells a partition. The top
never overrides it.

Loop latency is a fixed budget, because added delay eats SSC tracking margin.
The word is registered at the pin (wclk), its edges and votes are registered in
the next wclk cycle and held for one more word so that lclk sees the pair, the
pair is summed on the following lclk edge, and the loop filter turns the summed
votes into the new phase in exactly one lclk cycle. That is about three lclk
cycles against the limit of six. The spare must not be spent on pipelining
inside the loop. The sampler uses the new phase in the cycle after it is
written.

The elastic buffer takes 15 to 17 bits a cycle and the compare 16, so the data
rate must stay at or below 16 UI per lclk cycle at every instant, with the
300 ppm offset and the SSC profile (5,000 ppm down-spread, 30 to 33 kHz) inside
that range. The alignment section derives the buffer depth from the worst
profile in the range, SSC off included.


Top size after synthesis
~~~~~~~~~~~~~~~~~~~~~~~~

The top's synthesis (``make synth-top``, on the views of the 1,110 um
partition) has 11,300 standard cells with 295,507.7 um2 at release 1.5, beside
the four partitions and the two fail log macros. The plan had 12,900 cells. The
frozen RTL had 19,023, because every bit of the record queues' entries sat
behind a hold select. Since release 1.3 each entry is written through a clock
gate of its own (Record queue entries, below), and since release 1.5 the AHB
slave holds the four channel select bits. We correct the top's estimates with
the count, unit by unit, and keep the planned figures beside it. The spare
cells that placement adds for metal-only changes are no part of the function
and are counted apart (Spare cells, below).

The netlist names only the registers, clock gates and macros by their unit, so
``python3 scripts/unit_counts.py --out DIR`` counts the units in two ways.

- It splits the flat netlist by connection. A logic cell goes to the unit whose
  registers drive it, or else to the unit whose registers it drives. The split
  gives the corrected figures, which add up to the whole netlist.
- It synthesizes each unit alone with the top's synthesis script, at the top's
  clock periods and with its ports timed as registers, and counts it once for
  every copy. This checks the split.

The script reads the top's netlist from ``build/cdr_top/synth.v`` and writes the
units' runs into DIR. It fails when a unit's synthesis fails or when the
registers of a row differ between the two counts, and ``--spoil`` drops one
register to show that failure. Areas come from the kit's LEF cell sizes. Logic
includes the two tie cells.

.. list-table:: Top units, planned and synthesized (release 1.5)
   :header-rows: 1

   * - Unit
     - Planned
     - Registers
     - Logic
     - Buffers
     - Area (um2)
     - Planned (corrected)
     - Alone
   * - AHB-Lite slave, global registers, register bus master
     - 3,500
     - 151
     - 779
     - 89
     - 15,465.9
     - 1,019
     - 984
   * - Four feed skid stages and flag drivers
     - 3,000
     - 800
     - 1,367
     - 253
     - 53,365.1
     - 2,420
     - 2,164
   * - Four record queues, fail log writer, timestamp, macro interface
     - 6,000
     - 3,705
     - 3,191
     - 761
     - 222,427.3
     - 7,657
     - 7,656
   * - Clock hub, six clock leaves, reset registers
     - 400
     - 52
     - 90
     - 17
     - 3,846.5
     - 159
     - 138
   * - Scan gates of ``cdr_top``, cells between units
     -
     - 0
     - 38
     - 7
     - 402.8
     - 45
     -
   * - Top
     - 12,900
     - 4,708
     - 5,465
     - 1,127
     - 295,507.7
     - 11,300
     - 10,942
   * - Spare cells, placed for metal-only changes (not synthesized)
     -
     - 35
     - 424
     - 58
     - 6,973
     - 517
     -

The register counts match the RTL's declarations.

.. list-table:: Registers of the top's units
   :header-rows: 1

   * - Module
     - Copies
     - Registers a copy
     - Held in them
   * - ``top_fail_queue``
     - 4
     - 844
     - Eight entries of 104 bits (72-bit record, 32-bit stamp) 832, write and
       read pointers 6, count 4, ``record_valid`` and ``fail_ready`` 2
   * - ``top_fail_log``
     - 1
     - 329
     - Record to write 104 and its channel 2, macro outputs 2 x 64,
       ``TIMESTAMP`` 32, ``LOG_LOST`` 32, ``LOG_COUNT`` 10, macro address 9,
       port and read control 12
   * - ``top_feed_slice``
     - 4
     - 200
     - Head, skid entry and partition copy 3 x 64, count 2, handshake 3,
       flags 3
   * - ``top_ahb``
     - 1
     - 151
     - ``hrdata`` 32, ``reg_wdata`` 32, ``SCRATCH`` 32, access address 14, log
       address 11, ``reg_addr`` 8, ``reg_sel`` 4, channel select 4, state 3,
       bus channel 2, control 9
   * - ``top_clock_hub``
     - 1
     - 10
     - Divider 2, enables 2, edge copies 2, first edges 2, reset holds 2
   * - ``top_clock_leaf``
     - 6
     - 2
     - lclk and hclk enables
   * - ``top_resets``
     - 1
     - 30
     - Port registers 3, divider reset and its count 3, partition copies
       4 x 3, top copies 2, forcing registers 10

The differences from the plan come from what each unit stores.

- Record queues and fail log, 7,657 cells against 6,000. A queue entry holds
  the partition's 72-bit record and the 32-bit ``TIMESTAMP`` taken when the
  record enters, so the four queues keep 4 x 8 x 104 = 3,328 bits in registers,
  1,024 of them stamps. Alone, a queue has 1,573 cells for its 832 bits: 844
  registers, its eight entry gates, the eight-way read select of 104 bits and
  the pointers, the count and the throttle. The writer has 1,364 cells alone,
  for the registers above, the four-way channel select of the record, the
  ``TIMESTAMP`` and ``LOG_LOST`` counters and the read answer select.
- Feed skid stages and flag drivers, 2,420 against 3,000. A slice keeps three
  64-bit registers, of which the head and the skid entry need load-enable
  selects and the partition copy needs none. A slice alone has 541 cells.
- AHB slave and registers, 1,019 against 3,500. Of the global registers only
  ``SCRATCH`` and ``LOG_CTRL`` bit 0 are held in the slave. ``ID`` is a constant,
  and ``GSTATUS``, ``LOG_COUNT``, ``LOG_LOST`` and ``TIMESTAMP`` are read from the
  fail log and the flag registers. The channel registers are in the partitions'
  register slices, so the register bus master holds one access only.
- Clock hub, leaves and resets, 159 against 400. They have 52 registers, the 18
  clock gates of the six leaves and the reset and hold logic of the registers.
- Scan gates and cells between units, 45, which the plan did not count. The top
  gates the 16 partition chains with ``scan_en`` at their inputs and outputs
  (32 AND gates, with buffers on ``scan_en``), and buffers drive
  ``scan_out[19:16]`` low until the top's own chains are stitched. Between units
  lie the gates that qualify ``feed_ready[3:0]`` and ``hreadyout`` with the
  reset copies and forcing registers, and one tie cell.

The units alone add up to 10,942 cells and 294,290.2 um2, with the same
registers in every row, which the script checks. The flat netlist has 358 cells
more, 45 of them outside the units. Synthesis keeps each queue whole, with its
read select inside it.

Record queue entries
~~~~~~~~~~~~~~~~~~~~

The kit has no flop with a load enable. Up to release 1.2 every entry bit had a
select in front of its register that held it, and a queue had 3,498 cells at
synthesis, 2,654 of them logic and buffers for 832 bits. After scan replacement
a queue took 77,640 um2, its fence 103,520 um2 at a fill of 0.75, and the queue
of ``u_chan1`` needed a second box over the low fail log macro, whose wires
crossed the strip's worst cut (review finding R23). Each entry is now written
through the clock gate wrapper, enabled in the cycle that pushes into it, and
``scan_en`` opens the gate while shifting (Modes and scan). The records, their order, the
throttle and the drop rule are unchanged, and the testbench passes unchanged.

.. list-table:: One record queue and the top, before and after the entry gates
   :header-rows: 1

   * - Figure
     - Hold selects (release 1.2)
     - Entry gates
   * - Queue cells at synthesis
     - 3,498
     - 1,574
   * - Queue area at synthesis
     - 65,366 um2
     - 49,086 um2
   * - Queue after scan replacement
     - 3,508 cells, 77,640 um2
     - 1,566 cells, 61,287 um2
   * - Queue fence at a fill of 0.75
     - 103,520 um2
     - 81,716 um2
   * - Top cells at synthesis
     - 19,076
     - 11,312
   * - Top power at the throughput workload (sign-off)
     - 114.7 mW (top-signoff-21)
     - 97.6 mW (top-signoff-27)

The gated entries add eight gates to each queue's lclk tree. The tree stage
hangs a queue's eight gates on a head buffer of their own, so that the clock
balance pads the registers behind them, which arrive a gate and a small tree
later than their neighbours, as a group of their own (Skew).

Pattern feed
------------

The feed handshake is per channel. The first version of this plan had one
``feed_valid`` and one ``feed_ready`` for all four slices, and they are now
widened to ``feed_valid[3:0]`` and ``feed_ready[3:0]`` under the same names. Slice
n of ``feed_data`` (bits 64n+63 to 64n) is transferred at a rising edge of
``lclk_out`` at which both ``feed_valid[n]`` and ``feed_ready[n]`` are high, so
each channel accepts its own slice at its own rate. A channel with SSC, or one
still searching, never starves or stalls another.

With one shared pair, the feed could move no faster than the channel whose
buffer is fullest. Two cases showed that this fails in ordinary use, and both
are recorded in the Hamamelis-CDR design review (S1, S2).

- A channel at 16 bits a cycle takes 0.5 expected words a cycle. A channel with
  5,000 ppm down-spread takes 0.49875 on average, so with one ready the feed
  settles at the slower rate and the faster channel's 512-word buffer drains at
  0.00125 words a cycle. It starves after about 410,000 lclk cycles (4.7 ms).
- The search restarts the expected stream from bit 0 for every block of offsets,
  so a searching channel frees no words. Its buffer fills, and the aligned
  channels drain their 512 words in 1,024 lclk cycles, far less than the search
  may take (``ALIGN_TIMEOUT`` resets to 65,536 cycles).

At the top, ``top_feed_slice`` n is clocked from its partition's leaf. It takes
slice n at the pin, keeps it in a skid stage, and pushes it to the partition. The
partition writes every slice that arrives with ``feed_valid`` high and holds its
``feed_ready`` high only while at least four expected-buffer words are free, which
covers the slices already on their way through the registers on both sides of
the boundary. The top sends a slice only while its registered copy of that
ready is high.

A disabled, timed-out or finished channel keeps its ready high and discards its
slices, so the pattern source is never held by a channel that will not use them.
At full rate the source can offer a slice every cycle, twice what a channel
consumes, so each buffer refills after a pause.


Compare, fail records and the end of a pattern
----------------------------------------------

Each failing half-word sends one 72-bit fail record to the top's record queue of
its channel (eight records, ready while at least four are free). A record is
stamped with ``TIMESTAMP`` when it enters its queue. The fail log writer takes one
record a cycle from the four queues in round-robin order and writes it as one
128-bit word across the two 512x64 macros. When all four channels fail on every
half-word, four records a cycle meet a writer that takes one, so a queue's
throttle drops after about five cycles.

The compare never waits for ``fail_ready``. Waiting would stop the compare while
the loop still delivers 15 to 17 bits a cycle, and the elastic buffer overflows
within two cycles. A record that finds the throttle low is dropped and counted in
``LOST_RECORDS``, and sets ``STATUS.LOST`` and ``flag_fail``. The fail counters
count its bits as usual, so the counts stay exact when records are lost.

``PATTERN_WORDS`` gives the pattern length in expected words. A channel passes
only after the last bit of the pattern has been compared with no fail and no
error. If the expected buffer is empty when the compare needs a word, the channel
sets ``STARVE``, which is sticky, sets ``flag_fail`` and blocks the pass. The
missing half-words count as compared with no fail, so the stream stays aligned
for the rest of the pattern. Without a length, a feed that runs dry could not be
told from a finished pattern. The bit-level rules are in the Hamamelis-CDR
interface, sections Compare and Channel sequence.


Memories
--------

All 14 macros are IHP SRAMs on lclk, each behind a wrapper module whose macro
instance is ``u_macro``. ``A_DLY`` and ``B_DLY`` are tied high, bit masks are all
ones, and the BIST ports are tied off. Read data appears after the rising edge
that samples the read and is held until the next read. It is registered in the
first flop after the macro with no logic in between.

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper
     - Macro
     - Size (um, from the LEF)
     - Written by
     - Read by
   * - ``u_expected_buf`` (each partition)
     - ``sram_2p_512x32``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - feed (port A)
     - aligner and compare (port B)
   * - ``u_care_buf`` (each partition)
     - ``sram_2p_512x32``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - feed (port A)
     - aligner and compare (port B)
   * - ``u_capture_buf`` (each partition)
     - ``sram_1p_256x32``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - compare, around the first fail
     - register slice, after capture has stopped
   * - ``u_log_low``, ``u_log_high`` (top)
     - ``sram_1p_512x64``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - fail log writer (bits 63:0 and 127:64)
     - AHB read

The two single-port uses are shared resources. The capture buffer is read only
after capture has stopped, so a register read never meets a capture write. At the
fail log an AHB read takes the port, and a write due in the same cycle waits one
cycle in its queue. Both rules are given in the Hamamelis-CDR interface.

The read path binds these memories to lclk. The slow-corner Liberty gives a
clock-to-output of 6.56 to 6.86 ns for the 2P 512x32 over its slew and load range,
and 6.6 ns at the load of one flop beside the pins. The budget of that path in one
lclk period is below.

.. list-table::
   :header-rows: 1

   * - Item
     - 2P 512x32 (ns)
     - 1P 256x32 (ns)
     - 1P 512x64 (ns)
   * - Clock to output, slow corner
     - 6.6
     - 5.2
     - 6.5
   * - With the 5% late derate
     - 6.93
     - 5.46
     - 6.83
   * - Wire to the first flop
     - 0.1
     - 0.1
     - 0.1
   * - Flop setup (scan flop, slow corner)
     - 0.3
     - 0.3
     - 0.3
   * - Setup uncertainty
     - 0.34
     - 0.34
     - 0.34
   * - Skew between macro and flop, at most
     - 0.6
     - 0.6
     - 0.6
   * - Left of 11.43 ns
     - 3.16
     - 4.63
     - 3.26

None of them can run on wclk, whose 5.71 ns period is shorter than the
clock-to-output alone. The minimum clock pulse of the macros is 0.4 ns against an
lclk high time of 2.86 ns. The macros' control inputs need up to 0.94 ns of hold
at the slow corner, so the flow repairs hold into them with a margin.


Clocks
------

Only ``wclk`` is distributed. It enters at the southwest corner, and a trunk takes
it to the clock hub ``u_hub`` in the north strip. The hub holds the divider
counter and makes two registered enables, ``lclk_enable`` and ``hclk_enable``. It
sits at the centre of the four partitions' clock pins, so one wclk H-tree reaches
them over four equal legs.

At the end of each leg, beside a partition's clock pins, a leaf
(``top_clock_leaf``, instances ``u_leaf0`` to ``u_leaf3``) registers both enables
once more on wclk and gates three clocks through ``clock_gate`` wrappers, each
holding one ``sg13g2_slgcp_1`` named ``u_cell``. ``u_gate_w`` (enable tied high)
makes the partition's wclk, ``u_gate_l`` its lclk and ``u_gate_h`` its hclk. The
generated clocks lclk and hclk are defined at the ``GCLK`` pins of every
``u_gate_l/u_cell`` and ``u_gate_h/u_cell``. Every leaf has the same enable depth,
so all leaves divide in phase.

The top's per-channel logic (feed slice, flag driver, record queue) runs from its
partition's leaf. The rest of the top has two leaves of its own on the same tree,
``u_leaf_log`` (fail log, centre north) and ``u_leaf_ahb`` (AHB slave and
registers, east), padded to the partition leaves' latency. ``lclk_out`` is driven
from ``u_leaf_log``'s lclk and ``hclk_out`` from ``u_leaf_ahb``'s hclk. Each
must reach its pin within 0.1 ns of the mean arrival of its clock at the
registers and SRAMs of both levels, at the slow, typical and fast corner. Both
figures are taken midway between the early and the late arrival, so the derates
cancel. The port buffer behind each forwarded clock's driver counts as part of
its path. The tree and global-route stages pad each forwarded clock to its
clock's mean plus a lead, 0.075 ns for ``lclk_out`` and 0.025 ns for
``hclk_out``, because extracted parasitics read them 0.06 to 0.09 ns and 0.02
to 0.03 ns earlier against their registers than the global routes do (Strip
height of the top, second attempt, in the runs).

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period (ns)
     - High time (ns)
     - Rises
   * - wclk
     - 175 MHz
     - 5.714
     - 2.857
     - every wclk cycle
   * - lclk
     - 87.5 MHz
     - 11.429
     - 2.857
     - with every second wclk edge
   * - hclk
     - 43.75 MHz
     - 22.857
     - 2.857
     - with every fourth wclk edge, which is also an lclk edge
   * - scan_clk (shift)
     - 25 MHz
     - 40.0
     - 20.0
     - on the wclk pin, through open gates

All paths among wclk, lclk and hclk are single-cycle synchronous paths in the
faster clock of the two, except two multicycle paths in mode ``func``. The
forcing registers of ``top_resets`` (Resets, below) launch in wclk into
``feed_ready`` and ``hreadyout``, and clear only in a wclk cycle that ends with an
edge of the port's own clock. The path to ``feed_ready`` therefore gets two wclk
cycles and the path to ``hreadyout`` four, with the hold check at the launching
edge. The assertions ``release_at_lclk_edge`` and ``release_at_hclk_edge`` in
``top_resets`` check that condition at every release. There are no other
multicycle paths, no false paths and no clock groups among the three clocks.

A value that crosses from a faster domain into a slower one is held long enough
in RTL (an lclk pulse meant for hclk is held two lclk cycles, or sent as a level
or a toggle). A partition knows the hclk phase only by sampling an hclk-domain
toggle in lclk.

Insertion delay
~~~~~~~~~~~~~~~

The target is at most 5.1 ns from the wclk pin to every sink, SRAM clock pins and
the dividers included, at the slow corner with the 5% derates. We split it along
the path of the clock.

.. list-table::
   :header-rows: 1

   * - Stage
     - From, to
     - Length
     - Budget (ns)
   * - Trunk
     - wclk pin to the hub
     - about 4.1 mm
     - 1.3
   * - H-tree and leaf
     - hub to a gate output, gate included
     - about 2.0 mm a leg
     - 1.0
   * - Partition tree
     - partition clock pin to registers and SRAM clock pins
     - within 1,180.08 um
     - 1.6
   * - Sum
     -
     -
     - 3.9
   * - With the 5% late derate
     -
     -
     - 4.1

The lengths are taken from the floorplan. The wclk pin is at (0, 20.16) um and
the floorplan script sets the hub at (2,659.60, 1,421.66) um (Top outline,
below). The trunk therefore runs about 2,660 um east and 1,400 um north, 4.1 mm
in all.
Each H-tree leg runs 1.5 partition pitches (1.5 x 1,140 = 1,710 um) across and
about 250 um down to its leaf at y = 1,170.32 um, 1,960 um in all. With these
lengths the sum stays at 4.1 ns with the derate, which leaves 1.0 ns of the
5.1 ns. Both budgets ask for about 0.3 to 0.4 ns a millimetre of repeated clock
wire, which the first top clock tree run must show. The partition's tree latency
is what its Liberty view gives at the clock pins, and the top's tree is balanced
to it.

Skew
~~~~

The target is at most 0.6 ns within each clock, and between the two clocks at the
ends of every crossing path, with the 5% derates and common-path removal.

.. list-table::
   :header-rows: 1

   * - Share
     - Budget (ns)
     - Covers
   * - Derates
     - 0.2
     - 5% late on one side and 5% early on the other, over the clock path that
       two registers do not share
   * - Inside a partition
     - 0.2
     - spread of register arrivals in the partition's trees
   * - Between clocks at one partition
     - 0.1
     - mean arrivals of wclk, lclk and hclk behind one leaf
   * - Top against partitions
     - 0.1
     - mean arrival of the top's registers against the partitions'
   * - Sum
     - 0.6
     - equal to the limit, with no reserve

Because only wclk is distributed, two registers behind one leaf share the clock
path down to the leaf. What they do not share is the gate and the partition tree,
about 0.2 + 1.6 = 1.8 ns, and the derates cost 1.8 x 0.10 = 0.18 ns of it. Paths
between two leaves share the tree only above the branch point, so their unshared
path is about 2.6 ns and their derates cost 0.26 ns. Such a path that stays in one
clock does not need the share between clocks. The one that changes clock (the AHB
read request into the fail log) lies between two top leaves, whose registers
stand in small groups, so their spread is held to 0.1 ns in place of the
partition's 0.2 ns. Both still close.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Example
     - Unshared (ns)
     - Derates (ns)
     - Other shares (ns)
     - Total (ns)
   * - Within one partition
     - wclk vote register to lclk pair sum
     - 1.8
     - 0.18
     - 0.2 + 0.1
     - 0.48
   * - Top to partition, same leaf
     - feed skid stage to the feed pin register
     - 1.8
     - 0.18
     - 0.2 + 0.1 + 0.1
     - 0.58
   * - Between leaves, one clock
     - register bus from ``u_leaf_ahb`` to ``chan_regs``
     - 2.6
     - 0.26
     - 0.2 + 0.1
     - 0.56
   * - Between leaves, two clocks
     - AHB read request into the fail log
     - 2.6
     - 0.26
     - 0.1 + 0.1 + 0.1
     - 0.56

The project's own flat timing script measures the skew on the flat netlist and
parasitics of both levels, at the slow, typical and fast corner. A register's
clock latency is its clock pin arrival less the ideal time of the clock edge, so a
divided clock's path from the wclk pin to its leaf gate counts like any other
part of the tree. For a pair of registers the setup view is the late launch
latency less the early capture latency, and the hold view the late capture
latency less the early launch latency. Both views take off the common-path
credit at the last driver that the two clock paths share. Every endpoint that a
timed path reaches is paired with every register of the launch clock in its
fan-in, and the script reports the worst pair of each clock pair and level pair.
An enable register against the clock pin of a clock gate of its own clock, a
leaf's or a record queue entry's, is reported apart and not held to the limit,
because the gate belongs to the tree and its own setup and hold checks time
that path. An enable launched by another clock is a crossing like any other
and is held to the limit. A gate's clock pin arrives about 0.8 ns before the
registers behind it, so no crossing may end at a gate's enable. The hclk
channel select therefore reaches each record queue through a register on the
queue's lclk (``select_q``), which stands on the balanced tree ahead of the
entry gates.

The registers behind a queue's entry gates arrive a gate and a small tree later
than the registers of the same leaf without one. The tree stage puts the eight
entry gates of each queue behind a head of their own, and the clock balance
pads every other group of the top and the partitions up to the latest group,
so the entries count as one more group in the share between the top and the
partitions, not as an offset on top of it. In release 1.3 the flat timing
read 0.420 ns within lclk and 0.372 ns between clocks at the slow corner,
against 0.406 and 0.388 ns in release 1.2, and the latest sink was an entry
register (4.075 ns from the ``wclk`` pin). Its figures are kept with the runs.


Resets
------

Each clock domain has its own synchronous active-low reset. ``top_resets``
registers ``wrst_n`` in wclk, ``lrst_n`` in lclk and ``hresetn`` in hclk, and makes
one registered copy for each partition, clocked by that partition's leaf. They
reach ``cdr_chan`` as ``wrst_n``, ``lrst_n`` and ``hrst_n``, and the partition
registers each once more at its pin in its own clock. A reset of one domain never
touches another domain's registers and never stops or shifts a clock. What each
reset does at the ports is specified in the Hamamelis-CDR interface, section
Resets.

The divider has a reset of its own, ``div_rst_n`` (wclk). It clears the hub
counter, and lclk and hclk stay low while it is asserted. After its release the
lclk and hclk domains stay in reset until two of their own rising edges have
passed. The hub counts those edges and holds a wclk-domain signal that is ANDed
into the lclk and hclk reset registers, so every flop sees clock edges while in
reset.

Because lclk and hclk stop during ``div_rst_n``, their own registers cannot take a
new value then. ``div_rst_n`` therefore forces ``feed_ready`` and ``hreadyout`` low
at the top's outputs through a wclk register that it sets. That register clears
only when the internal reset of the port's domain has ended (lclk for
``feed_ready``, hclk for ``hreadyout``). Without it, a ready left high when the
clocks stopped would accept a transfer at the first edge after release, while the
logic behind it is still in reset. Note that this register launches in wclk into
outputs timed against ``lclk_out`` and ``hclk_out``. Its paths to them are the
two multicycle paths given under Clocks (Hamamelis-CDR design review, S7).

A reset may also meet an AHB read that waits for the lclk side (a fail log record
or ``CAP_DATA``). ``lrst_n`` ends such a read, outstanding or new, with an AHB
ERROR response, because the lclk side that would answer has been cleared.
``hresetn`` cancels the lclk-side request, and a stale answer is never delivered
to a later access.

Every control flop has a reset. Flops with no functional need for one may go
without, and so may data registers that a valid bit qualifies.


Modes and scan
--------------

The modes are ``func``, ``shift`` and ``capture``. In ``shift`` the scan clock
(25 MHz) enters on the wclk pin, and ``test_mode`` drives the SCE pin of every leaf
gate, so all gates are open and every flop sees the scan clock undivided. The
record queues' entry gates take ``scan_en`` on their SCE pins instead, so they
are open while shifting, and in a capture cycle an entry loads only when its
write enable is set, which keeps the write decode observable.
``capture`` is the cycle between a load and an unload, with ``test_mode`` high,
``scan_en`` low and one scan clock pulse. It uses the clock paths of ``shift``, so
every functional path of the three domains is timed on the scan clock alone, at
40 ns. The functional mode's multicycle paths from the forcing registers to
``feed_ready`` and ``hreadyout`` (Hamamelis-CDR design review, S7) do not hold
there, because the scan load sets those registers to any value and the open gates
give the forwarded clocks an edge at every scan clock edge. ``capture`` has no
multicycle or false path.

Every flop is a scan flop. Reset is synchronous, so the flop's own reset pin is
tied off. ``scan_en`` and ``test_mode`` reach the flops through buffer trees from
the pins and are never registered or stitched. Each partition has four chains and
the top four of its own, so the top has ``scan_in[19:0]`` and ``scan_out[19:0]``
(chains 4n to 4n+3 through ``u_chan``\ n). Chains are ordered by clock domain with
a lockup latch where a chain changes domain, are stitched by location after the
first global placement, and never end on a synchronizer stage. The scan ports are
declared in the RTL of both levels, with ``scan_out`` tied low until stitching.

Each scan port passes an AND gate with ``scan_en`` at both levels, after each
``scan_in`` port and before each ``scan_out`` port. The scan flop's data-in checks
carry no condition in the kit's Liberty, so without the gates the functional mode
timed the path from ``scan_in`` to the first flop of a chain across the top, and
missed by 3.45 ns against half a wclk period. With ``scan_en`` low the gates hold
these paths constant, and ``scan_out`` reads 0.

Timing cannot see the polarity of ``scan_en``, because every mode holds it by
case analysis. After each repair of the clock tree, global route and ECO
stages, every ``SCE`` pin of a scan flop and the ``B`` pin of each port gate are
traced back to the ``scan_en`` pin, and a pin behind an odd number of inverters
is moved to the nearest net upstream with the port's polarity. In release 1.7
the partition's repair after the clock tree had moved the eight port gates
onto an inverted copy, which the scan shift simulation found.


Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a square at 52% utilization at the start of placement. We count
utilization as the area of the cells and the three SRAMs over the core, on the
netlist that placement starts from. The scan swap at the floorplan makes every
flop larger (``sg13g2_dfrbpq_1`` at 48.99 um2 becomes ``sg13g2_sdfrbpq_1`` at
63.50 um2), so utilization is never read before it.

.. code-block:: text

   A_macros = 2 x (685.49 x 219.77) + 416.64 x 118.78   = 350,788.8 um2
   A_cells  = 247,310.0 (synthesis) + 34,415.2 (scan)   = 281,725.2 um2
   core     = (A_cells + A_macros) / 0.52               = 1,216,373 um2
            = 1,102.9 um square

``A_cells`` is the frozen netlist's synthesis (16,034 cells, of which 2,371 are
registers) with the scan swap, as the floorplan stage reports it. The core keeps
three sites (1.44 um) from the west and east edges and one row (3.78 um) from the
south edge for the ends of the supply straps, and holds whole sites and rows, so
a core of that area needs a side of about 1,110 um. The side and a channel of at
most 30 um must also make a partition pitch of whole strap pitches (60 um,
below), which 1,110 um does with a 30 um channel.

.. code-block:: text

   side          = 1,110.00 um
   core          = 2,306 sites x 291 rows = 1,106.88 x 1,099.98 um = 1,217,546 um2
   utilization   = 632,514 / 1,217,546 = 51.9%
   pitch         = 1,110 + 30 = 1,140 um = 19 x 60 um

The spare cells (Spare cells, below) are not part of the function and are
counted apart: 396 cells with 5,684 um2, placed after global placement, so the
start utilization is 52.4% with them and 51.9% without.

The floorplan check holds the start utilization within one point of 52% on the
placement's input database, and fails on the first layout's 1,179.36 um outline
(45.9% with the same netlist). The clock tree, timing repair and hold buffers add
about 4% to the cell area after placement (54% at global route, chan-grt-8).

Partition contents
~~~~~~~~~~~~~~~~~~

Two 2P buffers and the comparator pins no longer fit on one edge of a 1,110 um
square (685.49 + 416.64 um of macros, two halos and the pin segment), so the
macros stand as follows.

- The expected buffer stands in the northwest corner of the core, R0, with its
  pins facing south.
- The care buffer stands under it in the southwest corner, MX, with its pins
  facing north. The aligner and compare sit in the band between the two pin
  edges, where both buffers are read at the same address.
- The capture buffer stands at the east end of the band, halfway up its height,
  MX with its pins facing north. It is never turned a quarter: its Metal4 supply
  pins must run under the Metal5 straps to be joined. With its halos it is
  440.64 um wide, wider than the 411.07 um column east of the western macros'
  halos, so its west halo reaches 7.25 um past the western macros' east edge,
  at a height where the band is free.
- The comparator pins lie on the south edge east of the care buffer, with the
  front end above them. The loop and sampler lie between the front end and the
  band.
- The register slice and the feed registers sit under the north pins, east of
  the expected buffer.
- The west and east edges carry no pins.

The capture buffer was first placed right under the expected buffer's halo. The
north part of the east column, with all 235 north pins, the register slice and
the feed registers, then reached the rest of the partition only through the
24 um between the two halos, and the trial global route at placement overflowed
by 1,333 tracks there (chan-place-6). Halfway up the band, each part of the east
column opens to the band over about 246 um, and the same placement routed with
no overflow (chan-place-7). Its pins face north because the front end, the
partition's densest wclk logic, lies south of it, and the register slice, which
reads it, and the passage to the compare, which writes it, lie north.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - Expected buffer
     - R0
     - 1.44, 883.99
     - 686.93, 1,103.76
   * - Care buffer
     - MX
     - 1.44, 3.78
     - 686.93, 223.55
   * - Capture buffer
     - MX
     - 691.68, 495.18
     - 1,108.32, 613.96

Every signal pin of these SRAMs lies on Metal2 along one long edge, so facing the
pin edges into the logic keeps the buffers' address and data wires inside it.
Each macro keeps a 12 um halo free of cells. The band between the western
macros' halos runs from y = 235.55 to 871.99 um (636.44 um).

Partition pins
~~~~~~~~~~~~~~

The north pins lie at least 820 um from the partition's west edge. A fail log
macro (784.48 um) placed 10 um east of a partition's west edge, with its 20 um
halo, ends at 10 + 784.48 + 20 = 814.48 um, so it fits over the pin-free span. The
north segment runs from 830 um to 1,100 um (10 um short of the northeast corner),
270 um in all, clear of the expected buffer's halo (698.93 um).

.. list-table::
   :header-rows: 1

   * - North pins of ``cdr_chan``, west to east
     - Count
   * - ``feed_data[63:0]``, ``feed_valid``, ``feed_ready``
     - 66
   * - ``wclk``, ``lclk``, ``hclk``, ``wrst_n``, ``lrst_n``, ``hrst_n``
     - 6
   * - ``flag_lock``, ``flag_pass``, ``flag_fail``
     - 3
   * - ``fail_valid``, ``fail_data[71:0]``, ``fail_ready``
     - 74
   * - ``reg_sel``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - 42
   * - ``reg_ready``, ``reg_error``, ``reg_rdata[31:0]``
     - 34
   * - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``, ``test_mode``
     - 10
   * - Sum
     - 235

Pins on the north and south edges use the vertical layers Metal2 and Metal4,
whose track pitch is 0.48 um. The north segment holds 270 / 0.48 = 562 tracks a
layer, or 1,124 on both, and its 235 pins take 21% of them (one pin every
1.15 um). The pins are grouped, not spread evenly. In the partition's abstract
the feed pins span 830.9 to 872.2 um from the west edge, the clock and reset pins
906.7 to 912.5 um, the fail record pins 913.3 to 993.2 um with the three flag pins
at 948.0 to 957.6 um among them, the register pins 1,001.8 to 1,087.2 um and the
scan pins 1,089.1 to 1,093.0 um.

The comparator pins lie on the south edge from 4 um east of the care buffer to
4 um short of the core's east edge, 690.93 to 1,104.32 um, which is 413.39 um or
861 tracks a layer for the 33 pins (``cmp_data[31:0]`` and ``cmp_valid``).

The pins were first placed by the pin placer inside these segments, which
orders them by the netlist. From release 1.7 the floorplan places every signal
pin from a table written from release 1.4's abstract (``flow/cdr_chan/pins.tcl``),
as the top does for its west and east pins, because on release 1.7's RTL the
placer moved 133 of them. The spans above are those of the table.

Top outline
~~~~~~~~~~~

The four partitions stand in a row along the south edge, all R0, at the partition
pitch of 1,140 um (below), which leaves 30 um channels. The margin to the die
edge is 40.32 um, a multiple of both track pitches (0.48 and 0.42 um), so that the
partitions' pins stay on the top's tracks. A north strip of 480 um, derived from
the nets that cross its worst vertical cut and confirmed by trial global routes
with up to four placements at each height (Strip height, below), holds the
top's logic. The
floorplan script reads the partition's size and strap pitch from its abstract
and derives the rest.

.. code-block:: text

   width  = 2 x 40.32 + 3 x 1,140 + 1,110 = 4,610.64 um
   height = 40.32 + 1,110 + 480 = 1,630.32 um
   u_chan n origin = (40.32 + 1,140 n, 40.32)

- The two fail log macros sit at the strip's south side, 20 um above the
  partitions, MX with their pins facing north to the fail log writer, over the
  pin-free western parts of ``u_chan0`` and ``u_chan2``. ``u_log_low`` spans
  x = 50.32 to 834.80 um and ``u_log_high`` x = 2,330.32 to 3,114.80 um. Each
  halo ends 5.52 um short of its partition's 820 um pin-free limit and 15.52 um
  short of its north pin segment. Their places were chosen from four candidates
  by the nets that cross the strip (Fail log macro placement, below).
- North of each macro a band of 60 um, its halo included, has no rows, so it
  carries wires only. Rows west of ``u_log_low``'s halo would be 20 um long and
  cross no supply strap, so the floorplan drops every row piece shorter than a
  strap pitch.
- Each partition's clock leaf stands beside its clock pins, at their mean of
  909.28 um east of the partition's west edge. The floorplan script places the
  leaf's five cells fixed in the strip's first rows there, inside the span of
  the feed fence (below) but not in it, and the fence does not move fixed cells.
  The clock hub sits at the centre of the four leaves,
  x = 40.32 + 1.5 x 1,140 + 909.28 = 2,659.60 um. That lies over ``u_log_high``,
  so the hub stands north of the band, at y = 1,421.66 um. The fail log leaf
  stands north of the band halfway between the two macros' centres
  (x = 1,582.56 um).
- The wclk trunk climbs the west margin at x = 14 um, 16 um west of
  ``u_log_low``'s halo, and turns east north of the band. The margin, and now
  the strip west of ``u_log_low``, have no rows, so the climb of about 1.47 mm
  from the buffer at the pin to the first buffer in the strip is one
  unrepeated wire, driven by a ``sg13g2_buf_16`` at twice the width and
  spacing, as it was in release 1.2 with the hub north of the band. Sign-off's
  slew check covers it. The H-tree runs one row north of the hub, which is
  north of the bands, so no buffer of the trunk or the H-tree falls on a
  macro. Where the hub stands on the strip's first
  rows and a macro lies under the H-tree's span, the tree stage lifts the
  H-tree north of the band.
- Each channel has a fence of 290 x 100 um above its own partition's pin
  segment, from 820 um east of the partition's west edge. It holds the slice's
  200 registers (12,700 um2, 44% of the fence), the 29 to 32 buffers and gates
  that they alone drive, and the padding cells that the clock tree adds in front
  of the registers. The slice's other logic (the slice has about 16,300 um2 in
  all) is not fenced and is placed by timing beside the fence. Rows within
  30 um west of the fence hold no cells. The slice's wires to its feed pins
  converge on the fence's west end, and over ``u_chan1`` and ``u_chan3``, which
  carry no macro, the placer had stacked the corridor's port buffers against
  that edge, where global route ended a few tracks over.
- Each channel's feed data enter at the north edge straight over the
  partition's feed pins and run down to the feed fence. The rows from 820 um
  to 882.16 um east of the partition's west edge, 10 um past the last feed pin,
  form a corridor for the feed's port buffers and the slice's gates that are not
  fenced. No fence covers it.
- Each record queue is kept whole by synthesis, with its eight-way read
  select inside it, so that only its head record (104 bits), its handshake and
  ``TIMESTAMP`` cross its edge. It is fenced over its own partition's fail
  record pins (913.34 to 993.22 um from the partition's west edge). With its
  entries behind clock gates, a queue has 1,566 to 1,574 cells and about
  61,300 um2 after scan replacement, and its fence holds them at a fill of
  0.75, 81,716 um2 for ``u_queue0``. A buffer,
  inverter or tie cell that stands inside the fence and serves its cells alone
  joins it in the layout, and the entry gates belong to it by name. The fence
  is a column from the corridor to the partition's east edge (227.84 um) and
  from the feed fence to the core's north edge. What the column lacks stands in
  a second box west of the corridor, ending 10 um short of it, at 810 um from
  the partition's west edge, so that a lane of free rows lets the wires of the
  column and the corridor turn west: over ``u_chan0`` and ``u_chan2`` north of
  the band, over ``u_chan1`` and ``u_chan3``, which have no macro, from the
  feed fence's top. At the 480 um strip (x and y in um):

  .. list-table::
     :header-rows: 1

     * - Queue
       - Column
       - Second box
     * - ``u_queue0``
       - 922.48 to 1,150.32, y 1,270.32 to 1,617.84
       - 837.39 to 850.32, y 1,421.66 to 1,617.84
     * - ``u_queue1``
       - 2,062.48 to 2,290.32, y 1,270.32 to 1,617.84
       - 1,982.99 to 1,990.32, y 1,270.32 to 1,617.84
     * - ``u_queue2``
       - 3,202.48 to 3,430.32, y 1,270.32 to 1,617.84
       - 3,117.19 to 3,130.32, y 1,421.66 to 1,617.84
     * - ``u_queue3``
       - 4,342.48 to 4,570.32, y 1,270.32 to 1,617.84
       - 4,262.77 to 4,270.32, y 1,270.32 to 1,617.84

  Every queue still needs a second box, since its column holds 79,179 um2 at
  480 um, but the boxes are 7 to 13 um wide, and those of ``u_queue0`` and
  ``u_queue2`` stand over the east ends of their macros. At 440 um they were 36
  to 70 um wide.
  The fences are drawn from the edges of the feed fence and the band, so their
  rows start 3.54 um (column) and 3.40 um (second box over a macro) higher on
  the row grid, and a fence holds its cells at a fill of 0.76 rather than 0.75.
  The cells that join a fence in the layout (scan enable buffers, tie cells on
  its registers' reset pins, hold buffers) come on top, so a fence ends near
  0.83 full. The clock tree's leaf buffers stand outside the fences,
  along their edges, since the tree builder places them there.
- The AHB slave and registers sit at the east end of the strip, fenced in along
  the core's north edge, west of ``u_chan3``'s corridor and of its queue's
  second box, 10 um short of that box. The fence is as wide as a queue's column
  (227.84 um, x = 4,024.93 to 4,252.77 um) and as high as its 210 cells
  (9,798 um2) need at a fill of 0.6, 71.67 um (y = 1,546.17 to 1,617.84 um).
  About 184 of the slave's nets run west to the rest of the strip. With the
  fence east of the corridor, along the core's north-east corner, they all
  crossed the corridor beside the feed's own wires, and the last track over at
  every trial height from 420 to 480 um lay at the corridor's east edge. Now
  the 92 pin nets from the east edge and the register bus of ``u_chan3``,
  whose pins lie east of the corridor, cross it instead. The nets that span
  the corridor's middle (x = 4,311 um) fell from 968 to 680 at 480 um and from
  871 to 648 at 440 um.

Fail log macro placement
~~~~~~~~~~~~~~~~~~~~~~~~

The two macros block Metal1 to Metal4 over 784.48 um each, so every east-west
wire that passes one runs over it on Metal5 or north of it. Their place decides
where the strip's worst cut lies. Each candidate below was floorplanned at the
480 um strip with the clock-gated queues, placed, and routed globally, and
``scripts/strip_crossings.py --share`` counted the nets with pins on both sides
of every vertical cut (D) against the east-west tracks of the cut, T(h) below,
over a macro and elsewhere. Placed setup slack is the worst of all modes.

.. list-table:: Candidates at a 480 um strip, one placement each
   :header-rows: 1

   * - Macros over
     - D / T over a macro
     - D / T elsewhere
     - Overflow, first and last route
     - Placed setup (ns)
   * - ``u_chan1``, ``u_chan2`` (release 1.2)
     - 676 / 1,456 = 0.46
     - 1,102 / 1,829 = 0.60
     - 3 and 13
     - 1.23
   * - ``u_chan0``, ``u_chan3``
     - 970 / 1,456 = 0.67
     - 1,192 / 1,829 = 0.65
     - 15 and 26
     - 1.12
   * - ``u_chan0``, ``u_chan2``
     - 637 / 1,456 = 0.44
     - 1,101 / 1,829 = 0.60
     - 2 and 6
     - 1.31
   * - ``u_chan0``, ``u_chan1``
     - 780 / 1,456 = 0.54
     - 1,242 / 1,829 = 0.68
     - 2 and 2
     - 1.00

At the west end no net passes west of ``u_log_low``, but a macro over
``u_chan3`` lies under the AHB slave's wires and beside ``u_queue3``, whose
cut carries 970 nets. Two macros side by side over ``u_chan0`` and ``u_chan1``
bring the writer's and the read path's wires together over ``u_chan1``. With
the macros over ``u_chan0`` and ``u_chan2`` the worst cut over a macro carries
the fewest nets and placed setup is best. At 400 um the release's placement
gave 0.80 over a macro and 7 and 30 tracks over, against 0.70 and 1 and 13
for ``u_chan0`` and ``u_chan2``. We take ``u_chan0`` and ``u_chan2``. The fail
log writer is not fenced. In the release layout the placer spreads its 658
cells north of the band from over ``u_chan1`` to over ``u_chan3``'s west part,
half of them west of x = 2,783 um, over ``u_log_high``.

Strip height
~~~~~~~~~~~~

The strip is limited by the wires that cross it, not by the cells in all. Over
a macro the strip is stacked as follows:

.. code-block:: text

   south halo                        20.00 um    y = 1,150.32 to 1,170.32
   fail log macro                   191.34 um    to 1,361.66
   band without rows, halo included  60.00 um    to 1,421.66
   up to the row grid                 3.40 um    to 1,425.06
   51 rows of 3.78 um               192.78 um    to 1,617.84, the core's edge
   core margin                       12.48 um    to 1,630.32, the die's edge
   strip                            480.00 um

The rows sit on a grid of 3.78 um from y = 11.34 um, where the floorplan snaps
the core's south edge, so the last row ends 12.48 um short of the die's north
edge.

Tracks. A vertical cut over a macro at a strip height h crosses h / 0.42 Metal5
tracks and (h - 191.34) / 0.42 Metal3 tracks, since Metal3 stops at the macro.
The macro grid's Metal5 straps (2 um every 20 um) take about 60 of the Metal5
tracks over the macro. Elsewhere a cut crosses h / 0.42 tracks of each layer,
since the strip's own grid has no Metal5 (Power grid and strap pitch, below). The global
router keeps 0.1 of Metal5 and 0.3 of Metal3 in hand, which leaves

.. code-block:: text

   over a macro  T(h) = 0.9 x (h / 0.42 - 60) + 0.7 x (h - 191.34) / 0.42
   elsewhere     T(h) = 1.6 x h / 0.42
   T(480) = 1,456 and 1,829    T(460) = 1,379 and 1,752
   T(440) = 1,303 and 1,676    T(420) = 1,227 and 1,600
   T(400) = 1,151 and 1,524

Demand. Every net with pins on both sides of a cut crosses it once at least.
The placed layout gives that count, D, at every cut 10 um apart, by
``scripts/strip_crossings.py --share``, which also divides it by T(h). The cut
must also carry the cells' own wires in the rows that it crosses, and loses
tracks to the supply via stacks under the straps, so we plan the strip so that
no cut needs more than two thirds of its tracks, D / T <= 0.67. With the
macros over ``u_chan0`` and ``u_chan2`` and the queues clock-gated, the worst
cut over a macro lies over the east end of ``u_log_high``, beside the second
box of ``u_queue2``, and the worst cut elsewhere at the west edge of
``u_queue1``'s column (x = 2,070 um) or, below 460 um, at the east edge of
``u_queue2``'s column (x = 3,420 um), which the queues' own wires, the feed
slices and the register bus cross.

.. list-table:: The worst cuts, the worst of the placements tried at each height
   :header-rows: 1

   * - Strip
     - D / T over a macro
     - D / T elsewhere
   * - 480 um
     - 655 / 1,456 = 0.45
     - 1,108 / 1,829 = 0.61
   * - 460 um
     - 737 / 1,379 = 0.53
     - 1,072 / 1,752 = 0.61
   * - 440 um
     - 763 / 1,303 = 0.59
     - 1,068 / 1,676 = 0.64
   * - 420 um
     - 775 / 1,227 = 0.63
     - 1,068 / 1,600 = 0.67
   * - 400 um
     - 793 / 1,151 = 0.69
     - 1,053 / 1,524 = 0.69

The rule gives 420 um. D scatters by about 3% from one placement to the next,
and the gated queues and their clock trees crowd the queue columns and the
feed fence of ``u_chan2``, so the rule is necessary but not sufficient: the
trials decide.

Area. The strip's rows must hold every fence as drawn (each sized by its cells
at its own fill) and the free cells at the placement density of 0.45, beside
the macros with their side halos and bands, which have no rows (the south halo
runs under the whole strip and counts with the core margin).
``scripts/strip_area.py`` reads these from the placed layout. The fences take
459,081 um2 of rows and the free cells about 192,000 um2 at 0.45, the macros
414,450 um2, so the cells alone would fit in a strip of 262 um (282 um with
the queues of release 1.2). The wires bind, not the area: at 480 um the cells
fill 26.3% of the strip's rows (30.2% in release 1.2).

Trials. Global routes of one netlist at 480 to 360 um, with two to four
placements (``place_seed`` 1 to 3) at 420 to 480 um, are recorded in Strip
height of the top, second attempt (runs).

.. list-table:: Placements whose global route ended with no overflow
   :header-rows: 1

   * - Strip
     - Clean
     - Tracks over in the others
   * - 480 um
     - 4 of 4
     -
   * - 460 um
     - 2 of 3
     - 2
   * - 440 um
     - 2 of 4
     - 1 and 1
   * - 420 um
     - 1 of 2
     - 3
   * - 400 um
     - 0 of 1
     - 4

At 420 to 460 um the last tracks lay in the feed fence of ``u_chan2`` near its
east edge (x = 3,413 um), at the column edges of ``u_queue1`` and ``u_queue2``
and, before the AHB fence moved, at ``u_chan3``'s corridor, whatever the height
(doc/figures/cdr_top_congestion_420.png). A fill of 0.7 for the queues (0 of 3
clean at 440 um) and second boxes east of the columns in place of west of the
corridors (1 of 3) did not help. 460 um is the smallest height at which global
route ended with no overflow in some placements. We take 480 um, that height
plus one trial step of 20 um as margin, because at 460 um one placement in
three still ended two tracks over, while at 480 um all four ended clean and
every cut stays at 0.61 or less. Placed timing held in every mode at each
height. The whole layout at 480 um (clock tree, hold repair, detailed route,
ECO and sign-off's DRC and IR drop) confirms it. The die keeps its area of
release 1.2.

The rows of the strip meet the TopMetal1 straps of their net with a via stack
at every second strap of each net, alternating from rail to rail: every rail
reaches a VDD stack and a VSS stack at least every 120 um. A stack at every
strap took 3 of the 22 east-west tracks of each gcell under a strap, and every
last single track of the trials of release 1.2 lay in such a gcell.

The strip has 4,610.64 x 480 = 2,213,107 um2, of which the two macros with their
south halos and bands take 2 x 824.48 x 271.34 = 447,428 um2.

.. list-table::
   :header-rows: 1

   * - Top edge
     - Pins
     - Count
     - Space
   * - South
     - ``cmp_data[127:0]``, ``cmp_valid[3:0]``, in four groups of 33 below each
       partition's comparator pins
     - 132
     - 413.39 um a group
   * - West, near the southwest corner
     - ``wclk``
     - 1
     -
   * - North
     - ``feed_data[255:0]``, ``feed_valid[3:0]``, ``feed_ready[3:0]``,
       ``flag_*[3:0]`` in four groups above each partition, ``lclk_out``,
       ``lrst_n``
     - 278
     - 69 pins a group
   * - East, along the strip
     - AHB-Lite, ``hresetn``, ``hclk_out``
     - 92
     - 450 um, 1,071 Metal3 tracks
   * - West, along the strip
     - ``div_rst_n``, ``wrst_n``, ``scan_in[19:0]``, ``scan_out[19:0]``,
       ``scan_en``, ``test_mode``
     - 44
     - 450 um, 1,071 Metal3 tracks

Power grid and strap pitch
~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route signals on Metal1 to Metal5. Their grid has Metal1 rails and
TopMetal1 straps, which are the block's supply pins, and over each SRAM a macro
grid of Metal5 straps at a 20 um pitch that crosses the macro's Metal4 supply pins
and climbs to TopMetal1. The top routes signals up to TopMetal1, with Metal5
straps at a 40.32 um pitch in the strip. TopMetal2 belongs to the chip and is
never used.

TopMetal1 runs vertically, so the top's straps can land on every partition's
straps only if the partition pitch is a whole multiple of the strap pitch. We take
a strap pitch of 60 um.

.. code-block:: text

   strap pitch       p = 60 um
   partition pitch   P = 19 x 60 = 1,140 um
   channel             = 1,140 - 1,110 = 30 um   (at most 30)

In each partition the VDD straps stand at 15 + 60 k um from the west edge
(k = 0 to 18) and the VSS straps half a pitch later, at 45 + 60 k um (k = 0 to
17). The nineteenth VSS position (1,125 um) falls in the channel, so a partition
has 19 VDD and 18 VSS straps, and the top's strap there carries VSS past it. In
the top the straps continue at the same pitch, with VDD at 55.32 um and VSS at
85.32 um from the die's west edge. Partition n's VDD straps are then at
55.32 + 60 (19 n + k) um, so every one of them has a top strap over it. The
straps are 2.2 um wide.

The partition side is chosen with the pitch, as the partition outline above
derives: the side must lie within 30 um below a multiple of 60 um.

Static IR drop is at most 3% a rail, shared as 1.5% in the partition (from its
TopMetal1 pins to its cells and macros) and 1.5% at the top (from the top's
TopMetal1 straps to the partitions' pins and the top's own cells). The two drops
add, because each partition is fed through the top's grid. The targets hold at
the slow corner's 1.08 V, so each share is 16.2 mV there. The currents and drops come from the workload run and the
sign-off grid check and are left for those runs.


Spare cells
-----------

A block that has gone to a chip can only be changed in metal. Both levels
therefore carry spare cells from release 1.5 on, in groups spread over the
logic, so that a later change can be made by rewiring cells that are already
placed. A spare takes part in nothing until a change connects it.

Likely changes
~~~~~~~~~~~~~~

We size the spares for the changes that this block is likely to get, judged
from release 1.4, which needed 49 new cells for a four-bit register field.

- Register bits and their read path in the AHB fence: a few scan flops, their
  load and read decode, and AND-OR terms at ``hrdata``.
- A gate at the input of a record queue or a feed slice, which qualifies a
  valid or a ready.
- A term of a compare or counter in the partition: a flop and a few gates in
  the compare, the fail counters or the aligner.
- A long net across the strip, from the AHB fence to the far queues, which
  needs repeaters every 800 um of route.

Reach
~~~~~

A metal-only change adds a wire from the function's logic to a spare and one
back. We cost both at the slow corner with the flow's signal wire
(0.173 fF/um, times 1.12 for maximum RC, so 0.194 fF/um), on a path of a
``sg13g2_nand2_1`` in the function, the wire, the spare, the wire back and a
``sg13g2_nand2_1`` that receives it. The cost is the path's delay with the
spare at a distance less its delay with the spare beside the logic, so it
holds the slower edges that the wires bring as well as their load, and leaves
out the spare's own delay, which the change needs wherever the spare stands.

.. list-table:: Cost of a spare's distance at the slow corner (ns)
   :header-rows: 1

   * - Spare
     - 125 um
     - 175 um
     - 250 um
     - 350 um
   * - ``nor4_1``
     - 0.79
     - 1.08
     - 1.52
     - 2.12
   * - ``nor2_1``
     - 0.57
     - 0.79
     - 1.10
     - 1.52
   * - ``a21oi_1``, ``xor2_1``
     - 0.56
     - 0.78
     - 1.09
     - 1.51
   * - ``and2_1``, ``or2_1``, ``mux2_1``
     - 0.38 to 0.40
     - 0.52 to 0.54
     - 0.72 to 0.75
     - 0.98 to 1.01
   * - ``buf_4``
     - 0.28
     - 0.39
     - 0.55
     - 0.75

We allow a change 15% of the period of the fastest clock of the logic that a
group serves. The partition's fastest logic runs on ``wclk`` (5.71 ns), so its
budget is 0.857 ns, and every partition spare costs at most 0.79 ns at 175 um.
The top's logic outside the AHB fence runs on ``lclk`` (11.43 ns, budget
1.714 ns), where every strip and fence spare costs at most 1.52 ns at 350 um.
The AHB fence runs on ``hclk`` (22.86 ns, budget 3.43 ns), which the register
groups' ``nor4_1`` meets with 2.12 ns at 350 um.

.. list-table:: Reach of a metal-only change
   :header-rows: 1

   * - Level
     - Clock
     - Budget (ns)
     - Reach (um)
     - Worst cost at the reach (ns)
   * - ``cdr_chan``
     - ``wclk``
     - 0.857
     - 175
     - 0.79
   * - ``cdr_top``
     - ``lclk``
     - 1.714
     - 350
     - 1.52

The reach is the greatest Manhattan distance allowed from any function cell to
the nearest group that holds a spare of each kind (flop, gate and repeater).
The partition's least setup slack at release 1.4 was 0.93 ns, so a change at
its reach fits even there. The top's was 1.10 ns, so on the top's few paths
with less slack than a gate's cost, and in the top's own ``wclk`` logic (the
reset and forcing registers beside the clock hub and leaves), a change drives
its long wire from the group's ``buf_4``, which costs 0.75 ns at 350 um.

Groups
~~~~~~

Each group holds flops, gates, repeaters and the tie cells for all their
inputs. A metal-only change cannot add a tie cell, so every input of a spare is
tied to a tie cell of its own group, and the change cuts an input from the tie
net and joins it to the new net. Each tie cell drives at most eight inputs, the
kit's fanout limit. The flops' data, scan data, scan enable and clock pins are
tied low, and their reset pin high, as a function flop's is. Every other input
is tied low. Outputs are left open. The delay cell (``sg13g2_dlygate4sd3_1``,
about 0.26 ns at the fast corner) lets a change mend a hold miss on a new
path, which a chain of spare gates does only poorly (about 0.06 ns a gate at
the fast corner). A change mends an antenna fault on a new wire by a jump to a
higher layer, which needs no cell.

.. list-table:: Group contents
   :header-rows: 1

   * - Group
     - Where
     - Flops
     - Gates
     - Repeaters
     - Ties
     - Cells
     - Area (um2)
   * - Partition
     - the partition's core
     - 1 ``sdfrbpq_1``
     - ``nand2_1``, ``nor2_1``, ``xor2_1``, ``a21oi_1``, ``inv_1``
     - 1 ``buf_4``, 1 ``dlygate4sd3_1``
     - 2 ``tielo``, 1 ``tiehi``
     - 11
     - 157.9
   * - Register
     - the AHB fence
     - 2 ``sdfrbpq_1``
     - 3 ``and4_1``, 2 ``nor4_1``, 2 ``nor2_1``, 3 ``or2_1``, 2 ``mux2_1``,
       2 ``a21o_1``, 2 ``inv_1``
     - 2 ``buf_4``, 2 ``dlygate4sd3_1``
     - 7 ``tielo``, 1 ``tiehi``
     - 30
     - 422.7
   * - Fence
     - each feed and queue fence
     - 1 ``sdfrbpq_1``
     - 2 ``and2_1``, ``nand2_1``, ``nor2_1``, ``or2_1``, ``mux2_1``,
       ``inv_1``
     - 1 ``buf_4``, 1 ``dlygate4sd3_1``
     - 3 ``tielo``, 1 ``tiehi``
     - 14
     - 186.9
   * - Strip
     - the strip outside every fence
     - 1 ``sdfrbpq_1``
     - as a fence group
     - 2 ``buf_4``, 1 ``dlygate4sd3_1``
     - 3 ``tielo``, 1 ``tiehi``
     - 15
     - 201.4

A group's cells are named ``spare_GROUP_KIND`` with an index, such as
``spare_core07_nor2_0`` or ``spare_ahb1_flop_1``, and its tie nets
``spare_GROUP_low_N`` and ``spare_GROUP_high``. The groups are ``core00`` and
up in the partition, and ``ahb0``, ``ahb1``, ``feed0`` to ``feed3``,
``queue0`` to ``queue3`` and ``strip00`` and up at the top, so that a
``[frozen]`` table can name a spare that a change uses, or every spare as
``spare_*``. The feed fence's ``south_band`` of comparator port buffers gets no
group, since the only change there would be to a port.

Grid
~~~~

The groups stand on a staggered grid. Rows lie at most the reach apart, from
one edge of the region to the other, and the groups of a row at most twice the
reach apart, each row shifted by half that pitch from the one below. Every
point of open ground then lies within the reach of a group. A grid point that
falls on a macro, its halo or a band without rows moves to the nearest free
row site outside it, and a point that lands within a third of the reach of a
group already placed is dropped.

- Partition: the core (1,106.88 x 1,099.98 um) takes 8 rows 157.1 um apart
  and groups 276.7 um apart in a row. Points on the three macros move to their
  edges. This gives 36 groups, and on release 1.5's placement the farthest
  function cell stands 160.8 um from its nearest group.
- Top: each feed fence and each queue fence holds one group at its centre,
  and the AHB fence two, at a quarter and three quarters of its width. The
  strip, from the partitions' north edge to the core's (1,150.32 to
  1,617.84 um), takes 3 rows 233.8 um apart and groups 655.7 um apart in a
  row, outside every fence, the fail log macros with their halos and the band
  without rows north of them. This gives 23 strip groups, which also give the
  repeaters along the strip. On release 1.5's placement the farthest function
  cell stands 300.8 um from its nearest group (the comparator port buffers of
  the south band aside, which get none).

The placement script takes the core, the macros, the fences and the rows
from the database by query.

Sizing cases
~~~~~~~~~~~~

At the top, the spares within the AHB fence and the strip must make release
1.4's change in metal alone. That change needs 4 scan flops with their reset
ties, 26 gates in the AHB fence, an AND2 at each queue's input and 11
repeaters (4 beside the registers and 7 along up to 3.5 mm of strip).

.. list-table:: Release 1.4's change on the spares
   :header-rows: 1

   * - Release 1.4 used
     - Taken from the two register groups
     - Left
   * - 4 ``sdfrbpq_1`` with reset tied high
     - 4 ``sdfrbpq_1``, reset already tied high
     - 0
   * - 3 ``and4_1``, 2 ``and3_1``
     - 5 ``and4_1``, the unused input of an AND3 left on ``tiehi``
     - 1 ``and4_1``
   * - 2 ``nor4_1``, 1 ``nor3_1``
     - 3 ``nor4_1``, the unused input left on ``tielo``
     - 1 ``nor4_1``
   * - 3 ``nor2_1``, 1 ``nor2b_1``
     - 4 ``nor2_1``, and 1 ``inv_1`` for the inverted input
     - 0
   * - 5 ``or2_1``
     - 5 ``or2_1``
     - 1
   * - 4 ``mux2_1``, 4 ``a21o_1``, 1 ``inv_1``
     - 4 ``mux2_1``, 4 ``a21o_1``, 1 ``inv_1``
     - 2 ``inv_1``
   * - 4 ``buf_4`` beside the registers
     - 4 ``buf_4``
     - 0

An AND3 taken from an ``and4_1`` needs a ``tiehi`` on its fourth input, which
its group's ``tiehi`` gives (it drives two flop resets and has room). Each queue
fence group holds two ``and2_1``, one more than the select gate needs. The 7
repeaters along the strip come from the strip groups. Their rows are 233.8 um
apart and the groups of a row 655.7 um apart, staggered, so a repeater
stands within 350 um of every point of a net's path. A net that takes each
repeater from the group nearest its path detours by up to 700 um a repeater,
which at 0.4 ns a buffered millimetre costs up to 0.28 ns a step, and a step of
800 um of route (release 1.4's) still holds with that detour.

Release 1.6's change (Release 1.6, below) takes ``spare_ahb0_nor4_0``,
``spare_ahb0_nor2_1`` and ``spare_ahb0_or2_0``. The two register groups then
hold 3 ``nor4_1``, 3 ``nor2_1`` and 5 ``or2_1``, so release 1.4's change
(3 NOR4s or NOR3s and 4 NOR2s) would no longer fit in them alone. Its fourth
NOR2 would come from the nearest strip group, ``strip21`` or ``strip22``.

Release 1.4's ECO added no delay cell and no antenna diode, although its plan
allowed 18 and 11. A metal-only change would take the delay cells of the
groups (one a fence or strip group, two a register group) and mend antennas by
layer jumps.

In the partition, a new compare or counter term is one flop and up to four
gates (an XOR for a compare bit, a NAND or an AOI for its enable, an inverter),
which one group holds. A change that needs more takes the next group, at most
twice the reach away.

Count
~~~~~

.. list-table:: Spares against the function's cells (release 1.4 placed counts)
   :header-rows: 1

   * - Level
     - Function cells at the end of the flow
     - Groups
     - Spare cells
     - Share
     - Spare area (um2)
   * - ``cdr_chan``
     - 20,204
     - 36
     - 396
     - 2.0%
     - 5,684
   * - ``cdr_top``
     - 25,792
     - 33 (2 register, 8 fence, 23 strip)
     - 517
     - 2.0%
     - 6,973

The partition stays on its 1,110 um outline. Its start utilization is 51.9%
without the spares, as before, and 52.4% with them (632,514 + 5,684 um2 over
1,217,546 um2). The floorplan check still reads it without them, on the
database that placement starts from, since the spares are added after global
placement.

Placement
~~~~~~~~~

The spares are placed by a script stage inside placement, after global
placement and, at the top, after the tie cells of the function are repaired.
For each grid point it creates the group's cells in the nearest free rows, ties
their inputs, adds the cells of a fenced group to its fence's region, and
marks every spare cell and tie net as not to be touched, so that repair,
resizing and buffering leave them alone. Detailed placement then legalizes
them with the rest. Spares are added after the scan chains are stitched and
have no clock net, so no chain takes a spare flop and the clock tree builder
never sees one.

Metal-only use
~~~~~~~~~~~~~~

A later change takes the spares nearest its logic, cuts their inputs from the
tie nets and wires them in. A spare flop needs a clock, a scan hop and usually
a reset tie.

- Clock: the change joins the flop's clock pin to the nearest leaf net of its
  clock that has fewer than eight sinks, as release 1.4's ECO did (three AHB
  leaf nets then had five or six), over at most 100 um of new clock wire
  (about 20 fF, some 0.02 ns later for the leaf's other sinks). The leaf must be
  one of the free-running clock, not one behind a clock gate (in a queue fence
  832 of 844 registers sit behind entry gates). Where no such leaf has room, a
  spare ``buf_4`` is driven from the net one level above a leaf and becomes a
  new leaf for the flop, and the change's sign-off excepts that buffer from
  the frozen clock tree by name. The flat timing then shows the skew that the
  change costs.
- Every net that gains a load keeps the kit's fanout limit of eight. Where a
  net (a ``scan_en`` leaf, a data net) has no room, the new load is driven
  from a spare ``buf_4``.
- Scan: the flop joins the nearest chain of its clock. The hop from one chain
  cell to the next is cut, the first cell's output goes to the spare's scan
  data and the spare's output to the next cell's, and the spare's scan enable
  joins the nearest ``scan_en`` net. The scan shift simulation reads the new
  chain order from the change's chain file.
- Reset: the reset pin stays on its ``tiehi``, as in every function flop, and a
  synchronous reset term is built from spare gates.

The sign-off configuration of such a change starts from the release's final
DEF and keeps ports, pins, pin order, outline, placement, the clock tree and
the base layers (the same cells in the same places, fill included), so that
only metal and vias may differ. Its exceptions are the spare flops that the
change uses, by name, which become new clock tree sinks. A spare gate keeps
its place and joins no tree, so it needs none. Its goals allow no cell added,
removed or moved. A change that holds the upper layers as well mends an
antenna fault on a new wire without a layer jump, by a branch from a pin on a
smaller island or a spare ``buf_4`` in front of the gate. A spare keeps
its ``spare_*`` name when it is used, so the frozen table and the netlist
agree, and sign-off's equivalence check matches renamed registers by their
logic.

Check
~~~~~

The floorplan check in CI holds the placed spares to this plan, at both
levels, since CI places the top on the placed partition's views as well. It
counts the groups of each region against the counts that the flow's settings
give (36 in the partition; 2, 4, 4 and 23 in the strip at the top), and the
spare cells of each group by kind against the table above, checks that each spare input is
tied to a tie cell of its own group and that no tie net has more than eight
loads, and measures the greatest Manhattan distance from any function cell to
the nearest group with a flop, a gate and a repeater, against the reach. A
spoiled copy with one fence's group removed must fail it.


Port budgets
------------

Port budgets count from the mean arrival of the clock at the registers, not from
the clock pin, and the chip balances its own registers to that arrival. The
integration notes give the insertion delay at each clock pin.

.. list-table:: Top (``cdr_top``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Left inside the block (ns)
   * - ``cmp_data``, ``cmp_valid``
     - wclk
     - 2.6
     -
     - 5.71 - 2.6 - 0.17 = 2.94
   * - ``feed_data``, ``feed_valid`` / ``feed_ready``
     - lclk_out
     - 5.1
     - 5.1
     - 11.43 - 5.1 - 0.34 = 5.99
   * - ``flag_*``
     - lclk_out
     -
     - 5.7
     - 11.43 - 5.7 - 0.34 = 5.39
   * - AHB-Lite, ``hresetn``
     - hclk_out
     - 12.5
     - 12.5
     - 22.86 - 12.5 - 0.69 = 9.67
   * - ``div_rst_n``, ``wrst_n``
     - wclk
     - half a period
     -
     - 2.69
   * - ``lrst_n``
     - lclk_out
     - half a period
     -
     - 5.37
   * - ``scan_*``, ``test_mode``
     - scan_clk
     - half a period
     - half a period
     - 18.8
   * - every data port in ``capture``
     - scan_clk, ``lclk_out`` at the north edge, ``hclk_out`` at the east edge
     - half a period
     - half a period
     - 18.8

The partition's budgets are derived from the top's. The top keeps 60% of each
period for its part of every boundary path (its launching register, the wire
across the top and its buffers), and the partition gets the other 40%. Every
data port of the partition is registered at the pin, so 40% is ample inside it.

.. list-table:: Partition (``cdr_chan``)
   :header-rows: 1

   * - Ports
     - Clock
     - Period (ns)
     - Input and output delay, 60% (ns)
     - Partition's share less uncertainty (ns)
   * - ``cmp_*``, ``wrst_n``, ``scan_in`` and ``scan_out`` in ``func``
     - wclk
     - 5.714
     - 3.43
     - 2.29 - 0.17 = 2.12
   * - ``feed_*``, ``flag_*``, ``fail_*``, ``lrst_n``
     - lclk
     - 11.429
     - 6.86
     - 4.57 - 0.34 = 4.23
   * - ``reg_*``, ``hrst_n``
     - hclk
     - 22.857
     - 13.71
     - 9.14 - 0.69 = 8.45
   * - every data port in ``shift`` and ``capture``
     - scan_clk
     - 40.0
     - 24.0
     - 16.0 - 1.2 = 14.8

The top's share covers its own part. For ``cmp_*`` the 3.43 ns hold the 2.6 ns
outside the block and leave 0.83 ns for the 40.32 um from the south pins to the
partition. For the feed and flags the top launches or captures in the fenced
registers above the partition's pin segment, a few hundred micrometres from the
pins. The fail records go to the channel's record queue, which is fenced over
the partition's fail record pins, so its registers stand within about 0.7 mm of
them (Top outline). At 0.3 to 0.4 ns a millimetre of repeated wire that
distance costs about 0.3 ns, which the 6.86 ns budget covers.


Decisions on open questions
---------------------------

The second review of the plan raised six cases, and each was decided as follows.
The failing cases and the tests that cover them are in the Hamamelis-CDR design
review, and the behaviour at the ports is in the Hamamelis-CDR interface.

.. list-table::
   :header-rows: 1

   * - Case
     - Decision
     - Section here
   * - S1, a shared feed starves the faster channel
     - One ``feed_valid`` and ``feed_ready`` a channel, each slice taken at its
       channel's rate
     - Pattern feed
   * - S2, a searching channel stalls the feed
     - The same, and a disabled, timed-out or finished channel keeps its ready
       high and discards its slices
     - Pattern feed
   * - S3, stale ready outputs after ``div_rst_n``
     - ``div_rst_n`` sets a wclk register that forces ``feed_ready`` and
       ``hreadyout`` low until the port's own domain reset has ended
     - Resets
   * - S4, the compare against a full fail log
     - The compare never waits. A record that finds the throttle low is dropped
       and counted, and the counters keep counting
     - Compare, fail records and the end of a pattern
   * - S5, the end of a pattern against a starved feed
     - ``PATTERN_WORDS`` sets the length. Pass only after its last bit is compared
       with no fail, and an empty buffer sets ``STARVE``, which blocks the pass
     - Compare, fail records and the end of a pattern
   * - S6, a domain reset during an outstanding memory read
     - ``lrst_n`` ends the read with an ERROR response, and ``hresetn`` cancels the
       lclk-side request so that no stale answer is delivered
     - Resets


RTL freeze
----------

The RTL is frozen at commit e9fb3d8, the last change to ``rtl/`` before both
levels were taken through a whole sign-off run. From here on a change to the RTL
needs a reason from a report, a review or a failing test, and its commit says
which.

One such change was made for release 1.3 (commit 8a0dd54): the record queues
write each entry through a clock gate in place of a hold select (Record queue
entries). Its reasons are review finding R23 and the strip record of release
1.2, where the queues' area set the second box over a fail log macro whose
wires held the strip at 480 um.

Release 1.4 left ``rtl/`` and ``tb/`` as release 1.3 froze them, so that its
build still made release 1.3's database, and brought its change to the function
into the layout as an ECO on the routed top (Release 1.4: fail log channel
select, below). Release 1.4 is still built from its own commit (765848b).

Release 1.5 folds that change into ``rtl/`` and ``tb/``. The reason is release
1.4's specification change, the channel select bits of ``LOG_CTRL`` (Channel
select in the Hamamelis-CDR interface), with its review findings R43 to R49 in
the Hamamelis-CDR design review. The RTL is now the one that release 1.4
synthesized as the reference for its ECO, and the testbench is release 1.4's
patched bench with the select runs, which is now the locked testbench in place
of release 1.3's.

Release 1.7 folds release 1.6's patches into ``rtl/`` and ``tb/`` and lays both
levels out again (Release 1.7, below). Release 1.8 changes the partition's RTL
and lays both levels out again in the same way (Release 1.8, below). Release 1.6 is still built from its own
commit (0914d03), where ``make`` runs its metal-only change. The scripts,
patches and sign-off configuration of that change stay in ``flow/cdr_top_eco``,
``eco/`` and ``signoff/cdr_top_eco.toml``, outside the build and CI.

Release 1.4: fail log channel select
------------------------------------

Release 1.4 added one select bit a channel to ``LOG_CTRL`` (bits 7:4), so that
the tester's software can keep a channel with many fails out of the fail log.
The behaviour at the registers is in the Channel select section of the
Hamamelis-CDR interface. Release 1.3's layout had gone to the chip, so the
change was made as a functional ECO on its routed top. Release 1.3's RTL and
scripts stayed frozen, and ``make`` still rebuilt its database bit for bit. The
RTL and testbench changes stood as patches that the build applied to copies,
and the partition was not touched.

From release 1.5 the select logic is part of the RTL (RTL freeze, above), and
synthesis builds it with the rest of the top. Release 1.4's functional ECO
stage and its sign-off configuration are not part of release 1.5's build. The
sections below record how release 1.4 made the change, and their figures are
those of release 1.4's layout.

Logic change
~~~~~~~~~~~~

The RTL holds the four bits in the AHB slave as ``log_select[3:0]``, next to
``log_enable`` and loaded on the same two write paths, and returns them in the
``LOG_CTRL`` read. Each record queue takes its bit as ``select`` and ANDs it
into the push. In release 1.4 this logic stood in the patched RTL, whose
synthesis was the reference that equivalence proved the ECO'd layout against.

The ECO brought in only what changed, and removed no cell. Where a cone
changed, a gate was added at its input or its output, so every start cell
stayed. The new gates were written from the RTL patch in the kit's cells, the
registers took the names that synthesis of the patched RTL gave them, and
sign-off's equivalence check proved the ECO'd netlist equal to that synthesis.

.. list-table:: Cells that the ECO of release 1.4 added
   :header-rows: 1

   * - Purpose
     - Cells
     - Count
   * - Select registers, scan flops with their reset pin tied high
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_tiehi``
     - 4 + 4
   * - Load of the select registers: a zero-wait ``LOG_CTRL`` write in its data
       phase (``write_pending`` and word address 2, which takes a NOR of the 11
       high address bits and a match of the 3 low ones), or a held one leaving
       ``LOG_WAIT`` (state 5) with the fail log port free
     - 3 NORs of the high bits, a NOR and an AND of the low bits with
       ``write_pending``, an AND of the four, a NOR of ``log_request`` and
       ``log_acknowledge``, an AND and a NOR-with-inverted-input for the state,
       an OR of the two loads
     - 10
   * - Next state of each bit: hold or load ``hwdata[4 + n]``, 1 in reset
     - a 2-input mux and an OR with the inverted reset copy, one inverter shared
     - 4 + 4 + 1
   * - Read path: ``hrdata[7:4]`` take the bits in a ``GLOBAL_READ`` (state 2)
       of word 2 with the fail log port free
     - a NOR and an AND of the state and word bits, an AND with the port and the
       reset, and an AND-OR (``sg13g2_a21o_1``) at each register's D pin, which
       keeps the old cone in front of it
     - 3 + 4
   * - Select gate at each queue input, between the partition's ``fail_valid``
       and the queue's first gate
     - ``sg13g2_and2_1``
     - 4
   * - A buffer at each register, and repeaters on the select nets every 800 um
       of route (below)
     - ``sg13g2_buf_4``
     - 4 + 7
   * - Hold delay where a select net or a new scan hop misses hold, two a path
       at most (4 select nets, 5 scan hops)
     - delay cells
     - 18 at most
   * - Antenna diodes, one at most on each new or rerouted net with a gate
       beyond 800 um of wire (the 4 first segments after the register buffers
       and the 7 after the repeaters)
     - ``sg13g2_antennanp``
     - 11 at most

That was 49 cells, and 78 at most with every allowance. Fill was not counted:
it was taken out only under new cells and put back in the gaps beside them, and
sign-off's frozen figures left fill out. The old ``hrdata[7:4]`` cones read 0
in a ``GLOBAL_READ`` of word 2, so OR-ing the new term into their D pins was
exact. The select gate in front of the queue's first gate turned the
partition's record into a record of a selected channel alone, so the queue's
pointers, count, throttle and entry gates all followed without change.

Placement and clock
~~~~~~~~~~~~~~~~~~~

Every cell of the start database stayed locked. Each new cell went into the
run of abutting fill cells nearest its target that was wide enough, inside the
fence that it had to join or, for a repeater, outside every fence, so no start
cell moved. The AHB fence (228 x 71 um) had 3,384 um2 of fill, and the AHB
cells of the patch needed about 600 um2. The queue gates stood in their queue's
fence beside the gate that they feed. Fill cells were taken out only under a
new cell, and the gaps beside it were filled again afterwards.

Each new register was clocked from the nearest hclk leaf net of the AHB fence
that had fewer than eight sinks, so that the kit's fanout limit of eight held.
Leaf nets 5, 8 and 13 of the AHB leaf had five or six sinks at release 1.3.
No other part of the tree changed. The registers joined the top's scan chain 19
right after ``u_ahb.log_enable``, in the chain's hclk part, which took that
chain from 1,178 to 1,182 cells and left its lockup latches as they were.

Select nets
~~~~~~~~~~~

In release 1.4's layout the select bits left the AHB fence at the strip's east
end and ran to the input gates of the queues at x = 981, 2266, 3357 and
4425 um (y = 1285 to 1398 um). By the Manhattan distance from the select
registers at the fence's north side, the nets were about 3.4, 2.1, 1.0 and
0.5 mm long. Each was a new net, driven by a ``sg13g2_buf_4`` beside its
register and repeated by ``sg13g2_buf_4`` cells every 800 um of route in the
free rows of the strip, outside the fences: 4, 2, 1 and 0 repeaters.

A select register is launched by hclk and the queue's registers capture at the
next lclk edge, one lclk period later (11.43 ns). From that we took the setup
uncertainty (0.34 ns), the skew limit between clocks (0.6 ns), the select
register's clock to output (about 0.5 ns at the slow corner) and the queue's
own logic from its input to the pointer, count and entry gate registers (about
1.5 ns, as on the partition's ``fail_valid`` path at release 1.3). That left
8.49 ns, and the select nets, their repeaters and the input gate were given
3 ns of it. At about 0.4 ns a buffered millimetre they needed about 1.5 ns on
the longest net. Routed in release 1.4, they used 1.78, 1.26, 0.79 and 0.57 ns
of it, from the register's output to the select gate's, and the least setup
slack on their paths was 6.03 ns, at an entry gate of ``u_queue0`` (the run
record of the release 1.4 ECO). The entry gates' clock pins arrive a gate and
a small tree earlier than the entry registers, which the 0.6 ns term does not
bound, so the ECO reported the measured slack at every endpoint of the select
nets, gates included. For hold, launch and capture are the same edge, and the
net to ``u_queue3`` was the shortest. Its 0.5 mm, the buffers and the input
gate had to cover the hold uncertainty (0.05 ns) and the skew between the AHB
hclk leaf and the channel 3 lclk leaf. The ECO read hold on every path through
the new cells at the fast corner, the new scan hops included, and added delay
cells on those paths only.

Frozen layout and bounds
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration started from release 1.3's final database, as
the frozen build makes it, and kept ports, pin shapes, pin order, outline,
placement and the clock tree. Its exceptions were the four new registers, which
were new sinks of the clock tree. Its goals bounded the change by the table
above: at most 78 cells added, no cell removed and no start cell moved.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

The patched RTL was signed off by the same function checks as the base top:
the patched testbench on the RTL and the netlists, coverage and mutants, with
release 1.3's locked testbench left as it was. The ECO'd top was then signed
off at the release bars in ``func``, ``shift`` and ``capture``, with the flat
timing across the hierarchy (insertion delay, skews and the forwarded clocks,
whose ``lclk_out`` margin of 0.018 ns at release 1.3 was not to be spent),
static IR drop, the scan shift simulation with the longer chain and the
four-state reset simulation of the patched RTL. Both passed, and the release run
release-6 signed the ECO'd top off at the release bars.

Release 1.6: metal-only select change
-------------------------------------

Software written for release 1.3 writes 0x01 or 0x03 to ``LOG_CTRL``, which
deselects every channel on releases 1.4 and 1.5. Release 1.6 keeps the select
when a write's bits 7:4 are all zero (Channel select in the Hamamelis-CDR
interface). Release 1.5's layout is taken as having gone to the chip, so the
change is made in metal and vias alone, on the spares of release 1.5's routed
top. ``rtl/`` and ``tb/`` stay release 1.5's, and ``make`` still rebuilds
release 1.5's databases from them. The RTL and testbench changes stand as
patches in ``eco/``, which the build applies to copies, as at release 1.4. The
partition does not change, and its views, GDS and sign-off are release 1.5's.

Logic change
~~~~~~~~~~~~

Synthesis of release 1.5 built each select bit n as a ``sg13g2_a221oi_1`` and
an inverter in front of its D pin, D = load & hwdata[4 + n] | load_n & Q |
reset. The signals load and load_n are shared by the four bits, by the
``log_enable`` gate and by the ``log_clear`` logic, so they cannot change. The
change gives the four bits a load of their own that is low when bits 7:4 are
all zero, and leaves the other registers of the write on the old pair.

.. list-table:: Spares that the change takes
   :header-rows: 1

   * - Spare
     - Cell
     - Function
     - Inputs cut from
   * - ``spare_ahb0_nor4_0``
     - ``sg13g2_nor4_1``
     - zero = NOR of hwdata[7:4], after the input buffers
     - ``spare_ahb0_low_2``
   * - ``spare_ahb0_nor2_1``
     - ``sg13g2_nor2_1``
     - the new load, NOR of load_n and zero, to the four A1 pins
     - ``spare_ahb0_low_3``
   * - ``spare_ahb0_or2_0``
     - ``sg13g2_or2_1``
     - the new load_n, OR of load_n and zero, to the four B1 pins
     - ``spare_ahb0_low_4``

The ECO stage finds the four select registers by name, follows each D pin
back through the inverter to its ``a221oi``, and stops unless A2 comes from
``hwdata[4 + n]`` through buffers alone, B2 from the register's own Q and C1
from the inverted hclk reset, and all four share one load pair with load_n the
inverse of load. It then takes the nearest free spare of each kind
to the four ``a221oi`` cells (x 4,047 to 4,056 um, y 1,531 to 1,535 um). All
three stand in the AHB fence's group ``ahb0``. No spare flop is needed, so the
flop path of the spare plan (clock leaf, scan hop, reset) is not exercised by
this change, and the scan chains are those of release 1.5.

.. list-table:: Nets of the change
   :header-rows: 1

   * - Net
     - Change
   * - ``eco_select_zero``, ``eco_select_load``, ``eco_select_load_n``
     - new, from the spares' outputs
   * - ``_01373_`` (load)
     - loses the four A1 pins, routed again
   * - ``_01374_`` (load_n)
     - loses the four B1 pins, gains the OR and the NOR, routed again
   * - ``spare_ahb0_low_2``, ``_3``, ``_4``
     - tie nets that lose the spares' inputs, routed again
   * - ``net443`` to ``net446`` (hwdata[7:4])
     - keep their wires and gain a branch to the NOR4

That is 12 nets with new wires, which bounds ``nets_rerouted`` in the
change's sign-off. The data nets run 525 um from the input buffers at the east
edge to the fence, on every metal up to Metal5, so they are not routed again.
Each gets a branch from the nearest of its pins whose access the old wires
leave free, and has four loads after the change. Each of the three tie nets
keeps loads on other spares of ``ahb0``.

Wires and delay
~~~~~~~~~~~~~~~

The plan run (``flow/cdr_top_eco/plan.tcl``) makes the netlist change on
release 1.5's routed database and times it on placement estimates, before and
after. Manhattan distances from each new pin to the nearest pin that its net
already had are 61 to 95 um, 605 um in all. At 95 um every spare kind costs
less than the 125 um column of the reach table (0.79 ns for the ``nor4_1``),
against the AHB fence's budget of 3.43 ns at hclk.

.. list-table:: Select registers on placement estimates (ns)
   :header-rows: 1

   * - Endpoint
     - Setup 1.5
     - Setup 1.6
     - Hold 1.5
     - Hold 1.6
   * - ``log_select[0]``
     - 7.760
     - 6.573
     - 0.313
     - 0.332
   * - ``log_select[1]``
     - 7.458
     - 6.516
     - 0.330
     - 0.330
   * - ``log_select[2]``
     - 7.520
     - 6.583
     - 0.408
     - 0.427
   * - ``log_select[3]``
     - 7.505
     - 6.547
     - 0.407
     - 0.427

The slowest new path runs from ``hwdata[6]`` through its input buffer, the
NOR4, the NOR2, the ``a221oi`` and the inverter, and costs about 1 ns of the
7.5 ns of setup slack. Every path through a spare has at least 0.50 ns of hold
slack at the fast corner (``hwdata[4]`` to ``log_select[2]`` in shift mode,
with the ports' minimum input delay of 0), so no spare delay cell is needed. The new paths are longer than the ones they sit
beside, which is why no select register loses hold slack. The top's least hold
slack, +0.066 ns on a fail log write register, lies on a path the change does
not touch.

Routed, the new wires came to 929 um, since three branches start from pins
about 100 um east of the NOR4. The select registers lost 1.06 to 1.29 ns of
setup slack (6.284 ns left at the least) and no hold slack, and the paths
through the spares have 0.609 ns of hold slack at the least (run record of
release 1.6).

Masks
~~~~~

Every pin of the cells is on Metal1, Metal2 runs north and south and Metal3
east and west, so a new connection needs Metal1 (the landing of Via1), Via1,
Metal2, Via2 and Metal3. The change is routed on those five masks alone. The
nets routed again used no other layer before, and the data nets keep their
Metal4 and Metal5 wires. Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 keep every shape, and so do the base layers (the same
cells in the same places, fill included). The top has no metal fill. The
ECO stage stops if a net that it routes again had a wire above Metal3. A
frozen check with Metal1 held as well fails on the new and removed Via1
landings, so Metal1 is needed.

With the upper layers held, an antenna fault on a new wire cannot be mended
by a jump to a higher layer. The stage runs the antenna check on the whole
top after the splice. A fault would be mended by a branch from a pin on a
smaller island, or by a spare ``buf_4`` in front of the gate, both on the
lower masks.

Routing
~~~~~~~

The router takes up neighbours and clock trunks again when it routes a
changed net, whatever their wire type, so the change is routed in a scratch
copy of the top read from the rewired DEF. There every net that is not
changed is made special, with its wires as fixed special shapes. A data net
keeps its wires as its own fixed shapes, and only its anchor pin and the NOR4
input stay on it, so the router draws the branch alone. Where the old via on
an anchor pin leaves no access, or the full check below finds the branch
breaking a rule against the net's own wires, the next pin of the net is
taken. The changed nets' new wires are then spliced into the rewired DEF, and
the router's own check and the antenna check run on the whole top.

The change's sign-off configuration starts from release 1.5's final DEF and
keeps ports, pins, pin order, outline, placement, the clock tree, the base
layers and the layers from Via3 up. Its goals allow no cell added, removed,
moved or resized, and at most 12 nets with new wires. No exception is needed,
since the used spares keep their places and none joins the clock tree.

Release 1.7: ports, status and the select crossing
--------------------------------------------------

Release 1.7 mends seven faults at the ports and registers of release 1.6 and ends
the select crossing at a flop. The rules are in the Hamamelis-CDR interface
(Resets, Channel sequence, Register writes during traffic, Channel registers,
Channel select) and the alignment note (Time-out, Pattern buffer). Both levels
are laid out again from the changed RTL, since the partition's logic changes in
three units and the top gains a register at each queue and a new term at each
ready port.

.. list-table:: RTL changes of release 1.7
   :header-rows: 1

   * - Unit
     - Change
     - Fault that it mends
   * - ``top_resets``, ``top_ahb``, ``top_feed_slice``
     - ``hreadyout`` and ``feed_ready`` are also gated by the port register of
       ``hresetn`` and ``lrst_n``
     - The transfer taken at the edge after a one-cycle reset was reset in its
       data phase, because the domain copy falls an edge later
   * - ``chan_aligner``
     - The time-out compares the search count with ``ALIGN_TIMEOUT`` by
       "at or above"
     - A value written below the count never matched until the 20-bit count
       wrapped
   * - ``chan_compare``
     - The sticky status follows ``pair_valid`` whatever ``run`` is, and
       ``TIMEOUT`` reads the aligner's register
     - The pair in flight at a stop was counted without its status, and
       ``SEARCHING`` fell a cycle before ``TIMEOUT`` rose
   * - ``chan_pattern_buf``
     - The prefetch no longer stops at ``PATTERN_WORDS``
     - A length raised within the read latency of the old end starved the
       compare
   * - ``top_feed_slice``
     - The flag registers are also cleared at the edge after the slice's reset
       copy, when the partition clears its flag pins
     - After a one-cycle ``lrst_n`` the flags showed their old state again for
       one cycle, between the slice's reset and the partition's
   * - ``top_fail_queue``
     - The select is registered on the queue's lclk
     - The hclk to lclk crossing ended at the entry gates, 1.13 ns of skew
       between clocks at the slow corner

The new gating term of each ready port starts at the port register of its
reset, which stands at the top's own leaf. For ``feed_ready`` that register and
the four slices lie up to about 2.3 mm apart, the same span as the wire that
already feeds each partition's reset copy from it. The path has the port's
budget (11.43 ns less the 5.1 ns output delay) against a full lclk period for
the copy, so it needs no repeaters beyond those that the copy's net has. The
select register adds one flop to each queue (four in all) and delays a new
select by one lclk cycle. The later flag reset adds one flop to each feed
slice. The partition's changes add and remove a handful of
gates and one register (``timeout_seen``).

The top's global route keeps its horizontal layers out of the gcell row that
holds each partition's north edge, which has only the tracks above the edge.
Register bus wires between two partitions' pins had run along that row and
overflowed it by one track.

Both levels keep release 1.4's pins and outlines. The partition's pins are
placed from release 1.4's table (Partition pins, above), since the changed
netlist moved them under the pin placer.

Release 1.8: the search bound on ``PATTERN_WORDS``
--------------------------------------------------

Release 1.8 mends one fault of release 1.7 (R82 in the Hamamelis-CDR design
review). Release 1.7's prefetch reads every written word, and nothing else
applied ``PATTERN_WORDS`` before the search, so the search counted and
eliminated on expected words beyond the end of the pattern. The rule is in the
alignment note (Alignment search, Pattern buffer) and the Hamamelis-CDR
interface (Alignment search, Register writes during traffic).

.. list-table:: RTL change of release 1.8
   :header-rows: 1

   * - Unit
     - Change
     - Fault that it mends
   * - ``chan_aligner``
     - Each window half-word carries a bit that records whether its word lay
       below ``PATTERN_WORDS`` (or ``PATTERN_WORDS`` was zero) when the search
       took it, and the search reads the care through that bit. The compare
       reads the window's own care as before.
     - Words beyond the end that the source sent, or that a lowered
       ``PATTERN_WORDS`` left beyond it, gave cared bits to the search, which
       could then align on them

The bound is taken where the search takes a half-word, not at the prefetch or
the head. The prefetch keeps reading past the end so that a length raised near
the end finds its words (release 1.7), and the compare at an offset whose
half-word comes from the window (tap above 0) still reads real care after such
a raise. The change adds three flops, a 19-bit comparison and 48 AND gates to
the partition's RTL, between registers of one lclk cycle. The synthesized
partition holds 2,374 flops against release 1.7's 2,370; the fourth was not
traced.

Only the partition's logic changes. Both levels are laid out again from the
changed RTL with release 1.4's pins and outlines, the partition first and the
top on its new views. The partition's route stage now follows the guides that
its global-route stage saved, as the top's route stage does: a second global
route of the new placement had ended a track over on Metal2 at the capture
buffer's northwest corner.

