Hamamelis-CDR top level
=======================

``cdr_top`` holds the four channel partitions ``u_chan0`` to ``u_chan3`` and the
logic that serves them: the clock hub and clock leaves, the reset registers, one
feed slice and one fail record queue per channel, the fail log with its two
512x64 macros, and the AHB-Lite slave with the global registers. The comparator
ports go straight to the partitions, which register them at their pins. Every other
path between the top and a partition is registered at both ends, because the
register bus and the feed cross up to 4.9 mm of the top.

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Module
     - Clock
   * - ``u_hub``
     - ``top_clock_hub``
     - wclk
   * - ``u_leaf0`` to ``u_leaf3``, ``u_leaf_log``, ``u_leaf_ahb``
     - ``top_clock_leaf``
     - wclk
   * - ``u_resets``
     - ``top_resets``
     - every leaf
   * - ``u_feed0`` to ``u_feed3``
     - ``top_feed_slice``
     - lclk of the channel's leaf
   * - ``u_queue0`` to ``u_queue3``
     - ``top_fail_queue``
     - lclk of the channel's leaf
   * - ``u_fail_log``
     - ``top_fail_log``
     - lclk of ``u_leaf_log``
   * - ``u_ahb``
     - ``top_ahb``
     - hclk of ``u_leaf_ahb``

Clock hub and leaves
--------------------

Only wclk is distributed. The hub holds a two-bit divider counter, which
``div_rst_n`` clears, and registers two enables from it: ``lclk_enable`` is high
after every second wclk edge and ``hclk_enable`` after every fourth, both starting
at the first edge after the counter leaves reset. Every leaf registers both enables
once more on its own wclk leg, so all six leaves divide in phase. The registered
``div_rst_n`` clears these leaf registers as well as the hub. Each leaf gates wclk
through three ``clock_gate`` instances: ``u_gate_w`` (enable tied high),
``u_gate_l`` and ``u_gate_h``. The gates hold their enable in a latch while wclk is
low, so a divided clock rises with wclk and stays high for the wclk high time.
``test_mode`` opens all three gates.

The hub also keeps a copy of each enable at the depth of the leaf registers
(``lclk_edge``, ``hclk_edge``). Such a copy is high exactly in the wclk cycle that
ends with a divided clock edge at the leaves. The hub counts those edges for the
reset hold, and the ready forcing registers clear on them.

The waveform below starts at the wclk edge r at which the hub first sees the divider
reset released. Each group of eight characters is one wclk period, starting at the
rising edge named above it.

.. code-block:: text

   edge          r       r+1     r+2     r+3     r+4     r+5     r+6
   wclk          ‾‾‾‾____‾‾‾‾____‾‾‾‾____‾‾‾‾____‾‾‾‾____‾‾‾‾____‾‾‾‾____
   lclk_enable   ‾‾‾‾‾‾‾‾________‾‾‾‾‾‾‾‾________‾‾‾‾‾‾‾‾________‾‾‾‾‾‾‾‾
   hclk_enable   ‾‾‾‾‾‾‾‾________________________‾‾‾‾‾‾‾‾________________
   leaf enables  ________‾‾‾‾‾‾‾‾________‾‾‾‾‾‾‾‾________‾‾‾‾‾‾‾‾________
   lclk          ________________‾‾‾‾____________‾‾‾‾____________‾‾‾‾____
   hclk          ________________‾‾‾‾____________________________‾‾‾‾____

lclk first rises at r+2 and then every second wclk edge (25% duty), hclk at r+2 and
then every fourth (12.5% duty), so every hclk edge is an lclk edge. While the
divider reset is low both stay low. Because ``div_rst_n`` and the enables pass
registers, the last divided edge can come one wclk edge after the edge at which
``div_rst_n`` is sampled low (edge 1). The divider reset is held for at least three
wclk cycles, so that after a one-cycle ``div_rst_n`` pulse the divided clocks
restart no sooner than one hclk period after that last edge (a one-cycle pulse
with no minimum gave an ``hclk_out`` period of three wclk periods in the
four-state reset simulation).

``lclk_out`` is the lclk of ``u_leaf_log`` and ``hclk_out`` the hclk of
``u_leaf_ahb``. The wclk and hclk gates of ``u_leaf_log`` and the lclk gate of
``u_leaf_ahb`` have no load at the top. All three gates are kept in every leaf so
that the leaves are equal in delay, and synthesis must keep them, as well as the
enable registers of the leaves and the hub, which hold equal values.

