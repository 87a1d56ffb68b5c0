Hamamelis-CDR interface
=======================

This note specifies what is seen at the ports and registers of ``cdr_top`` and of
the channel partition ``cdr_chan``. It is written so that the block can be verified
from it alone. Loop behaviour (phase, frequency, lock) is given in the loop section
of the Hamamelis-CDR specification; the bit-level rules of the alignment search and
the compare are given here, because the testbench checks them.

All clocks are derived from ``wclk`` (175 MHz). ``lclk`` (87.5 MHz) and ``hclk``
(43.75 MHz) rise with ``wclk``, and every ``hclk`` rising edge is also an ``lclk``
rising edge. Every register in the block is clocked on a rising edge and reset
synchronously.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``wclk``
     - in
     - 1
     -
     - Word clock, 175 MHz, enters at the southwest corner
   * - ``div_rst_n``
     - in
     - 1
     - wclk
     - Divider reset, active low. Clears the divider and holds ``lclk`` and ``hclk`` low
   * - ``wrst_n``
     - in
     - 1
     - wclk
     - wclk domain reset, active low
   * - ``lrst_n``
     - in
     - 1
     - lclk_out
     - lclk domain reset, active low
   * - ``hresetn``
     - in
     - 1
     - hclk_out
     - hclk domain reset, active low (AHB reset)
   * - ``cmp_data``
     - in
     - 128
     - wclk
     - Comparator words, channel n in bits 32n+31 to 32n, bit 0 the earliest sample
   * - ``cmp_valid``
     - in
     - 4
     - wclk
     - Word valid, one bit a channel
   * - ``feed_data``
     - in
     - 256
     - lclk_out
     - Pattern feed, 64-bit slice n in bits 64n+63 to 64n
   * - ``feed_valid``
     - in
     - 4
     - lclk_out
     - Slice valid, one bit a channel
   * - ``feed_ready``
     - out
     - 4
     - lclk_out
     - Slice ready, one bit a channel
   * - ``flag_lock``
     - out
     - 4
     - lclk_out
     - Channel loop locked
   * - ``flag_pass``
     - out
     - 4
     - lclk_out
     - Pattern completed with no fail and no error
   * - ``flag_fail``
     - out
     - 4
     - lclk_out
     - Sticky: a fail or an error was seen since the channel was enabled
   * - ``lclk_out``
     - out
     - 1
     -
     - Forwarded lclk for the north interface
   * - ``hclk_out``
     - out
     - 1
     -
     - Forwarded hclk, clocks the AHB bridge
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk_out
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk_out
     - AHB-Lite slave outputs
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - scan_clk
     - Scan chains. Chains 4n to 4n+3 pass through ``u_chan``\ n, chains 16 to 19 are the top's own
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan_clk
     - Scan shift enable, and test mode (opens every clock gate). Both must be low in functional mode

Feed slice
~~~~~~~~~~

Slice n carries one expected word in bits 31 to 0 and its care word in bits 63 to 32
(a care bit of 1 means the bit is compared). Bit 0 of a word is the earliest bit in
time. A slice is transferred at a rising edge of ``lclk_out`` at which both
``feed_valid[n]`` and ``feed_ready[n]`` are high. The four slices are independent:
each channel accepts its own slice at its own rate, so the pattern source must
present each slice with its own valid. The first slice that a channel keeps after
it is enabled is expected word 0 of that channel. Slices accepted up to the second
``lclk_out`` edge after the hclk edge that ends the ``ENABLE`` write's data phase
may be kept or discarded, and every later one is kept, so the source sends word 0
at the third edge or later and nothing between the write and word 0.

While channel n is disabled, timed out or done, ``feed_ready[n]`` stays high and
every accepted slice is discarded. While the channel runs, ``feed_ready[n]`` is high
while its expected buffer has room, so a channel that is still searching never
holds another channel's slice.

Flags
~~~~~

The flags are registered on ``lclk`` and change only when a channel's state changes.
A flag follows the change it shows within two lclk cycles. It changes at the second
``lclk_out`` edge after the edge at which the ``STATUS`` bit of the same name
(``LOCK``, ``PASS`` or ``FAIL``) changes, whether the change comes from the last
half-word, a time-out or a ``PATTERN_WORDS`` write below the current half-word.

