Hamamelis-CDR integration notes
===============================

``cdr_top`` is a hard block of 4,860.72 x 1,540.40 um in IHP SG13G2, placed twice on
the pin-channel die beside the comparator front ends. The comparator words enter
on its south edge, the pattern feed and the flags leave on its north edge, and the
AHB-Lite slave faces east. It routes signals up to TopMetal1 and leaves TopMetal2
to the chip. Its ports and registers are specified in the Hamamelis-CDR interface,
and its floorplan and clocking in the Hamamelis-CDR specification.

Figures marked "to be measured" come from the run named beside them and are not
known before it.

Clock pins and insertion delay
------------------------------

``wclk`` (175 MHz) enters on the west edge near the southwest corner. The block
divides it into lclk and hclk and forwards them as ``lclk_out`` (north edge) and
``hclk_out`` (east edge). The pattern source and the flag receivers must be
clocked by ``lclk_out``, and the AHB bridge by ``hclk_out``. The forwarded clocks
leave the block at the mean arrival of their clock at the block's registers.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - What is stated
     - Budget (ns)
     - Slow corner
     - Fast corner
   * - ``wclk``
     - in
     - wclk pin to the mean arrival at wclk registers
     - 3.9 (4.1 derated), at most 5.1 to any sink
     - to be measured
     - to be measured
   * - ``wclk``
     - in
     - wclk pin to the mean arrival at lclk registers
     - 3.9
     - to be measured
     - to be measured
   * - ``wclk``
     - in
     - wclk pin to the mean arrival at hclk registers
     - 3.9
     - to be measured
     - to be measured
   * - ``lclk_out``
     - out
     - wclk pin to the ``lclk_out`` pin, and its offset from the lclk mean
     - offset 0
     - to be measured
     - to be measured
   * - ``hclk_out``
     - out
     - wclk pin to the ``hclk_out`` pin, and its offset from the hclk mean
     - offset 0
     - to be measured
     - to be measured
   * - ``wclk`` in ``shift``
     - in
     - scan clock pin to the mean arrival at all registers
     -
     - to be measured
     - to be measured

All figures come from the project's flat timing script on the first routed top
database, with the 5% derates, and are recorded in the run table. The same run
writes the report of inter-clock skew at the crossing endpoints at both corners.

Port budgets
------------

Every port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. For the north and east ports that arrival is
the edge of ``lclk_out`` or ``hclk_out`` at the pin. For the south inputs it is
the ``wclk`` pin edge delayed by the insertion delay above, so the chip must clock
the registers that launch ``cmp_data`` and ``cmp_valid`` with that delay. Minimum
input and output delays are 0 ns on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``cmp_data[127:0]``, ``cmp_valid[3:0]``
     - south
     - wclk
     - 2.6
     -
   * - ``feed_data[255:0]``, ``feed_valid[3:0]``
     - north
     - lclk_out
     - 5.1
     -
   * - ``feed_ready[3:0]``
     - north
     - lclk_out
     -
     - 5.1
   * - ``flag_pass[3:0]``, ``flag_fail[3:0]``, ``flag_lock[3:0]``
     - north
     - lclk_out
     -
     - 5.7
   * - ``lrst_n``
     - north
     - lclk_out
     - 5.71 (half a period)
     -
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hresetn``
     - east
     - hclk_out
     - 12.5
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - east
     - hclk_out
     -
     - 12.5
   * - ``div_rst_n``, ``wrst_n``
     - west
     - wclk
     - 2.86 (half a period)
     -
   * - ``scan_in[19:0]``, ``scan_en``, ``test_mode`` / ``scan_out[19:0]``
     - west
     - scan_clk (wclk in ``func``)
     - half a period
     - half a period

Each input is taken as driven by an ``sg13g2_buf_4`` and each output sees 20 fF.

The feed has one valid and one ready a channel. Slice n (``feed_data`` bits 64n+63
to 64n) moves at a rising edge of ``lclk_out`` at which ``feed_valid[n]`` and
``feed_ready[n]`` are both high, so the source must present each slice with its
own valid.

Reset sequence
--------------

Each clock domain has its own synchronous active-low reset, sampled on its own
clock: ``wrst_n`` on wclk, ``lrst_n`` on ``lclk_out`` and ``hresetn`` on
``hclk_out``. ``div_rst_n`` (wclk) resets the divider alone. At power-up:

1. Run ``wclk`` and assert all four resets.
2. Release ``div_rst_n``. ``lclk_out`` and ``hclk_out`` start, and the block holds
   its lclk and hclk logic in reset for two of their edges whatever the other
   resets do.
3. Release ``wrst_n``, ``lrst_n`` and ``hresetn`` in any order, each on its own
   clock.
4. Start the feed and the AHB accesses when ``feed_ready[n]`` and ``hreadyout``
   rise. Do not count cycles, since the block holds both low until the reset
   behind them has passed through its registers.

A domain reset may also be asserted alone at any time. It never stops or shifts a
clock, and must be seen low at one rising edge of its own clock at least.
``div_rst_n`` may be asserted at any time too. It stops ``lclk_out`` and
``hclk_out`` low at once, so the chip's logic on those clocks stops with them, and
it forces ``feed_ready`` and ``hreadyout`` low until the domain reset behind each
has ended. What each reset clears is given in the Hamamelis-CDR interface, section
Resets.

Power grid
----------

The supply pins are the block's TopMetal1 straps, VDD and VSS, running north to
south over the full height.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Strap layer
     - TopMetal1, vertical
   * - Pitch of each net
     - 60 um
   * - VDD strap centres
     - 55.32 + 60 k um from the block's west edge
   * - VSS strap centres
     - 85.32 + 60 k um from the block's west edge
   * - Strap width
     - 2.2 um to start, final width from the first IR run
   * - TopMetal2
     - kept free for the chip over the whole block

The chip joins the straps from its own TopMetal2 grid. The block's static drop is
held to 3% a rail, 1.5% inside each partition and 1.5% across the top, fed at the
points where the chip's TopMetal2 crosses the straps. The chip team states its
TopMetal2 pitch over the block, and the top's IR check takes its feed points from
it. The chip's own drop comes on top of the block's.

Scan and test
-------------

In ``shift`` the scan clock (25 MHz) enters on the ``wclk`` pin, and
``test_mode`` opens every clock gate so that all flops see it undivided. There are
20 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 4n to 4n+3 run through
channel partition n, and chains 16 to 19 are the top's own. Each chain's length is
to be measured after stitching. ``scan_en`` and ``test_mode`` must both be low in
functional operation. Every scan port passes an AND gate with ``scan_en``, so
``scan_out`` reads 0 while ``scan_en`` is low, and the chip's test controller must
raise ``scan_en`` one scan clock before it samples the first bit of an unload.

Parameters
----------

``ALIGN_OFFSETS`` is 32. The first synthesis may set it anywhere from 16 to 48,
and this note will then give the value. It changes only the time to align, not
the throughput.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. None has been built yet.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``cdr_top`` merged with its four partitions and the 14 SRAM macros
   * - LEF
     - outline, signal pins, TopMetal1 supply pins and obstructions up to
       TopMetal1
   * - Liberty
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V) corners,
       each written in a session of its own
   * - Netlist
     - final Verilog netlist with scan
   * - SPEF
     - slow (maximum RC), typical and fast (minimum RC)
   * - SDC
     - one for each mode, ``func`` and ``shift``
   * - Skew report
     - inter-clock skew at the crossing endpoints, slow and fast corners