Resets
------

Every reset port is registered in its own domain, then copied once per leaf that
uses it. The partitions register each copy again at their pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Port register
     - Copies
   * - ``div_rst_n``
     - wclk of ``u_leaf0``
     - hub, forcing registers
   * - ``wrst_n``
     - wclk of ``u_leaf0``
     - wclk of each partition leaf
   * - ``lrst_n``
     - lclk of ``u_leaf_log``, ANDed with the lclk hold
     - lclk of each partition leaf (also the feed slice and queue), lclk of ``u_leaf_log``
   * - ``hresetn``
     - hclk of ``u_leaf_ahb``, ANDed with the hclk hold
     - hclk of each partition leaf, hclk of ``u_leaf_ahb``

A domain reset therefore reaches the top's own logic two edges of its clock after
the port samples it, and the partitions one edge later. It ends with the same
delay.

The registered ``div_rst_n`` clears the hub counter and sets two wclk holds in the
hub, one for lclk and one for hclk. After release the hub counts the divided edges
at the leaves and drops each hold at the second edge of its clock. The lclk and
hclk port registers sample the hold at those two edges, so every register of the
domain sees its reset for at least two edges of its own clock before normal
operation. No domain reset touches the counter.

``feed_ready`` and ``hreadyout`` are driven through an AND gate that takes the
output register, the reset copy of the port's own logic, and a forcing register on
the leaf's wclk. The reset copy keeps the port low at the edge at which the logic
behind it is reset. The forcing register covers the time in which lclk and hclk
are stopped, when the output register still holds its value from before
``div_rst_n``.

- A forcing register is set by the registered ``div_rst_n`` at the same wclk edge
  at which the leaves clear their enables. That is the last edge at which a
  divided clock can rise, so the port never changes just before an edge of its
  own clock, and it is low from the second wclk edge at which ``div_rst_n`` is low.
- It clears at an edge of its port's clock (``lclk_edge`` or ``hclk_edge``) once the
  reset copy of its port has been seen low after the hold ended and is high again.
  The copy is read only after the hold, because until the first divided edges it
  may still hold its value from before ``div_rst_n``.

The forcing registers are launched by wclk and reach ports that are timed against
``lclk_out`` and ``hclk_out``. They change only while the divided clocks are
stopped or at an edge of the port's own clock, which gives those paths two wclk
periods (``feed_ready``) and four (``hreadyout``). A timing check that takes them
as single wclk cycles fails them, because the port budgets are 5.1 ns and 12.5 ns.

AHB slave
---------

The slave decodes the address phase in the cycle in which it arrives and keeps
``hrdata``, ``hreadyout`` and ``hresp`` in registers. An address phase is taken
when ``hsel``, ``htrans[1]``, ``hready`` and the slave's own ready are high.

.. list-table:: Slave states
   :header-rows: 1

   * - State
     - ``hreadyout``
     - Left when
   * - ``IDLE``
     - 1
     - an address phase is taken
   * - ``ERROR``
     - 0, ``hresp`` 1
     - next cycle, then ``IDLE`` with ``hresp`` 1 for one more cycle
   * - ``GLOBAL_READ``
     - 0
     - no fail log request is pending
   * - ``CHANNEL_WAIT``
     - 0
     - the register bus is free
   * - ``CHANNEL_READ``
     - 0
     - the partition answers
   * - ``LOG_WAIT``
     - 0
     - no fail log request is pending
   * - ``LOG_READ``
     - 0
     - the fail log answers

An access other than a word access, or with ``haddr[1:0]`` not zero, an unmapped
address and a write to a read-only register or to the fail log go to ``ERROR`` at
once. The slave
decodes the channel register map itself, so a bad channel access never reaches the
register bus.

Writes to ``SCRATCH``, ``LOG_CTRL`` and the channel registers have no wait state
when their resource is free. The write is held as pending, and ``hwdata`` is used at
the end of the data phase, in the same edge that may take the next address phase.
A channel write is posted: ``reg_sel`` goes out with the data and the bus stays busy
until the partition answers. A write of 1 to ``LOG_CTRL`` bit 1 is posted to the
fail log as a clear request. A following access to the same resource waits in
``CHANNEL_WAIT`` or ``LOG_WAIT``, and a global read waits until a posted clear is
done, so ``LOG_COUNT`` and ``LOG_LOST`` read after a clear are zero.