- ``flag_lock[n]`` is high while the loop of channel n reports lock.
- ``flag_fail[n]`` is set by any failing compared bit, an elastic-buffer overflow or
  underflow, a starved expected buffer, an alignment time-out or a lost fail record.
  It clears when the channel is enabled again or by ``lrst_n``.
- ``flag_pass[n]`` is set when the last bit of a pattern of ``PATTERN_WORDS`` words
  has been compared, at least one half-word was compared, and ``flag_fail[n]`` is
  low. It clears as ``flag_fail``.

Partition ports
---------------

Every data port of ``cdr_chan`` is registered at the pin. The clock ports, ``scan_en``
and ``test_mode`` are not.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``wclk``, ``lclk``, ``hclk``
     - in
     - 1 each
     -
     - The partition's clocks, from its clock leaf at the top
   * - ``wrst_n``, ``lrst_n``, ``hrst_n``
     - in
     - 1 each
     - own domain
     - Domain resets, registered copies from the top
   * - ``cmp_data``, ``cmp_valid``
     - in
     - 32, 1
     - wclk
     - Comparator word and its valid
   * - ``feed_data``, ``feed_valid``
     - in
     - 64, 1
     - lclk
     - Feed slice from the top's skid stage
   * - ``feed_ready``
     - out
     - 1
     - lclk
     - Throttle: the partition can take at least five more slices
   * - ``flag_lock``, ``flag_pass``, ``flag_fail``
     - out
     - 1 each
     - lclk
     - Channel flags
   * - ``fail_valid``, ``fail_data``
     - out
     - 1, 72
     - lclk
     - Fail record to the top's record queue
   * - ``fail_ready``
     - in
     - 1
     - lclk
     - Throttle from the record queue
   * - ``reg_sel``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - hclk
     - Register request
   * - ``reg_ready``, ``reg_error``, ``reg_rdata``
     - out
     - 1, 1, 32
     - hclk
     - Register response
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan_clk
     - The partition's four scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan_clk
     - Scan enable and test mode

Partition feed
~~~~~~~~~~~~~~

``feed_valid`` is a push. The partition writes every slice that arrives with
``feed_valid`` high, and it keeps ``feed_ready`` high only while at least five
expected-buffer words are free. That covers the four slices that can still arrive
after ``feed_ready`` falls, through the registers on both sides of the boundary. The top's skid stage sends a slice only while its registered copy of
``feed_ready`` is high.

Fail records
~~~~~~~~~~~~

``fail_valid`` is also a push, one record a cycle at most. The partition sends a
record only while its registered copy of ``fail_ready`` is high. The compare never
waits for ``fail_ready``: a record that finds the throttle low is dropped and counted
in ``LOST_RECORDS``, and the fail counters count its bits as usual. The top's record
queue holds eight records and asserts ``fail_ready`` while at least four are free.

.. list-table:: ``fail_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - Expected-stream bit index of the first bit of the compared half-word
   * - 39:24
     - Received bits
   * - 55:40
     - Expected bits
   * - 71:56
     - Care bits

Register bus
~~~~~~~~~~~~

The top raises ``reg_sel`` for exactly one ``hclk`` cycle with ``reg_write``,
``reg_addr`` (a word address) and ``reg_wdata``. The partition answers with
``reg_ready`` high for exactly one ``hclk`` cycle, with ``reg_rdata`` and
``reg_error``. ``reg_ready`` follows ``reg_sel`` by four ``hclk`` cycles for a
``CAP_DATA`` read once capture has stopped, by three for a ``CAP_DATA`` read
before then, and by two for every other access. At most one request is
outstanding, and the top raises ``reg_sel`` again no earlier than the second
cycle after ``reg_ready``. A write answers with ``reg_rdata`` at zero.

A read other than ``CAP_DATA`` returns the value that the register has in one lclk
cycle, the fourth counted from the start of the hclk cycle in which ``reg_sel`` is
high. That cycle ends at the edge at which ``reg_ready`` rises.

Behaviour
---------

Received bits
~~~~~~~~~~~~~

Each channel receives four samples a unit interval, so a word of ``cmp_data``
holds eight unit intervals, and one ``lclk`` cycle brings two words, or 16 bits at
1.4 Gb/s. The loop picks 15, 16 or 17 bits from each pair of words. A pair in
which either word has ``cmp_valid`` low gives no bits and does not move the loop.
The data rate must not exceed 16 unit intervals a ``lclk`` cycle at any instant.

The received bits enter an elastic buffer of 48 bits. The compare takes 16 bits a
cycle whenever the buffer holds at least 16.

- A cycle that would fill the buffer beyond 48 bits drops the excess and sets
  ``OVERFLOW``.
- A cycle without 16 bits is normal at rates below 16 bits a cycle and is only
  skipped. Two such cycles in a row, while the channel searches or compares, set
  ``UNDERFLOW``.

Channel sequence
~~~~~~~~~~~~~~~~

A channel starts when ``CTRL.ENABLE`` is written from 0 to 1, and after ``lrst_n``
while ``ENABLE`` is 1. The start clears the channel's status, counters, the
capture's status and write address (``CAP_STATUS``), and the expected buffer.
Capture entries keep what an earlier run wrote until they are written again, and
``CAP_ADDR`` is kept. The loop runs whenever words are valid, enabled or not.

1. The channel waits for lock and for eight expected words (or the whole pattern,
   if shorter). Received bits are counted from the first bit delivered after both
   hold. That bit is received bit 0.
2. The channel searches for the alignment offset and sets ``ALIGNED``.
3. It compares received bits against the expected stream until the pattern ends.
4. It sets ``DONE``, and ``PASS`` if at least one half-word was compared and
   ``flag_fail`` is low. It then discards received bits and feed slices until it
   is started again.

Alignment search
~~~~~~~~~~~~~~~~

The received bits are r[0], r[1], ... in order of arrival. The expected stream is
e[j] with care c[j], where j = 32w + b for bit b of expected word w. The channel is
aligned at offset q when r[q + j] equals e[j] for every j with c[j] = 1.

- The search examines blocks of ``ALIGN_OFFSETS`` candidate offsets (43, set from
  the first synthesis). The first block is q = 0 to 42.
- Received bits are checked in groups of 16 as they leave the elastic buffer. A
  candidate with a cared mismatch anywhere in a group is eliminated at the end of
  that group. Each candidate counts the cared bits that it has checked.
- At the end of each group, the search declares alignment at the lowest surviving
  candidate if that candidate has checked at least ``MIN_CARE`` cared bits.
  ``ALIGN_OFFSET`` then reads q.
- When every candidate of a block has been eliminated, the next block starts at
  q = max(B + ``ALIGN_OFFSETS``, H), where B is the first offset of the old block and
  H is the number of received bits already consumed. The expected stream starts
  again from bit 0 for the new block.
- If ``ALIGN_TIMEOUT`` cycles pass from the start of the search without alignment,
  the channel sets ``TIMEOUT`` and ``flag_fail``, stops, and discards its feed. A
  value written below the cycles already spent in the search times the channel
  out as soon as it acts.

Care bits therefore decide alignment. A masked field never eliminates a candidate,
and a masked idle prefix gives no cared bits, so no offset is chosen until the
cared part of the pattern has been checked. Expected words that have not arrived yet,
and words at or beyond ``PATTERN_WORDS`` (when it is not zero), count as not cared
during the search, even when the source has sent them.

A block restart skips the received bits that were consumed while the old block was
checked, so an offset beyond the first block is found only where the pattern
recurs in the received stream (a repeating pattern, or a device that starts again).
A single pattern that starts beyond the first block is not found, and the channel
times out.

Compare
~~~~~~~

After alignment at q the compare continues from the next received bit. Up to 15
received bits are dropped so that each compared group is one 16-bit half-word of the
expected stream (expected bits 16h to 16h+15). Each cycle with a half-word to compare:

- the mismatch is (received XOR expected) AND care, bit by bit;
- ``FAIL_BITS`` counts the mismatching bits, ``FAIL_CYCLES`` the half-words with
  at least one, and ``COMPARED_BITS`` adds 16;
- a half-word with a mismatch sends a fail record;
- while capture runs, the capture buffer is written with {expected, received}.

The pattern ends after the half-word that holds expected bit 32 x ``PATTERN_WORDS``
- 1. ``PATTERN_WORDS`` of zero means no end: the channel compares until disabled.
The part of the pattern that the search checked before alignment is not compared
again, so ``COMPARED_BITS`` at the end of a pattern is less than 32 x
``PATTERN_WORDS`` by the bits the search consumed.

If the expected buffer has no word when the compare needs one, the channel sets
``STARVE`` and ``flag_fail``, and the missing half-words count as compared with no
fail, so that the stream stays aligned. Expected words that arrive after the compare
has passed their half-words are discarded, and the compare takes real expected data
again, in place, from the first half-word whose word the channel holds when that
half-word is compared (the alignment section gives the timing). A starved pattern
never passes.