Reads of global registers take one wait state. A channel read sends ``reg_sel`` in
the cycle after its address phase and takes as many wait states as the partition
needs. A fail log read takes a few more, because it crosses to lclk and reads the macros.

Register bus
------------

``reg_write``, ``reg_addr`` and ``reg_wdata`` are one bus from ``u_ahb`` to all four
partitions, and ``reg_sel`` has one bit per partition. The slave raises one bit of
``reg_sel`` for one hclk cycle and marks the bus busy with the channel number. Only
``reg_ready`` of that channel ends the access. ``reg_rdata`` and ``reg_error`` of
that channel are then taken into ``hrdata`` and the response. ``reg_error`` on a
read gives an ERROR response, and on a posted write it is ignored.

hresetn reaches the slave one hclk cycle before the partitions' register slices,
and ends there one cycle earlier too. The slave takes its first address phase one
cycle after it leaves reset, so a request never arrives at a partition that is
still in reset.

Feed slice
----------

Each feed slice is a two-entry buffer with a registered ready. The port ready is
high while the buffer will have a free entry after the current edge, so a slice can
be taken in every lclk cycle.

The slice keeps a registered copy of the partition's ``feed_ready`` and pushes its
oldest slice whenever that copy is high. ``feed_valid`` and ``feed_data`` to the
partition are registers. After the partition lowers its ready, at most three more
slices reach it, which its margin of four covers.

The flags ``flag_lock``, ``flag_pass`` and ``flag_fail`` are registered once at the
top before the north ports, and ``GSTATUS`` reads these registers.

Fail record queues and writer
-----------------------------

Each queue holds eight records of 104 bits: the 72-bit ``fail_data`` and the 32-bit
``TIMESTAMP`` of the cycle in which the record entered. ``fail_ready`` is a register
that is high while at least four entries will be free after the current edge. A
record that arrives at a full queue is dropped.

The writer in ``u_fail_log`` serves the queues in round-robin order from the
channel after the last one served, one record a cycle. The granted record goes into
the memory port registers (enable, write, address and the 128-bit record) and the
queue advances in the same edge. If the log is enabled and ``LOG_COUNT`` is below
512, the record is written at address ``LOG_COUNT`` and the count rises in that
edge. Otherwise ``LOG_LOST`` rises, saturating at its maximum. ``TIMESTAMP`` counts
lclk cycles from the end of the log's reset and wraps.

Fail log read port
------------------

``u_ahb`` and ``u_fail_log`` use a four-phase handshake: the slave raises
``log_request`` with ``log_address`` and ``log_clear`` and holds them, the log
answers with ``log_acknowledge``, ``log_error`` and ``log_rdata`` and holds them
until the request falls. Both sides are registered, and every level is held for at
least two lclk cycles, so the hclk and lclk paths are single cycle.

The log registers the request on lclk. A request takes the memory port registers in
the cycle after it is seen, and no queue is served in that cycle, so a write due
then waits one cycle in its queue. A read is compared with ``LOG_COUNT`` in that
cycle. The memory reads at the next edge, and the read data is registered in the
first flop after each macro, which loads on every cycle because the macros hold
their output until the next read. The answer is raised one edge later, with word
``haddr[3:2]`` of the record, or zero if the record was at or above ``LOG_COUNT``.
A clear request sets ``LOG_COUNT`` and ``LOG_LOST`` to zero and is answered in the
same edge.

During lrst_n the log answers every request with an error, and an outstanding read
ends the same way, because its stage registers are cleared. hresetn drops the
request. A read in progress is cancelled at whichever stage sees the request low,
and the answer falls, so it never reaches a later access. The slave raises a new
request only when the answer is low.

Timing notes
------------

- The hub enables, the holds and the forcing registers cross the top on wclk. The
  enables reach each leaf in one wclk cycle and the leaf registers them once.
- The queue heads, ``record_take`` and the writer's arbitration form one lclk path
  from each queue to the log and back. Each queue stands over its own
  partition's fail record pins and the writer's cells spread north of the band
  around x = 2,800 um, over the high fail log macro, so the path runs about
  1.8 mm each way from ``u_queue0`` and 1.7 mm from ``u_queue3``.
- Signals from the lclk domain read on hclk (``log_acknowledge``, ``log_rdata``,
  the counts, ``TIMESTAMP`` and the flags) are registers whose values are stable
  for at least one lclk period before an hclk edge.