Capture
~~~~~~~

The capture buffer (256 entries of 32 bits) is written in a ring, one entry a
compared half-word, from the start of the compare. Entry bits 15 to 0 hold the
received bits and bits 31 to 16 the expected bits. At the first failing half-word,
``CAP_STATUS.FIRST`` records its entry address, and capture stops after ``CAP_POST``
further entries, or when the pattern ends (``DONE``), whichever comes first.
Capture also stops at ``DONE`` when no half-word failed. ``CAP_STATUS.STOPPED`` is
then set, and ``CAP_STATUS.NEXT`` holds the address that would have been written
next. Before the stop, ``NEXT`` shows the live write address.

The capture buffer is read through ``CAP_DATA`` only after capture has stopped, so a
read never meets a capture write. A read of ``CAP_DATA`` before then returns zero
with an error response and leaves ``CAP_ADDR`` unchanged. A read after the stop
returns the entry at ``CAP_ADDR`` and adds one to ``CAP_ADDR``.

A read counts as after the stop when ``STOPPED`` is set in the lclk cycle that
begins two lclk edges after the partition's pin register takes ``reg_sel``. For a
read that does not wait for the register bus, the pin register takes it one hclk
cycle after the end of the read's address phase. A ``CAP_DATA`` read whose request
reaches the partition up to two lclk cycles before the stop, or later, therefore
gets the entry, and one that reaches it earlier gets the error.

Register writes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every control register can be written at any time, and the channel uses each value
as it stands in every lclk cycle from the one that begins at the fifth lclk edge
after the hclk edge that ends the write's data phase. For a write that waited for
the register bus the new value is used from the third lclk edge after that hclk
edge.

- ``MIN_CARE``, ``ALIGN_TIMEOUT`` and ``PATTERN_WORDS`` act on a search or compare
  in progress. In a search, ``PATTERN_WORDS`` bounds the expected half-words taken
  from then on, and those already taken keep their care. A ``PATTERN_WORDS`` at or
  below the half-word being compared ends the pattern at that half-word.
- ``LOOP_CFG`` acts from the next lclk edge, with no restart of the loop.
- ``CAP_POST`` is taken at the first failing half-word, and ``CAP_ADDR`` at the next
  ``CAP_DATA`` read.
- ``ENABLE`` written from 1 to 0 stops the channel: it discards received bits and
  feed slices, keeps ``feed_ready`` high, and its status and counters hold, except
  ``SEARCHING``, which falls. Written from 0 to 1 it starts the channel again.
- The stop acts at an lclk edge. A half-word compared in the cycle that ends at
  that edge is counted in full: ``FAIL_BITS``, ``FAIL_CYCLES`` and
  ``COMPARED_BITS``, its fail record and capture entry, and its ``FAIL``, or
  ``DONE`` and ``PASS`` if it was the last of the pattern, with the flags. No later
  half-word is compared. A stop one cycle earlier or later therefore leaves the
  counters, records, status and flags consistent with each other.
- Writing 1 to ``LOG_CTRL`` bit 1 takes the fail log's port for one cycle, as a read
  does. Records due in that cycle wait in their queues and count from zero.
- ``LOG_CTRL`` bits 7:4 govern records from the exact lclk cycle given under
  Channel select.

Resets
------

Each clock domain has its own reset, and no reset touches another domain's
registers. A domain reset never stops or shifts a clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``div_rst_n``
     - Clears the divider. ``lclk`` and ``hclk`` stay low while it is asserted, and
       for at least three wclk cycles after a shorter pulse begins. The wclk edge
       that samples it low is edge 0. The divided clocks can still rise at edge 1,
       and never later until the release. ``feed_ready`` and ``hreadyout`` fall at
       edge 1, so they are low at every later edge, and stay low until the reset
       of their own domain has ended.
       After release the lclk and hclk domains stay in reset until two of their own
       rising edges have passed. A transfer taken at a divided edge at edge 1 is
       taken by logic that is not yet in reset and is then lost in the domain reset
       that follows, so a source must count its traffic as ended when it asserts
       ``div_rst_n``.
   * - ``wrst_n``
     - Clears the comparator input registers and detectors three wclk edges after
       the port samples it. The words at ``cmp_data`` from the second edge after
       the first that samples ``wrst_n`` low to the third edge after the last are
       invalid, as if ``cmp_valid`` were low, so the loop holds its state and no
       bits are delivered.
   * - ``lrst_n``
     - Clears the loops, aligners, expected buffers' pointers, compares, counters,
       status, capture, feed skid stages, record queues, fail log count and the
       timestamp. ``feed_ready`` is low (below) and the flags are low. An AHB read of the fail
       log or of ``CAP_DATA`` during it, or outstanding when it starts, ends with an
       error response. Channels with ``ENABLE`` set start again when it ends.
   * - ``hresetn``
     - Clears the AHB slave, every control register (so every channel is disabled)
       and the register bus, and sets the channel select bits of ``LOG_CTRL``
       (Channel select). ``hreadyout`` is low (below). A register or memory
       read outstanding when it starts is cancelled, and its answer is never
       delivered to a later access.

A reset of one domain is asserted alone at any time, and takes effect when it is
low at one rising edge of its own forwarded clock, with no minimum length. Let
edges 0 to k - 1 be the edges that sample ``lrst_n`` (at ``lclk_out``) or
``hresetn`` (at ``hclk_out``) low.

- A transfer taken at edge 0 is lost with the reset.
- ``feed_ready`` and ``hreadyout`` are low at edges 1 to k + 2, while the logic
  behind the port enters and leaves reset, and rise again from edge k + 3.
  After a one-cycle pulse the first transfer is therefore taken at edge 4.
- A slice or access presented from edge 1 on waits, and is then served normally:
  the first slice accepted after ``lrst_n`` is expected word 0 of every enabled
  channel, and an AHB access gets its own wait states, data and write.
- The flags can still show their state from before ``lrst_n`` at edges 1 and 2.
  They are low from edge 3, and rise again only when a channel sets them after
  the reset.

An access at the AHB port or a slice at a feed port in the first cycle after a
reset ends is served normally.

AHB-Lite slave
--------------

Only 32-bit accesses (``hsize`` = 2) are supported. A byte or halfword access, an
access to an unmapped address, and a write to a read-only register or to the fail
log get a two-cycle ERROR response with no wait state before it.

The wait states of an access are the cycles of its data phase in which
``hreadyout`` is low before the response. The first cycle of a two-cycle ERROR
response is not counted. An access that finds no earlier access in progress has
the wait states below, whatever the channel and the traffic. Fail log writes due
in the same cycle never delay a read of the log.

.. list-table:: Access timing
   :header-rows: 1

   * - Access
     - Wait states
     - Response
   * - Global register read
     - 1
     - OKAY
   * - Channel register read, other than ``CAP_DATA``
     - 3
     - OKAY
   * - ``CAP_DATA`` read after capture has stopped
     - 5
     - OKAY
   * - ``CAP_DATA`` read before capture has stopped
     - 4
     - ERROR
   * - Fail log read
     - 3
     - OKAY
   * - Write
     - 0
     - OKAY

Back-to-back accesses, each address phase in the data phase of the access before,
keep these figures, except behind a posted write or a fail log read. In the rules
below, d is the number of hclk cycles from the end of the earlier access's
address phase to the end of the later one's.

- The register bus carries one access at a time. A channel access with d from 1
  to 4 behind a channel write waits for the bus and gets 5 - d more wait states.
  Behind a channel write that was itself held, d counts from the end of the cycle
  before its last wait state.
- A ``LOG_CTRL`` write with bit 1 set takes the fail log's port for its clear. A
  fail log read or a ``LOG_CTRL`` write with d from 1 to 4 behind it gets 5 - d
  more wait states, and a global register read with d from 1 to 3 gets 4 - d more.
- A fail log read right behind any other ``LOG_CTRL`` write (d = 1), and a fail
  log read or a ``LOG_CTRL`` write whose address phase is in the last cycle of a
  fail log read, get one more wait state.

Accesses with d up to the held write's wait states plus 6 behind a ``LOG_CTRL``
write that was itself held, and a ``LOG_CTRL`` write right behind one without bit
1, are not timed here.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Contents
   * - 0x0000 to 0x0018
     - Global registers
   * - 0x1000 + 0x400 n + 4 a
     - Channel n register at word address a
   * - 0x8000 + 16 r + 4 k
     - Fail log record r, word k

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - ro
     - 0x48434452
     - Block identifier
   * - 0x04
     - ``GSTATUS``
     - ro
     - 0
     - Bits 3:0 lock, 7:4 pass, 11:8 fail (one bit a channel), bit 16 fail log full
   * - 0x08
     - ``LOG_CTRL``
     - rw
     - 0xF1
     - Bit 0 enables the fail log. Writing 1 to bit 1 clears ``LOG_COUNT`` and
       ``LOG_LOST``. Bits 7:4 select the channels whose records are logged, bit
       4 + n for channel n, and a write with bits 7:4 all zero leaves them as
       they are (see Channel select)
   * - 0x0C
     - ``LOG_COUNT``
     - ro
     - 0
     - Records written to the fail log, 0 to 512
   * - 0x10
     - ``LOG_LOST``
     - ro
     - 0
     - Records that found the fail log full or disabled
   * - 0x14
     - ``TIMESTAMP``
     - ro
     - 0
     - lclk cycles since ``lrst_n`` ended. If L0 is the first ``lclk_out`` edge
       that samples ``lrst_n`` high and L1, L2, ... the edges after it, the
       count is k in the lclk cycle that begins at L(k + 1). After
       ``div_rst_n``, L0 is the third ``lclk_out`` edge after the divided
       clocks start again, or the first later one that samples ``lrst_n``
       high. A read returns the
       value of the lclk cycle that ends one hclk cycle before the end of its
       data phase
   * - 0x18
     - ``SCRATCH``
     - rw
     - 0
     - Free register for bus tests

Fail log
~~~~~~~~

Each channel has an eight-record queue, and the records of one channel enter the
fail log in their own order. The writer takes one record a cycle from the queues in
round-robin order, so records of several channels that fail in one cycle are
written in channel order from the channel after the last one served. While queues
are backlogged, records of different channels are interleaved by the round-robin
and not by time. A record is stamped with the value that ``TIMESTAMP`` has in the
lclk cycle in which its partition presents it, and the stamps give the order
across channels. When the log holds 512 records,
further records are counted in ``LOG_LOST`` and dropped.

.. list-table:: Fail log record
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 23:0
     - Expected-stream bit index of the compared half-word
   * - 0
     - 25:24
     - Channel
   * - 1
     - 15:0, 31:16
     - Received bits, expected bits
   * - 2
     - 15:0
     - Care bits
   * - 3
     - 31:0
     - Time stamp

The log is one single-port memory. An AHB read of the log takes the port in the
lclk cycle that begins seven lclk edges before the hclk edge that ends its data
phase, which is the second lclk cycle of its data phase when it has no more than
its own three wait states. A write due in that cycle waits one cycle in its
queue. A read of a record at or above ``LOG_COUNT`` returns zero. Unused bits
read as zero.

Channel select
~~~~~~~~~~~~~~

``LOG_CTRL`` bits 7:4 choose which channels' records are logged, so that one
channel with many fails cannot fill the log and hide the others. The bit of
channel n is bit 4 + n. All four are set by ``hresetn``, so the register resets
to 0xF1 and every channel is logged.

- A record of a channel whose bit is 0 is dropped at the input of its record
  queue. It never enters the queue, is never written to the log, and is counted
  in neither ``LOG_COUNT`` nor ``LOG_LOST``.
- Records that are in the queue when the bit is cleared are still written.
- The queue's ``fail_ready`` follows its occupancy, whatever the bit. A queue
  that holds records when its channel is deselected still throttles the
  partition until it has four free entries again, and the partition drops what
  it presents meanwhile and counts it in ``LOST_RECORDS``. From then on the
  queue of a deselected channel stays empty and never throttles its partition.
- A write with any of bits 7:4 set loads all four bits, at the same edge as
  bit 0. A write with bits 7:4 all zero leaves the four bits as they are.
  Bits 0 and 1 act on every write as the register table gives, whatever bits
  7:4 hold.
- A read returns bits 7:4 and bit 0, and the other bits read as zero.

The partition presents a record in an lclk cycle when ``fail_valid`` is high in
that cycle. The queue takes it at the edge that ends the cycle, and stamps it
with the value that ``TIMESTAMP`` has in that cycle. Let E be the hclk edge that
ends the data phase of the ``LOG_CTRL`` write, and number the lclk cycles so
that cycle 0 is the one that begins at E. The slave takes the new value at the
edge T that ends the write's last wait state, after which ``hreadyout`` is high,
or at E if the write has no wait state. Each record queue registers the select
on its own lclk, so the new value governs every record presented in the lclk
cycle that begins one lclk cycle after T and later, and the old value every
record presented before.

.. list-table:: First lclk cycle governed by a new select value
   :header-rows: 1

   * - Write
     - T
     - Old value governs up to
     - New value governs from
   * - Without wait states
     - E
     - cycle 0
     - cycle 1
   * - With wait states
     - one hclk cycle before E
     - cycle -2
     - cycle -1

A record presented in the first governed cycle is dropped if its bit is now 0,
and enters its queue under the usual rules if its bit is now 1. Because every
hclk edge is an lclk edge, no record is ever governed by a mixture of the two
values.

Software written for release 1.3 writes 0x01 or 0x03 and so keeps every
channel logged after ``hresetn``. Software that sets a select first keeps it
through such writes: after 0x21, a write of 0x03 clears the log and leaves only
channel 1 logged. The one setting that cannot be written is every channel
deselected with the log enabled. Software clears bit 0 for that, which differs
in what is counted. A record that finds the log disabled is counted in
``LOG_LOST``, and a record of a deselected channel is dropped at its queue and
counted nowhere.

The zero test looks at the write's own data only, so requests that meet are
resolved as follows.

.. list-table:: LOG_CTRL writes with bits 7:4 all zero
   :header-rows: 1

   * - Case
     - Outcome
   * - A record presented in the first lclk cycle that the write governs
     - The record is governed by the select as it stood, since that value does
       not change. Bit 0 acts as on any write. A record finds the log enabled
       or disabled when the writer takes it from its queue, a cycle or more
       after it was presented, so bit 0 is not timed against the governed
       cycle
   * - The write has wait states
     - ``hwdata`` is held through the data phase, so the bits are kept at T
       exactly as without wait states
   * - The write sets bit 1 (0x02 or 0x03)
     - ``LOG_COUNT`` and ``LOG_LOST`` are cleared and the select is kept
   * - The write follows a write that changed the select, in the next data
       phase or later
     - The earlier write's value is kept. Each write is judged on its own data

Resets act on the bits as follows.

- ``hresetn`` sets every bit to 1. The reset is registered twice in the hclk
  domain, so if H0 is the hclk edge that first samples ``hresetn`` low, the bits
  are 1 from edge H2, and records presented in the lclk cycle that begins one
  lclk cycle after H2 and later are logged for every channel. The queues and the writer keep running
  through it, and records already queued are written. The same reset disables
  every channel in its partition somewhat later, so the records that a failing
  channel presents from H2 until it stops are logged whatever its bit was. The
  bits stay 1 after the reset until a ``LOG_CTRL`` write with a select bit set.
- ``lrst_n`` does not change the bits. It clears the queues, and a
  record presented in the first lclk cycle after it ends is governed by the bits
  as they stand.
- ``div_rst_n`` puts the hclk domain in reset after its release, so the bits are
  1 once it has ended.
- ``wrst_n`` does not change the bits.

Channel registers
~~~~~~~~~~~~~~~~~

The bits of ``STATUS`` that belong to one change of state change in the same lclk
cycle, so a read never sees a state between two others.

- Alignment clears ``SEARCHING`` and sets ``ALIGNED``, and ``ALIGN_OFFSET`` reads
  the offset from that cycle.
- A time-out clears ``SEARCHING`` and sets ``TIMEOUT`` and ``FAIL``. A read sees
  0x003 (``LOCK``, ``SEARCHING``) up to the time-out and 0x061 from it.
- The last half-word sets ``DONE`` with ``PASS``, or with ``FAIL`` if it or an
  earlier one failed.

Word addresses on the register bus; each is at 0x1000 + 0x400 n + 4 a on AHB.
Status and counters are cleared by the channel start and by ``lrst_n``. They hold
their values while the channel is disabled, except ``SEARCHING``, which falls, and
counters saturate at their maximum. ``SLIPS`` counts only while ``ENABLE`` is set.
Slips in the four lclk cycles on either side of an ``ENABLE`` change, the first
lclk cycle that uses the new value, may or may not be counted. Word addresses 0x12
to 0xFF are unmapped and answer with an error, as does a write to a read-only
register.

.. list-table::
   :header-rows: 1

   * - a
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - rw
     - 0
     - Bit 0 ``ENABLE``
   * - 0x01
     - ``STATUS``
     - ro
     - 0
     - Bit 0 ``LOCK``, 1 ``SEARCHING``, 2 ``ALIGNED``, 3 ``DONE``, 4 ``PASS``, 5 ``FAIL``, 6 ``TIMEOUT``, 7 ``OVERFLOW``, 8 ``UNDERFLOW``, 9 ``STARVE``, 10 ``LOST``, 11 ``CAP_STOPPED``. The bits of one change of state change in the same lclk cycle (below)
   * - 0x02
     - ``ALIGN_OFFSET``
     - ro
     - 0
     - Offset q found by the search
   * - 0x03
     - ``MIN_CARE``
     - rw
     - 32
     - Bits 7:0, cared bits needed before alignment (0 acts as 1)
   * - 0x04
     - ``ALIGN_TIMEOUT``
     - rw
     - 0x10000
     - Bits 19:0, lclk cycles allowed for the search
   * - 0x05
     - ``PATTERN_WORDS``
     - rw
     - 0
     - Bits 18:0, pattern length in expected words, 0 for no end
   * - 0x06
     - ``LOOP_CFG``
     - rw
     - 0x002A0022
     - Loop gains and lock settings
   * - 0x07
     - ``FAIL_BITS``
     - ro
     - 0
     - Mismatching cared bits
   * - 0x08
     - ``FAIL_CYCLES``
     - ro
     - 0
     - Compared half-words with a mismatch
   * - 0x09
     - ``COMPARED_BITS``
     - ro
     - 0
     - Compared bits, 16 a half-word
   * - 0x0A
     - ``PHASE``
     - ro
     - 0
     - Loop phase register
   * - 0x0B
     - ``FREQ``
     - ro
     - 0
     - Loop frequency integrator, sign-extended
   * - 0x0C
     - ``CAP_POST``
     - rw
     - 128
     - Bits 7:0, entries captured after the first fail
   * - 0x0D
     - ``CAP_STATUS``
     - ro
     - 0
     - Bit 0 ``STOPPED``, bits 15:8 ``FIRST``, bits 23:16 ``NEXT``
   * - 0x0E
     - ``CAP_ADDR``
     - rw
     - 0
     - Bits 7:0, next entry to read
   * - 0x0F
     - ``CAP_DATA``
     - ro
     - 0
     - Entry at ``CAP_ADDR``; the read adds one to ``CAP_ADDR``
   * - 0x10
     - ``LOST_RECORDS``
     - ro
     - 0
     - Fail records dropped at the partition
   * - 0x11
     - ``SLIPS``
     - ro
     - 0
     - Bits 15:0 cycles with 15 bits, bits 31:16 cycles with 17 bits

Release history
---------------

This note describes release 1.8. Release 1.8 changes no register or port of
release 1.7. Its search no longer counts expected words at or beyond
``PATTERN_WORDS`` (Alignment search), which release 1.7 did for words that the
source sent past the end. The channel select bits of ``LOG_CTRL`` have changed
between releases as follows.

.. list-table::
   :header-rows: 1

   * - Release
     - ``LOG_CTRL`` channel select
   * - 1.3 and earlier
     - No select bits. ``LOG_CTRL`` resets to 0x01, bits 7:4 read as zero and
       writes to them are ignored
   * - 1.4
     - Bits 7:4 added as an ECO on the routed top of release 1.3. The RTL of
       release 1.3, from which the base layout is built, does not have them
   * - 1.5
     - Bits 7:4 are part of the RTL, with the behaviour of release 1.4. Every
       write loads them, so a write of 0x01 or 0x03 deselects every channel and
       leaves the fail log empty
   * - 1.6
     - A write with bits 7:4 all zero leaves them as they are, made as a
       metal-only change of release 1.5's top. A write with any select bit set
       acts as in release 1.5, at the same edge
   * - 1.7
     - As release 1.6, except that a new value governs records from one lclk
       cycle later, because each record queue registers the select
   * - 1.8
     - As release 1.7

Software written for release 1.3 writes 0x01 or 0x03 to ``LOG_CTRL``. On
releases 1.4 and 1.5 that deselects every channel and leaves the fail log
empty. On release 1.6 it keeps the select, so such software logs every channel
after ``hresetn`` again. Software written for release 1.4 or 1.5 works
unchanged on release 1.6, except that a write of 0x00 or 0x01 no longer
deselects every channel.
