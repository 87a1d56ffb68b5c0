Hamamelis-CDR test plan
=======================

The top-level testbench ``cdr_top_tb`` (tb/cdr_top_tb.sv with its runs in
tb/cdr_top_runs.svh) drives ``cdr_top`` through its ports only and checks what the
Hamamelis-CDR interface and the specification say is seen at the ports and
registers. It was written from those documents, without reading the RTL. The
phases added later against surviving mutants (see Mutants) were chosen with the
mutated lines in view, and still check only what the documents state. It runs
in Verilator (``--binary --timing``) as sign-off runs it, once for each plusargs
set in design.json. The partition ``cdr_chan`` is tested where it stands, through
the same bench (designs/cdr_chan.json, instance ``dut.u_chan0``).

The bench
---------

wclk is generated from ``+period_ns`` (5.7143 ns by default). lclk and hclk are
taken from ``lclk_out`` and ``hclk_out``. Every bench action happens a quarter
wclk period after a rising wclk edge, where the bench also samples the outputs,
so a transfer is judged on the values seen before the edge that takes it.

- Comparator words. Each channel has a device bit stream and a phase accumulator
  in units of 2^-32 UI. Every wclk cycle gives 32 samples, bit 0 the earliest. The
  step per sample is (rate / 1400 Mb/s) x 0.25 UI, scaled by the ppm offset and a
  triangular down-spread of the given depth and frequency, so rates are stated
  against the 175 MHz word clock. A negative depth spreads upward. Optional
  jitter moves each sample by a uniform amount of up to the given fraction of a
  UI. A dead channel sends one constant word, and a noisy one random samples. A
  given share of words can be sent with ``cmp_valid`` low, and their unit
  intervals are lost.
- Device. Before its pattern the device sends an idle word over and over
  (0x2D4F9A63, which differs from all of its rotations). The pattern starts at a
  chosen device bit. Single bits, given in pattern or device bit numbers, and
  ranges of pattern bits can be inverted.
- Patterns. Random words, random words with a masked 4-bit counter field (the
  device sends the counter there), random words behind a masked idle prefix, an
  eight-word pattern that the device repeats, and the idle word itself repeated.
- Pattern source. One per channel on lclk_out, with its own ``feed_valid``. A slice
  is held until taken. Random gaps can be switched on after the first eight
  words, and a source can pause before a given word or stop after a given count.
- AHB-Lite master on hclk_out, with ``hready`` tied to ``hreadyout``. It overlaps a
  new address phase with the data phase that ends, checks that ERROR takes two
  cycles, and gives up an access when ``hresetn`` falls.
- Wait states, every access. The master counts the wait states of each access
  and holds them to the access timing of the interface, with the extra wait
  states behind a channel write, a ``LOG_CTRL`` write and a fail log read. It
  leaves out an access within 64 wclk cycles of ``div_rst_n``, ``lrst_n`` or
  ``hresetn``, and the fail log accesses that the interface does not time. Each
  run prints how many accesses of each kind were checked.
- Monitors, every cycle. lclk_out and hclk_out rise only with wclk, every second
  and fourth edge, and are low while wclk is low. ``flag_pass`` and ``flag_fail``
  are never high together, ``flag_fail`` rises only on a channel that the run lets
  fail and falls only on a restart, ``flag_lock`` stays up once a run holds it, and
  ``flag_pass`` never rises before the device has sent the last pattern bit.
  ``flag_lock`` never rises within 67 lclk cycles of the last edge at which the
  loops could be in reset, because the reset lock level is 64 pairs and the reset
  reaches the loop three edges after the port.
- Divider reset, every cycle. Edge 0 is the wclk edge that samples ``div_rst_n``
  low, and a pulse shorter than three wclk cycles counts as three. No divided
  edge comes from edge 2 until the release. ``feed_ready`` and ``hreadyout`` are
  low after edge 1, and stay low until two edges of their own clock have passed
  after the release. The other port checks under reset are listed with the resets
  run below.
- The registers start unknown at power-on, so the clock shape is judged once
  ``div_rst_n`` has stopped the clocks, and the flags once ``lrst_n`` has cleared
  them.
- A watchdog ends every run after a run-specific number of lclk cycles.

Offset checks
-------------

Received bit 0 is the first bit delivered after lock and eight expected words, and
the bench cannot see it. We find it within each run instead of taking it from the
reference model.

- Calibration. All four channels are restarted together and compare the repeated
  idle word, 96 words long, so every channel aligns in the first block whatever
  its bit 0 is. One device bit, placed 1,500 bits after the device position at the
  feed release, is inverted. Its fail record gives the expected bit index, and the
  index plus the bit's place in the half-word plus ``ALIGN_OFFSET`` is its distance
  from bit 0. All four channels must give the same bit 0, the same one-bit record
  in one cycle, and ``SLIPS`` of zero.
- Absolute checks. At 0 ppm the device moves exactly 16 bits an lclk cycle, so a
  later start whose feed is released n cycles after the calibration's has bit 0
  16n bits later (less 16 bits for each word that a pattern shorter than eight
  words lacks). The bench places each pattern at that bit plus the target offset
  and expects ``ALIGN_OFFSET`` to equal the target.
- Relative checks. Channels released in the same cycle share bit 0, so every
  channel of a start must miss its target by the same amount. A run reports both
  checks, which separates a fault in the search from a wrong bit 0.
- Beyond the first block. The bits between one block and the next are never
  examined (see the alignment section of the specification), so a single copy of
  a pattern outside the first block may never be found. The device therefore
  repeats an eight-word pattern from offset 40 (and 53), and ``ALIGN_OFFSET`` must
  equal the offset modulo 256 bits, at or above it, with no fail.

Search model
------------

At 0 ppm with a known bit 0, the bench repeats the alignment search bit by bit as
the alignment section of the specification times it. Blocks of 43 candidates
judge groups of 16 received bits with the care bits and ``MIN_CARE``. The
decision on group m acts when 16 (m + 4) bits of the block have been consumed, and
a block that loses every candidate is followed by one that starts 112 bits after
its group m, or 43 bits after its own start if that is later. The model gives
``ALIGN_OFFSET`` exactly, also beyond the first block, and the first compared
half-word h, so a finished pattern of W words must show ``COMPARED_BITS`` of
16 (2W - h). Every targeted start without feed gaps or pauses is checked this way.

Fail log order
--------------

The records of one channel must appear in the log in their own order, with rising
indexes and stamps that never fall. Across channels the log follows the
round-robin, and only the stamps give the order in time. We check the one rule
that the round-robin sets whatever the queues hold: while a record waits in its
queue, the writer serves every other channel at most once before it. A record
stamped no earlier than the waiting one entered its queue after it, so it was
written while that record waited. The bench looks back from each record to the
previous record of its channel and fails when another channel appears twice among
the records stamped at or after it.

Records that fail in one cycle carry one stamp and follow each other in channel
order, from the channel after the last one served. A log clear changes only
``LOG_COUNT`` and ``LOG_LOST``, so a group that follows the calibration's four
records starts at the channel that the calibration's group started with.

Runs
----

The twelve runs take about 11 s of simulation in all (Verilator, one thread,
sign-off's figure).

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - What it checks
     - Covers
   * - ``test=workload``
     - Calibration, then random patterns of 1,300 words on all four channels at
       1.4 Gb/s with the feed at full rate, aligned at 42, 2, 19 and 35.
       ``COMPARED_BITS`` is read twice, 2,100 lclk cycles apart, with the same
       access, and the lowest rate over the channels is printed as
       ``FIGURE compared_bits_per_cycle``, which must be at least 16. Channel 3
       runs 1,000 ppm fast for 600 cycles in between, which the elastic buffer
       absorbs, and ``SLIPS`` must show cycles of 17 bits. Pass, zero fails,
       offsets and the search model. This run gives the activity for power.
     - Throughput requirement
   * - ``test=ssc``
     - Down-spread of 5,000 ppm at 30 and 33 kHz, with +300 ppm (nominal rate
       lowered so the peak is 16 UI a cycle) and -300 ppm, one profile a channel,
       two with 0.06 UI jitter and two with 25% feed gaps, 3,200 words (6,400
       cycles, one SSC period or more). Lock is held, pass with zero fails and no
       ``OVERFLOW`` or ``UNDERFLOW``, and ``SLIPS`` shows cycles of 15 bits.
       ``FREQ`` is read seven times a channel, sign-extended and within 1,000
       (about 480 ppm) of 64 x (16 / r - 1) x 2^15 for the rate r at that moment.
     - SSC tracking requirement, R6
   * - ``test=range``
     - 50,400 lclk cycles of compare at the top of the range: 16 UI a cycle with
       SSC off, the same with 0.08 UI jitter, and 33 kHz SSC at +300 ppm. Each
       passes with at least 800,000 compared bits and no ``OVERFLOW``,
       ``UNDERFLOW`` or fail. Channel 2 runs above the range (+3,000 ppm, SSC
       off) and must set ``OVERFLOW`` 280 to 720 lclk cycles after the start of
       its search, set ``flag_fail`` and not pass. The level climbs 0.048 bits a
       cycle, so the first overflow needs 17 bits of growth from the 32 bits
       left after a cycle without output (333 cycles) and at most 33 from an
       empty buffer (688 cycles), with margin for polling.
     - R6
   * - ``test=align``
     - Calibration, then two starts. First: a masked 4-bit counter field at 13, a
       masked 4-word idle prefix at 13, random data at 0 with ``MIN_CARE`` 0 and
       at 42 with ``MIN_CARE`` 255. Second: the repeated pattern at 53 (channel 0,
       which must go beyond the first block) and 40, a counter field at 30 and a
       2-word prefix at 16. Every channel aligns, passes and has zero fails, and
       the search model gives every offset (309 for the pattern repeated from 53)
       and ``COMPARED_BITS``. Then three starts of random words with one cared
       bit in every 16 (expected bit 5 of each half-word) and ``MIN_CARE`` 20, in
       which every channel aligns at 5, 35 and 42 in turn, checked the same way.
       Last, three starts on a word of period 16 (0x9A639A63) with 60% of the
       comparator words invalid. Each must align at 15 and compare 64 words with
       ``FAIL_BITS`` 0 (``UNDERFLOW`` is expected).
     - R7, alignment search, start-of-compare drop
   * - ``test=fails``
     - Calibration (four records in one cycle, round-robin order, one stamp),
       then random patterns with planted bit errors: half-word 125 fails on all
       four channels in one cycle, channel 1 then fails every other half-word for
       40 half-words while the bench reads all four words of the log records.
       Exact ``FAIL_BITS`` and ``FAIL_CYCLES``, ``LOG_COUNT``, every record's
       index, bits, care and channel, the log order (the half-word 125 group with
       one stamp, in channel order from the calibration group's first channel,
       and the rules above for every record), reads among log writes returning
       zero or the record, a record at ``LOG_COUNT`` reading zero, ``CAP_DATA``
       before the stop giving ERROR and zero, and the capture buffer around the
       first fail read back to back (``FIRST``, ``NEXT``, every entry,
       ``CAP_ADDR`` after the reads). Every ``CAP_DATA`` read after the stop
       takes 5 wait states, and the first of each channel, two cycles behind
       the ``CAP_ADDR`` write, takes 8. A log read, a ``LOG_COUNT`` read and a
       ``LOG_CTRL`` write right behind a posted clear see the cleared log.
     - Fail log and capture order, S6 (CAP_DATA)
   * - ``test=burst``
     - Every half-word of all four channels fails in all 16 bits, 250 half-words
       and then 1,100 (over 1,000 lclk cycles). ``FAIL_BITS`` and ``FAIL_CYCLES``
       exact, no ``OVERFLOW`` or ``UNDERFLOW`` (the compare never waits),
       ``LOST_RECORDS`` above zero with ``STATUS.LOST``, and records logged plus
       ``LOG_LOST`` plus ``LOST_RECORDS`` equal the failing half-words. The log
       stops at 512 with ``GSTATUS`` bit 16. The first 48 and the last 8
       records of the first burst follow the log order rules, with all four
       queues backlogged. A cleared and disabled log then counts a record in
       ``LOG_LOST``.
     - S4
   * - ``test=dead``
     - Channel 2 sends a constant word for 5,000 lclk cycles (no lock, no search),
       then an idle word that never matches for 5,000 cycles of search, then an
       eight-word pattern that it expects, and aligns. Its buffer is full during
       the search, so 509 to 515 slices are taken with ``feed_ready`` low, and no
       slice may be lost, which a compare of 1,200 cycles past the held words
       shows. Channel 1's source holds its valid low for 2,000 cycles, with its
       ready high throughout. Channels 0, 1 and 3 pass with all 3,000 slices
       taken and no ``STARVE``, ``UNDERFLOW`` or ``OVERFLOW``. Channel 2 then
       times out (``ALIGN_TIMEOUT`` 1,500) with 30% of its words invalid and
       ``UNDERFLOW``, and keeps its ready high for 300 cycles while it discards
       slices. Random samples then drop its lock. Rates ramped at the slope of
       33 kHz SSC beyond 16.25 UI a cycle (channel 0) and below 15.75 (channel 2)
       hold ``FREQ`` at 0xFFFF8000 and 0x00007FFF. Channel 2 then aligns on
       the repeated idle word with 30% of its words invalid and ``UNDERFLOW``.
       Then channel 0 searches on a word that never matches while its source
       pauses for 60 cycles before word 508, so that its buffer holds 508 words
       with none in flight. It takes 509 to 515 slices, and once it aligns on
       the eight-word pattern a compare of 1,200 cycles past the held words
       shows that no slice was lost. Last, the lowered time-out and the status
       reads around a time-out (below).
     - R8, S1, S2, feed throttle at 508 words, R76, R78
   * - ``test=pattern``
     - Register reset values (``LOOP_CFG`` 0x002A0022 included), field widths,
       ``LOOP_CFG`` written and read, ``CAP_ADDR`` kept across writes to other
       registers, ``SCRATCH``, ERROR for a byte, a halfword, an unmapped and a
       read-only access, a write with no wait state and one right behind it, and
       17 accesses back to back that pair every kind of access (global, channel,
       log, ERROR) with every other. ``FREQ`` within 600 of zero at 16 UI a cycle
       and ``PHASE`` bits 31:16 zero. Calibration, then: an error in the last
       pattern bit fails, an error in the bit after the pattern does not, a
       source that stops after 60 of 100 words gives ``STARVE`` with its missing
       half-words counted, a 4-word pattern passes, ``PATTERN_WORDS`` of zero
       never ends and counts 16 bits a cycle, an error in the last half-word
       fails, a source with 40% gaps passes, a disabled channel takes a slice
       every cycle, and a source that pauses 150 cycles starves and then has a
       planted error found at its own index. The stop sweeps, the length
       raise sweep and the search beyond the pattern follow (below). Last,
       every device sends a constant line with one edge at each of the 32
       samples in turn. One edge is an error of one vote whatever the phase,
       so ``FREQ`` must move by exactly 8 for each (the locked integral gain
       of the reset ``LOOP_CFG``), with lock held.
     - S5, register map, edge votes one by one, R77, R79, R82
   * - ``test=resets``
     - Each reset alone in mid-traffic, on the repeated idle word. ``hresetn``
       during a register read: the first access after it (in the first cycle)
       reads its own register's reset value, every ``CTRL`` is 0 and every ready
       high. ``lrst_n`` one cycle after a fail log read is accepted, and a
       ``CAP_DATA`` and a log read during it: ERROR each, ``feed_ready`` low from
       the third lclk edge and flags low from the fifth, ``TIMESTAMP`` under 24
       and ``LOG_COUNT`` 0 at the first read after it, and ``CTRL`` kept. The
       source offers word 0 from the start of the reset. ``wrst_n`` for 8 wclk
       cycles: lock held, ``UNDERFLOW`` and ``flag_fail``, and a register read
       served. ``div_rst_n`` for 12 wclk cycles and for one wclk cycle at each of
       the four wclk phases of hclk, and for two cycles, under the divider reset
       monitor above, with an ID read in the first cycle after (after edge 2 for
       the short pulses, because a transfer taken at edge 1 is lost). The same monitor holds at
       power-on, where ``div_rst_n`` is low from time zero. Every reset is
       followed by a restart that aligns with zero fails. Last, the one-cycle
       ``hresetn`` and ``lrst_n`` tests (below).
     - R3, R4 (clock shape only), S3, S6, reset requirement, R74, R75
   * - ``test=offsets``
     - Calibration, then 43 starts of 24-word random patterns, with
       ``MIN_CARE`` 32 or 200, in which channel n aligns at offset
       (s + 11 n) modulo 43 in start s, so every channel aligns once at every
       offset of the first block. Each start passes with zero fails, and the
       search model gives ``ALIGN_OFFSET`` and ``COMPARED_BITS``.
     - Alignment search, every candidate
   * - ``test=select``, ``test=select_resets``
     - The channel select bits of ``LOG_CTRL``, in traffic and under each
       reset (Channel select, below)
     - Channel select, R43 to R45, R48, R49

One-cycle resets and writes around a change of state
----------------------------------------------------

A domain reset may be low at one edge of its clock only, and every control
register may be written at any time. Six tests drive such cases at the ports,
each as a phase of an existing run, because sign-off takes twelve runs at most.

A sweep over the cycles around an event must step by one lclk cycle, but AHB
writes fall on hclk edges, two lclk cycles apart. The bench therefore places
the event and keeps the writes on a fixed schedule. A planted bit error moves
by one half-word, a pattern length by one word (two cycles) and a pattern start
by 16 bits (one cycle), and at 0 ppm each half-word follows the device by a
fixed delay. In a start, channel n is written 10n lclk cycles after channel 0,
each from an idle register bus, so the four channels take four steps of the
sweep. The step is counted as the end of the write's data phase less the cycle
in which the device has sent the half-word.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Test
     - Run
     - What it checks
   * - One-cycle ``hresetn``
     - ``test=resets``
     - ``hresetn`` is low at one hclk edge H0, changed at each of the four wclk
       phases of hclk, and an access is presented in the cycle that ends at
       H1: a read of fail log record 3 word 1, a read of channel 2
       ``FAIL_BITS``, a write of ``SCRATCH`` and a write of channel 1
       ``MIN_CARE``, 16 pulses in all. Each address phase must be taken at H4
       exactly and answered OKAY with its own wait states (3, 3, 0 and 0). The
       reads return the values read before the pulses, and the writes read
       back.
   * - One-cycle ``lrst_n``
     - ``test=resets``
     - After a calibration, four starts of a 200-word pattern at offsets 28,
       30, 32 and 34. In mid-compare ``lrst_n`` is low at one lclk edge X,
       changed at each of the four wclk phases of hclk. The source offers word
       0 of the same pattern from the cycle that ends at X + 1 and then pauses
       for 200 cycles before word 1, so that the loops lock again and received
       bit 0 follows from the calibration. ``feed_ready`` must be low at X + 1
       to X + 3 and high at X + 4, word 0 must be taken at X + 4, and every
       channel must align at its target, pass, and show the search model's
       ``COMPARED_BITS``. For a channel that loses word 0 the pattern lies
       16 bits further on, outside the first block, so it never aligns.
   * - Lowered time-out
     - ``test=dead``
     - Four channels search a word that never matches, with ``ALIGN_TIMEOUT``
       60,000. After 200 or more search cycles, and 60 cycles apart,
       ``ALIGN_TIMEOUT`` is written to 50, 0, 1 and 120. ``STATUS`` must read
       0x003 before each write, ``flag_fail`` must rise within 16 lclk edges
       of the end of its data phase, and ``STATUS`` must then read 0x061.
   * - Status reads around a time-out
     - ``test=dead``
     - Eight rounds, in which channel n times out after 40 + 40n + r cycles of
       search in round r. ``STATUS`` of each channel is read back to back,
       one read every eight lclk cycles, from before its time-out until a read
       that begins after ``flag_fail`` has risen, so the eight rounds sample
       every cycle around each time-out. The reads must show 0x003 and then
       0x061, and 0x001 only before the search begins.
   * - Stop sweep, failing half-word
     - ``test=pattern``
     - Five starts of 100-word patterns with ``CAP_POST`` 0 and one planted
       bit error in a half-word between 103 and 146. ``CTRL`` is written to 0
       from 10 cycles before to 9 after that half-word is sent. The half-word
       counts as compared when ``COMPARED_BITS``, from the search model's first
       half-word, reaches it. ``FAIL_BITS``, ``FAIL_CYCLES``, the fail record,
       ``STATUS.FAIL``, ``CAP_STOPPED``, ``CAP_STATUS``, the capture entry,
       ``flag_fail`` and the ``GSTATUS`` fail bit must all agree with that.
   * - Stop sweep, last half-word
     - ``test=pattern``
     - The same around the last half-word of patterns of 52 to 73 words,
       without an error. ``DONE``, ``PASS``, ``CAP_STOPPED``, ``flag_pass``
       and the ``GSTATUS`` pass bit must agree with whether the last
       half-word was compared, and ``CAP_STATUS.NEXT`` with
       ``COMPARED_BITS``.
   * - Length raise sweep
     - ``test=pattern``
     - Seven starts with 400 words fed at the start and ``PATTERN_WORDS`` of
       60 to 85, raised by 20 words from 24 cycles before to 3 after the old
       last half-word is sent. Every channel must end with ``STATUS`` 0x81D,
       ``flag_pass``, ``FAIL_BITS`` 0 and the ``COMPARED_BITS`` of the old or
       the new end.

Each stop sweep must see at least four stops on each side of the cycle from
which the half-word counts, and the length raise sweep at least 20 writes in a
row that run on to the new end before the first that ends at the old one. A
sweep that misses the event therefore fails. The lowered time-out must act
within 16 lclk edges of the write, a looser bound than the five edges after
which the interface note uses a written value (Register writes during traffic).

Results
~~~~~~~

Sign-off (``--only lock,design,bench``) ran the twelve runs on the RTL of
release 1.7 and on that of release 1.6 with this bench. The run record of the
release 1.7 bench gives the lines from the logs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Test
     - Release 1.7
     - Release 1.6
   * - One-cycle ``hresetn``
     - pass, every access taken at H4
     - fails, every access taken at H1 and reset in its data phase
   * - One-cycle ``lrst_n``
     - pass, word 0 taken at X + 4, every offset on target
     - fails, word 0 taken at X + 1 and lost, no channel aligns
   * - Lowered time-out
     - pass, ``flag_fail`` 8 lclk edges after the write
     - fails, still searching
   * - Status reads around a time-out
     - pass, 185 reads
     - fails, 0x001 in round 5 on all four channels
   * - Stop sweep, failing half-word
     - pass, counted from step 0
     - fails at step 0, ``FAIL`` clear with the half-word counted
   * - Stop sweep, last half-word
     - pass, counted from step 0
     - fails at step 0, no ``DONE`` or ``PASS`` with the half-word counted
   * - Length raise sweep
     - pass, old end from step 0, 24 steps before it on the new end
     - fails at steps -3 to -1, ``STATUS`` 0xA2D

These tests leave some cases out. The one-cycle ``lrst_n`` test pauses the
source before word 1 and offers the running pattern's data again, so an
expected buffer left uncleared by the reset would not be caught, and words 1 to
7 following word 0 at once are not run. The lowered time-out test allows
``flag_fail`` 16 lclk edges after the write, a bound of the bench's own, since
the interface gives none. The stop sweeps check that the counters, record,
status and flags agree and that the sweep crosses the landing cycle, not the
exact cycle of the stop. Each test runs at 0 ppm with one seed.

The first RTL of release 1.7 failed ``test=resets`` on a check that is older
than these tests. After each one-cycle ``lrst_n``, ``flag_lock`` read high, low,
high and low at edges X + 1 to X + 4, and the flag monitor reported the rise at
X + 3 as a lock within 67 cycles of a loop reset. Release 1.6 shows the same.
The feed slice now clears its flags for one more edge, the flag monitor sees
no early rise, and the run passes. The interface (Resets) states that the
flags are low from edge 3; the bench checks only that they do not rise again,
not the edge at which they fall.

Search beyond the pattern
-------------------------

The source may send slices past the end of the pattern, and ``PATTERN_WORDS``
may be written while a search runs. An expected half-word that lies beyond
``PATTERN_WORDS`` when the search reads it carries no care bits, even when the
buffer holds it (alignment note, Alignment search). Two cases check this rule
at the end of ``test=pattern``, after the length raise sweep. Every fed word is
random with all 32 bits cared, and the device sends every fed word, so the
words beyond the end match at the true offset. A search that counts them
aligns there, and one that keeps to the pattern must time out
(``ALIGN_TIMEOUT`` 300).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it presents
   * - Words beyond a short pattern
     - Patterns of 1, 2, 3 and 1 words at offsets 13, 29, 42 and 0, each
       followed by 40 more words, with ``MIN_CARE`` 52, 84, 116 and 33. Each
       ``MIN_CARE`` lies above the pattern's cared bits, so no candidate can
       reach it.
   * - ``PATTERN_WORDS`` lowered as the search starts
     - 40 words fed with ``PATTERN_WORDS`` 40 and ``MIN_CARE`` 255, at offsets
       1, 14, 30 and 42. ``PATTERN_WORDS`` is written to 2 so that the new
       value acts in search cycles 1, 3, 5 and 7.

While the channels search, their ``STATUS`` is read in turn and must show
0x001, 0x003 and then 0x061 only, so ``ALIGNED`` is never seen. Each channel
must end with ``STATUS`` 0x061, ``flag_fail`` high, ``FAIL_BITS`` and
``COMPARED_BITS`` at zero, ``feed_ready`` high and every slice taken.
``flag_pass`` must never rise.

A few details set the timing:

- Below four words the wait before the search ends when the prefetch holds
  word 0, three cycles after its read, and not at the last word. The bench
  places those patterns from received bit 0 of a four-word pattern.
- In the second case channel n's source holds word 0 for 21 + 8n cycles, so
  its search starts 8n cycles after channel 0's, while the writes are 10
  cycles apart from an idle register bus.
- A time-out in search cycle 300 sets ``FAIL`` at the edge that ends that
  cycle, and ``flag_fail`` follows two edges later. The rise of ``flag_fail``
  therefore dates search cycle 0, and the bench checks that each write acted
  in search cycles 0 to 8. Later than that, a search that keeps to the
  pattern could count enough half-words read before the write to align, and
  the case would prove nothing.

Sign-off (``--only lock,design,bench``) ran the bench on the RTL of release 1.7
and on release 1.7 with the search bound mended in ``chan_aligner``. The run
record of the release 1.8 bench gives the lines from the logs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Release 1.7
     - Mended aligner
   * - Words beyond a short pattern
     - fails, every channel aligns at its offset and shows ``STATUS`` 0x80D
     - pass, every search starts 9 cycles after the feed release and times
       out
   * - ``PATTERN_WORDS`` lowered as the search starts
     - fails, every channel aligns at its offset and shows ``STATUS`` 0x80D
     - pass, the writes act in search cycles 1, 3, 5 and 7

Results on the RTL as it stands
-------------------------------

Sign-off (``--only lock,design,bench``, Verilator 5.046) ran the bench on the
RTL of release 1.8. The times are CPU times of single runs, four run at once.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - CPU time
   * - ``test=workload``
     - pass, 16.0000 compared bits a cycle on every channel
     - 0.20 s
   * - ``test=ssc``
     - pass, ``FREQ`` at most 431 from the rate's value
     - 0.38 s
   * - ``test=range``
     - pass, ``OVERFLOW`` 500 cycles after the start of the search
     - 2.74 s
   * - ``test=align``
     - pass
     - 0.39 s
   * - ``test=fails``
     - pass
     - 0.37 s
   * - ``test=burst``
     - pass
     - 0.52 s
   * - ``test=dead``
     - pass, 510 slices taken by channel 0 with its buffer full
     - 1.12 s
   * - ``test=pattern``
     - pass
     - 1.18 s
   * - ``test=resets``
     - pass, after the flag mend (One-cycle resets and writes around a change
       of state, above)
     - 0.94 s
   * - ``test=offsets``
     - pass
     - 0.91 s

The ten runs take 8.7 s together, and sign-off gives 10.6 s for all twelve.
Calibration found bit 0 136 device bits after the device position at the feed
release in every run. The two channel select runs are reported under Channel
select.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control
logic, and runs every run of the bench on each. A mutant is caught when a run
fails or hangs. The partition's configuration mutates ``u_chan0`` alone,
because the partition is tested as ``dut.u_chan0``, and the top's configuration
mutates any instance.

The release 1.0 run left six survivors in the partition and four at the top. We
applied each by hand to a copy of the RTL, in the same instance, and ran the
bench on it. Each check below fails on its mutant and passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 6 36 22 28

   * - Level
     - Mutant
     - Change
     - Caught by
     - Seen on the mutant
   * - ``cdr_chan``
     - 14
     - ``chan_align_search``: bit 1 of candidate 5's care count stuck at 1
       after its first seven bits
     - ``test=align``, sparse care, start 0
     - ``COMPARED_BITS`` 1,376 against 1,168 from the search model
   * - ``cdr_chan``
     - 20
     - ``chan_align_search``: candidate 41 ignores a mismatch in received bit
       14 of a group
     - ``test=align``, sparse care, start 2
     - Candidate 41 taken at a true offset of 42, ``FAIL`` set
   * - ``cdr_chan``
     - 21
     - ``chan_align_search``: candidate 35 counts care bit 22 of the window
       as cared
     - ``test=align``, sparse care, start 1
     - ``COMPARED_BITS`` 1,344 against 1,168
   * - ``cdr_chan``
     - 100
     - ``chan_pattern_buf``: throttle case 01 read as 00, so the ready rises
       at 508 held words when no slice arrives
     - ``test=dead``, channel 0 pauses before word 508
     - 515 slices taken, 1,731 failing bits
   * - ``cdr_chan``
     - 103
     - ``chan_regs``: the capture buffer is read in every lclk cycle while
       capture has stopped, not once a request
     - ``test=fails``, wait states of the ``CAP_DATA`` reads
     - 13 ``CAP_DATA`` reads of channel 0 with 4 wait states against 5, the
       first with 7 against 8
   * - ``cdr_top``
     - 16
     - ``chan_front`` in ``u_chan1``: bit 0 of ``count_a`` of class 2 stuck
       at 0
     - ``test=pattern``, edge votes
     - ``FREQ`` unchanged by an edge at sample 2 of channel 1
   * - ``cdr_top``
     - 26
     - ``chan_elastic`` in ``u_chan0``: bit 3 of the pending skip stuck at 0
     - ``test=align``, empty buffer, start 0
     - ``FAIL_BITS`` 1,500
   * - ``cdr_top``
     - 109
     - ``chan_aligner`` in ``u_chan0``: search groups taken while a block
       restart is pending
     - ``test=align``, channel 0 at 53
     - ``ALIGN_OFFSET`` 661 against 309
   * - ``cdr_top``
     - 2
     - ``chan_compare`` in ``u_chan3``: bit 10 of the saturated
       ``COMPARED_BITS`` inverted
     - ``make counter-saturation``, not a bench run
     - ``COMPARED_BITS`` 0xFFFFFBFF after 2^28 half-words, then counting on

Channel 0 had never gone beyond the first search block, held a full buffer
during a search, or started a compare with fewer bits than its drop, which
left 100, 26 and 109. With every bit cared, each candidate counts 16 cared bits
a group, so a count that is off by one or two never moves the decision, and a
wrong candidate always fails on some other bit (14, 20 and 21). With one cared
bit in every 16 a count of 2 or 3 a group decides in a third or half of the
groups, and candidate 41 below a true offset of 42 is judged on received bit 14
alone.

Mutant 103 changes no data or response. The read before a request uses the same
``CAP_ADDR``, which changes only at a write or at the answer, and a read never
meets a capture write because both need capture stopped. Only the answer comes
one hclk cycle sooner. The interface gives the wait states of every register
read, and the bench holds every access to them.

Two survivors have no bench test.

- 8 (``cdr_chan``), ``chan_sampler``: bit 1 of the previous pair's last samples
  ``q`` stuck at 1. This changes no port or register. The sampler reads
  ``q[I]`` only when the phase wraps down, and I is then 2 or 3: with P at 0 or
  more, E x 2^(12-Gp) at -1 sample or more (E at least -32 and Gp at least 0)
  and F at -1 sample or more, T is never below -2 samples, so the new phase
  T + 4 is at least 2 samples. ``q[0]`` and ``q[1]`` therefore never reach
  ``bits``, and ``q`` feeds nothing else. Sign-off's proof did not finish
  within its time, so the check still counts it.
- 2 (``cdr_top``) needs 2^28 compared half-words, over 3 s of device time and
  several hours of the bench in Verilator. The unit check above counts
  ``chan_compare`` alone to saturation of ``COMPARED_BITS`` and ``FAIL_BITS``.
  It runs in CI and in ``make signoff``, but outside sign-off's mutant check,
  which still counts the mutant.

The record queues now write each entry through a clock gate of its own
(``u_gate`` in ``g_entry`` of ``top_fail_queue``) in place of a hold select. On
this RTL sign-off's check of the top draws a new set. With each entry in a
register of its own (commit d516cb0) it catches 28 of 30 and 20 of 20 in
control logic, proves three more equivalent to the RTL, and leaves two
survivors. Mutant 2 is the counter saturation bit above, drawn again.

.. list-table::
   :header-rows: 1
   :widths: 8 6 36 22 28

   * - Level
     - Mutant
     - Change
     - Caught by
     - Seen on the mutant
   * - ``cdr_top``
     - 18
     - ``clock_gate`` of entry 6 in ``u_queue0``: the clock input of the gate
       cell inverted
     - ``make record-queue``, not a bench run
     - Each head holds the record pushed before it (stamp 2 against 4)
   * - ``cdr_top``
     - 2
     - ``chan_compare`` in ``u_chan3``: bit 10 of the saturated
       ``COMPARED_BITS`` inverted
     - ``make counter-saturation``
     - As before

In mutant 18 the entry is written at the falling edge, with the enable and the
data that stand in the first half of the cycle. The partitions and the
timestamp change just after the rising edge, so in the bench that falling edge
writes the next record into its own entry half a cycle early, with the values
that the rising edge would have taken, and before ``record_valid`` can show it.
The unit harness changes every input just after the falling edge, which the
queue allows because it samples its inputs at the rising edge. The falling edge
then writes the record of the previous push into the next entry.

While the entries were still written as one array, which sign-off read as a
memory, its check could not try its proof and counted three more survivors
(26 of 30 and 19 of 20). They change no port or register, and the check now
proves each equivalent. Sign-off names the mutated input but not which of the
parallel cells takes it, and we read that from its mutated netlist.

- 1 (``cdr_top``), ``chan_elastic`` in ``u_chan1``: bit 4 of ``remaining``
  stuck at 0 in one comparison of ``keep_mask``, that of bit 38. Against 38 the
  stuck bit changes the result only when ``remaining`` is 48. An enabled buffer
  that holds 48 bits always delivers a group or drops bits, so at least 16 are
  consumed and ``remaining`` is at most 32. It reaches 48 only in a cycle with
  ``enable`` low, and that edge clears the level. The cleared bit 38 then lies
  above the level and is overwritten before it can be delivered.
- 15 (``cdr_top``), ``chan_sampler`` in ``u_chan3``: ``sample_data[54]``
  inverted at one pick select. Each bit k of ``picked`` has a select of its own
  over all 64 samples, addressed by 4k + I. The mutated select is that of bit 9,
  whose address runs from 36 to 39, so it never takes sample 54. Sample 54
  reaches ``bits`` only through bit 13 at I = 2, whose select is intact.
- 99 (``cdr_top``, control), ``chan_aligner`` in ``u_chan3``: bit 2 of
  ``IDLE`` inverted where ``run`` low sets the state, so the state goes to
  finished (4) in place of idle (0). The state is read only as wait, search and
  compare, and idle and finished act alike (see the alignment section, Channel
  sequence). The edge that sets it also clears ``run_q``, so the next edge with
  ``run`` high is a start, which sets wait in both.

.. list-table:: Mutant scores
   :header-rows: 1

   * - Level
     - Run
     - All modules
     - Control logic
   * - ``cdr_chan``
     - release 1.0
     - 86.7% (26 of 30)
     - 90% (18 of 20)
   * - ``cdr_chan``
     - with the checks above
     - 96.7% (29 of 30)
     - 100% (20 of 20)
   * - ``cdr_top``
     - release 1.0
     - 90% (27 of 30)
     - 95% (19 of 20)
   * - ``cdr_top``
     - with the checks above
     - 96.7% (29 of 30)
     - 100% (20 of 20)
   * - ``cdr_top``
     - entry gates written as one array, sign-off's check
     - 86.7% (26 of 30)
     - 95% (19 of 20)
   * - ``cdr_top``
     - entry gates, sign-off's check (three more proved equivalent)
     - 93.3% (28 of 30)
     - 100% (20 of 20)
   * - ``cdr_top``
     - entry gates, with the unit checks
     - 100% (30 of 30)
     - 100% (20 of 20)

On the entry gates, the unit checks catch 18 and 2.

Reset simulation
----------------

The reset simulation runs ``cdr_top`` in four states with every register starting
unknown. The memories use the kit's functional models and the clock gate uses the
kit's cell model. wclk runs at 175 MHz, and every input other than the clocks and
resets is held at a constant value, with every channel disabled and the bus idle.
Each case is a run of its own from time zero, and ``make fourstate`` starts them
all.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Resets
   * - ``together``
     - All four resets low from time zero and released at one edge
   * - ``order0`` to ``order23``
     - Released one at a time in each of the 24 orders, 3 to 6 wclk cycles apart
   * - ``div_pulse``
     - After a normal release, ``div_rst_n`` alone low for 7 wclk cycles, once
       at each phase of the divider
   * - ``div_single``
     - As ``div_pulse``, for one wclk cycle

Every case checks the following.

- ``lclk_out`` and ``hclk_out`` rise only at a wclk rising edge and are low while
  wclk is low, and every ``hclk_out`` edge is an ``lclk_out`` edge.
- No ``lclk_out`` period is shorter than two wclk periods and no ``hclk_out``
  period shorter than four, and after the resets they are exactly two and four.
- The divided clocks are low from the third wclk edge after ``div_rst_n`` is
  sampled low, and first rise at the fourth wclk edge after the release, the
  third after the first edge that samples ``div_rst_n`` high. The first rule is
  one edge looser than the interface, whose last divided edge is edge 1.
- ``feed_ready`` and ``hreadyout`` are a known low from the second wclk edge after
  ``div_rst_n`` is sampled low until the fourth edge of their own clock after its
  release. They are low at the second edge of their clock after ``lrst_n`` or
  ``hresetn`` is sampled low, and the flags are low after that edge.
- From 48 wclk cycles after the last release, no flag, ``feed_ready``,
  ``hreadyout``, ``hresp``, ``lclk_out`` or ``hclk_out`` is unknown, and
  ``feed_ready`` and ``hreadyout`` are high.

Note that four-state simulation treats the unknown clock pulses of the first two
wclk cycles as rising edges. The check that every register sees two clean reset
edges therefore rests on the reset hold after ``div_rst_n`` is released.

Loop latency
------------

The requirements fix the loop latency. A word registered at the partition pin
must reach the sample phase that it updates within 6 lclk cycles, and the phase
update itself, from the summed votes to the new phase, takes exactly one lclk
cycle. ``make loop-latency`` measures both on ``cdr_chan`` in Verilator
(tests/unit/latency/latency_tb.sv), with the kit's SRAM models and every register
starting at a random value.

The bench raises lclk and hclk with every second and fourth wclk edge. After a
reset of the word and loop domains it sends valid words without edges until the
phase and the vote sums have held for 16 wclk cycles. It then sends one step word
(0x0000FFFF) between zero words. Its two edges both fall in phase class 0, so the
phase error is two votes and the phase must move. The step is sent once as the
early word of a pair and once as the late word. The bench counts wclk edges from
the edge that samples the step at ``cmp_data`` to the first change of each of
these registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Signal
     - Use
   * - Pin register
     - ``chan_front``
     - ``pin_data``
     - Must hold the step right after the sampling edge
   * - Vote pair sum
     - ``chan_loop``
     - ``adjacent[0:3]``
     - Start of the phase update
   * - Phase register
     - ``chan_loop``
     - ``phase``
     - End of both latencies

A case passes when the phase changes no more than 12 wclk edges (6 lclk cycles)
after the sampling edge, and exactly two wclk edges (one lclk cycle) after the
vote sums, which must change at an lclk edge. A case also fails when the pin
register does not hold the step, when the phase or the vote sums move before the
step, or when either has not changed 40 wclk cycles after it. The target passes
only on the bench's own pass line and exit status 0.

Two bad copies of the RTL show that each limit fails alone. Each target copies
the RTL to its own folder under build/latency, applies a patch from tests/cases
and runs the same bench. ``make loop-latency-bad`` runs both, and CI runs both
with the check on the RTL.

.. list-table::
   :header-rows: 1

   * - Target
     - Patch
     - Change in ``chan_loop``
     - Passes only when
   * - ``make loop-latency-bad-update``
     - latency_extra_stage.patch
     - The phase error is registered, one extra stage between the vote sums and
       the phase register
     - Both cases fail on the phase update, and on nothing else
   * - ``make loop-latency-bad-pin``
     - latency_vote_pipeline.patch
     - The class sums and the pair valid pass five lclk registers in front of the
       vote pair sum, and the phase update keeps its one cycle
     - Both cases fail on the pin-to-phase limit, and on nothing else

Five stages are the fewest that break the limit in both cases, because the late
word takes 2 lclk cycles on the RTL and four stages would bring it to exactly 6.

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - Pin to phase
     - Votes to phase
     - Result
   * - ``make loop-latency``
     - Early word
     - 2.5 lclk cycles (3 lclk edges)
     - 1 lclk cycle
     - Pass
   * - ``make loop-latency``
     - Late word
     - 2 lclk cycles (2 lclk edges)
     - 1 lclk cycle
     - Pass
   * - ``make loop-latency-bad-update``
     - Early word
     - 3.5 lclk cycles (4 lclk edges)
     - 2 lclk cycles
     - Fails, as it must
   * - ``make loop-latency-bad-update``
     - Late word
     - 3 lclk cycles (3 lclk edges)
     - 2 lclk cycles
     - Fails, as it must
   * - ``make loop-latency-bad-pin``
     - Early word
     - 7.5 lclk cycles (8 lclk edges)
     - 1 lclk cycle
     - Fails, as it must
   * - ``make loop-latency-bad-pin``
     - Late word
     - 7 lclk cycles (7 lclk edges)
     - 1 lclk cycle
     - Fails, as it must

The failing lines of the two bad copies are these.

.. code-block:: text

   FAIL votes to phase, early word: 2.0 lclk cycles, required 1
   FAIL votes to phase, late word: 2.0 lclk cycles, required 1

   FAIL pin to phase, early word: 7.5 lclk cycles (8 lclk edges), limit 6
   FAIL pin to phase, late word: 7.0 lclk cycles (7 lclk edges), limit 6

All runs used Verilator 5.046 with random start values (seed 1). The figures on
the RTL match the pipeline table of Clock and data recovery loop, section Pipeline
and latency.

Counter saturation
------------------

The counters saturate at their maximum, which no bench run can reach.
tests/unit/counters/saturate.py builds ``chan_compare`` alone in Verilator with a
small harness that compares one half-word a cycle, with all 16 cared bits
failing and the fail log throttle low. ``COMPARED_BITS`` and ``FAIL_BITS`` grow
by 16 a cycle, and after 2^28 half-words both must read 0xFFFFFFFF and hold
there, while ``FAIL_CYCLES`` and ``LOST_RECORDS`` count every half-word. The
values are checked every 2^20 cycles and in every cycle around the saturation.
The script passes only on the harness's pass line and exit status 0.

``make counter-saturation`` runs the script on the RTL. ``make
counter-saturation-bad`` runs it on a copy patched with
tests/cases/saturation_bit10.patch, which inverts bit 10 of the saturated
``COMPARED_BITS`` as mutant 2 of the top does. That target passes only when the
run exits with status 1, its first failing line is the one at the saturation,
and ``FAIL_CYCLES`` and ``LOST_RECORDS`` never fail. CI and ``make signoff`` run
both targets in one step with two make jobs.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make counter-saturation``
     - pass, every counter right after 268,435,519 half-words
   * - ``make counter-saturation-bad``
     - fails as it must, 64 failing checks from the saturation on

The two ran together (``make -j 2``, Verilator 5.046) in 76 s of wall time,
most of it in the 2^28 cycles. The first failing line of the bad copy is this.

.. code-block:: text

   FAIL after 268435456 half-words: COMPARED_BITS 0xfffffbff, FAIL_BITS 0xffffffff, expected 0xffffffff

Record queue
------------

The bench drives the record queues only from the partitions and the timestamp,
which change just after the rising edge. tests/unit/queue/records.py builds
``top_fail_queue`` alone in Verilator, with the clock gate's cell model, and a
harness that changes every input just after the falling edge and holds it
through the rising edge that samples it. It holds the queue's ``select`` input
at 1, so the channel stays selected, and the select itself is checked by the
testbench (Channel select, below). In seven phases of 2,000 cycles it
pushes records of random data stamped with the cycle number and takes them at
random rates. Five phases push only while a registered copy of ``fail_ready``
is high, as a partition does, and two ignore it, so the queue fills and drops.
Before every rising edge ``record_valid``, ``fail_ready`` and the head record
are compared with a model of the queue: eight records in order, each with the
stamp of the edge that took it, ``fail_ready`` high while at least four entries
will be free, and a record that arrives at a full queue dropped. The script
passes only on the harness's pass line and exit status 0.

``make record-queue`` runs the script on the RTL. ``make record-queue-bad`` runs
it on a copy patched with tests/cases/queue_gate_clock.patch, which inverts the
clock input of the gate cell in ``clock_gate`` for every entry, as mutant 18 of
the top does for entry 6. That target passes only when the run exits with
status 1 on the records, and ``record_valid`` and ``fail_ready`` never fail. CI
and ``make signoff`` run both targets in one step with two make jobs.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make record-queue``
     - pass, 4,256 records queued, 1,442 dropped at a full queue, 12,512 heads
       checked
   * - ``make record-queue-bad``
     - fails as it must, all 12,512 heads wrong

The figures are those of release 1.5's queue, with its ``select`` input, and
they equal those of release 1.3's queue, which had none. The first failing
lines of the bad copy are these. The stamp in the first line is the power-on
content of an entry, which differs from build to build.

.. code-block:: text

   FAIL cycle 3: record stamp 2725111638, fail_data 0xd9c7742d511c54a6ab, expected stamp 2, fail_data 0x48438d0a1789dadd8e
   FAIL cycle 5: record stamp 2, fail_data 0x48438d0a1789dadd8e, expected stamp 4, fail_data 0xac54b1e187cdc1d77f

On release 1.3's queue the two targets ran together (``make -j 2``, Verilator
5.046) in 20 s of wall time, most of it in building the models, and with entry
6 alone inverted, as drawn, the harness found 1,220 wrong heads. Release 1.4
kept release 1.3's queue in the RTL and ran the same harness and bad copy on
its patched queue as targets of their own, with the same results.

Scan shift simulation
---------------------

The scan shift simulation (tests/scan/scan_sim.py) runs a stitched netlist in
Verilator beside its own synthesized netlist, which serves as the reference. The
cells come from the kit's slow Liberty file, the clock gate from its cell model,
and the SRAMs are held quiet with every output low. Every clock port takes the
scan clock, ``test_mode`` is high, and every other input holds a random constant
(seed 1) that both netlists share. All chains are shifted at once.

1. Flush. Random bits, twice the longest chain in number, are shifted through,
   and each must reach ``scan_out`` after exactly the length of its chain.
2. Load. A random pattern is shifted in, with the last flop of every chain at 1,
   and the same pattern is written into the reference's flops.
3. Capture. ``scan_en`` falls and every ``scan_out`` must read 0. One clock edge
   at both netlists then captures the functional next state.
4. Unload. The chains are shifted out, and every bit must equal the value that
   the matching reference flop captured.

A run passes only on its pass line with no mismatch and exit status 0. A build
or run that fails, or a chain whose flops are missing from the reference, fails
it.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Chains
     - Flops
   * - ``make scan-chan``
     - Routed ``cdr_chan``
     - 0 to 3
     - 2,371
   * - ``make scan-top``
     - Routed ``cdr_top``, with the routed ``cdr_chan`` in ``u_chan0`` to
       ``u_chan3``
     - 0 to 19
     - 14,188

At the top, chains 16 to 19 are the top's own. Chain 4n+k runs from
``scan_in[4n+k]`` through the top's AND gate with ``scan_en``, through chain k of
``u_chan`` n between the partition's own port gates, and through the top's second
gate to ``scan_out[4n+k]``. Each instance's reference is the partition's
synthesized netlist with flop indices of its own, and the top's run fails unless
the chains cover every bit of ``scan_in``.

Each target has a spoiled copy that must fail. ``make scan-chan-bad`` swaps the
scan data inputs of two flops in the middle of chain 0 of the partition.
``make scan-top-bad`` makes the same swap in a copy of the partition's netlist
that is placed in ``u_chan2`` alone, which breaks chain 8 of the top. Each bad
target passes only when the run fails with mismatches on the broken chain.

.. list-table::
   :header-rows: 1

   * - Run
     - Mismatches
     - Result
   * - ``make scan-top``
     - 0. The capture changed 3,257 flops, and ``scan_out`` read 0 on all 20
       chains with ``scan_en`` low
     - Pass
   * - ``make scan-top-bad``
     - 1,124, of which 1,118 on chain 8 and 6 on chain 9 (the wrong load
       changes what ``u_chan2`` captures)
     - Fails, as it must

Both top runs used Verilator 5.046 on the routed netlists of a build of both
levels from commit c155e99. Each took about 5 minutes with 4 build jobs, almost
all of it in building the model.

Spare cells
-----------

scripts/check_spares.py reads a level's placed DEF with the kit's LEFs and the
flow's settings, and holds the placed spares to the specification (Spare
cells). It counts the groups of each region against the settings (36 in the
partition, two in the AHB fence, one in each feed and queue fence and 23 in the
strip), and each group's cells by kind. A fenced group must stand in its fence
and belong to it, and a strip group outside every fence, macro halo and the
band without rows. Every spare input must be tied to a tie cell of its own
group that drives at most eight loads, and every output must be open. Last, it
takes the greatest Manhattan distance from any function cell to the nearest
group that holds a flop, a gate and a repeater, against the reach (175 um in
the partition, 350 um at the top, where the feed fences' south band of
comparator port buffers is left out, since it gets no group). The check exits
1 on any failed item and 2 if it cannot read its inputs.

Each level's bad target removes one group from a copy of the placed DEF. The
partition loses the group nearest the core's centre, which must fail the count
and the reach, and the top loses ``feed1``, which must fail the count of that
fence.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make check-spares-chan``
     - pass, 396 spare cells in 36 groups, 108 tie nets with at most 8 loads,
       288 open outputs, farthest function cell 160.8 um from a group
   * - ``make check-spares-chan-bad``
     - fails as it must, ``core20`` missing and the farthest cell 262.3 um
       from a group
   * - ``make check-spares-top``
     - pass, 517 spare cells in 33 groups, farthest function cell 300.8 um
       from a group
   * - ``make check-spares-top-bad``
     - fails as it must, ``feed1`` missing and its fence without spares

These are the results on the placements of release 1.5's release build. The
check does not judge whether the spares can make a given change. The sizing
cases of the specification are argued from the group contents and the reach,
and no metal-only change has been laid out on release 1.5.

Abstracts against release 1.4
-----------------------------

scripts/compare_abstracts.py compares a level's hand-off LEF with the outline
and pins of release 1.4's, which stand in tests/cases (cdr_chan_pins_1p4.lef
and cdr_top_pins_1p4.lef, written by the same script's ``--dump`` from release
1.4's hand-off views). It compares the macro's class, size and origin, and each
pin's direction, use, layers and rectangles, and fails on any pin that is
missing, new or different. ``make compare-abstracts`` runs it on both levels.
``make compare-abstracts-bad`` moves the first pin rectangle of the
partition's LEF by one track (0.48 um) and passes only if the comparison fails.
Antenna figures are not compared, since the new layout changes them.

What is not covered
-------------------

- Absolute offsets rest on the calibration and on the bench's own search model,
  not on the reference model.
- The exact order of the log across backlogged channels depends on the cycle in
  which a record reaches the writer, which the interface leaves open. The bench
  checks the round-robin bound above, not a predicted order.
- A transfer taken at a divided edge at edge 1 of ``div_rst_n`` is lost, as the
  interface allows. The bench drops its own traffic at ``div_rst_n`` and does not
  check what such a transfer leaves behind.
- The edge votes are judged one by one only for a single edge in a constant
  line. Words with several edges are judged through lock, ``FREQ``, ``SLIPS``
  and the compared bits.
- The 32-bit counters would saturate only after 2^28 lclk cycles or more, which
  no bench run reaches. The unit check of ``chan_compare`` alone counts
  ``COMPARED_BITS`` and ``FAIL_BITS`` to saturation.
- The wait states of an access near a reset are checked only for an access
  presented in the first cycle after a one-cycle ``hresetn``. Those of a fail
  log access behind a held ``LOG_CTRL`` write are not checked, because the
  interface does not time them. The bench runs do not reach every case of the rules behind a channel
  write or a ``LOG_CTRL`` write. Each case was seen to hold on the RTL in a
  directed run of the bench that is not one of them.
- The search model covers starts at 0 ppm only. Runs with SSC, jitter, feed gaps
  or invalid words are judged by their results and status bits.
- Domain resets of two and three edges are not run, nor a one-cycle ``lrst_n``
  while ``flag_pass`` or ``flag_fail`` is high. After a one-cycle ``lrst_n``
  the source pauses before word 1, so that received bit 0 does not rest on the
  lock time, and words 1 to 7 following word 0 at once are not run.
- The stop sweeps and the length raise sweep run with the device at 0 ppm and
  the feed ahead of the compare. ``MIN_CARE`` and ``CAP_POST`` written around
  a change of state are not swept.
- The search beyond the pattern feeds words beyond the end that match the
  device, so it catches a search that counts their care bits but not one that
  only eliminates on them. Words beyond the end that mismatch are not fed.
  The landing of the ``PATTERN_WORDS`` writes is dated from the time-out, so
  it is checked only on a channel that times out.
- A drop larger than the bits that the elastic buffer holds is reached at the
  start of the compare, in the empty-buffer starts of ``test=align``, and not
  at the start of a search block. No ``CAP_DATA`` read reaches a partition while
  the answer to the previous one is still being withdrawn.
- Scan (``scan_en``, ``test_mode``) is held low in every run.
- The scan shift simulation has no delays, so shift timing, the lockup latches
  and the hold delays at the chain inputs rest on the timing in mode ``shift``.
  It captures one pattern with one set of input values and does not measure
  fault coverage. The SRAMs are held quiet, so no capture takes SRAM read data.
- The latency check measures one step from the reset phase with the reset
  ``LOOP_CFG``, on the RTL only, not on a netlist.
- The interface note's timings for register reads, ``CAP_DATA`` reads near the
  stop, the fail log read port, flags behind ``STATUS``, freed words, the
  comparator words that ``wrst_n`` makes invalid and ``TIMESTAMP`` after
  ``div_rst_n`` were given after the bench was written, and the bench was not
  changed for them. Two probe simulations without a verdict showed them on the
  RTL (``runs/doc_timing_1_7.rst``).


Channel select
--------------

The select bits 7:4 of ``LOG_CTRL``, one a channel, reset to 1 with
``hresetn``. Two runs of the bench, ``test=select`` and ``test=select_resets``,
check them through the ports alone, and sign-off runs them with the others on
the RTL and on the netlists.

Release 1.4 added the bits as an ECO and left release 1.3's testbench as it
was. The select runs, and the changes to the other runs below, stood in a
patched copy of the bench, which ran on the patched RTL. From release 1.5 that
bench is the testbench, and the RTL is the one that it ran on.

Select bits in the other runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of 0x01, 0x02 or 0x03 deselects every channel (R45), so every
``LOG_CTRL`` write of the bench carries bits 7:4 set (0xF1, 0xF2, 0xF3), and
each run keeps its intent. ``test=pattern`` expects the reset value 0xF1 and
reads it back after its writes. ``test=workload`` reads ``LOG_CTRL`` as 0xF1
after the calibration, so the throughput of 16 bits a cycle is measured with
every channel logged. Release 1.4 changed nothing else in the ten runs of
release 1.3.

Stamps and the governed cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench cannot see ``fail_valid``, so it reads the cycle in which a record
was presented from the record's stamp. It counts ``lclk_out`` edges and notes
L0, the first edge that samples ``lrst_n`` high. A record presented in the
cycle that begins at edge N then carries the stamp N - L0 - 1, and a
``TIMESTAMP`` read whose data phase ends at edge E returns E - L0 - 4. The
bench holds the first read after ``lrst_n`` to that figure exactly.

For a ``LOG_CTRL`` write the bench takes E, the edge that ends the data phase,
from its own master. Each record queue registers the select one lclk cycle
after the slave takes it at T, so a write without wait states governs from the
stamp of the cycle that begins at E + 1, and a held write from that of the
cycle that begins at E - 1.

A channel that fails in every half-word at 0 ppm, with no other channel
failing, presents a record in every cycle and is never throttled. Its records
must then carry every stamp outside the deselected windows and none inside
them, with the index 16 higher for each stamp. That checks the record in the
first governed cycle and the one in the cycle before, on both sides of each
window. Failing half-words are made by inverting a span of the device's idle
stream.

Runs
~~~~

The two runs start all four channels on the repeated idle word with
``PATTERN_WORDS`` 0, so the channels compare until they are stopped.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Covers
   * - ``test=select``
     - Reset value 0xF1. Writes of 0xFFFFFF5D, 0xA2, 0x03 and 0xF3 read back
       as 0x51, 0xA0, 0x01 and 0xF1. Channel 1 fails in every half-word and is
       deselected and selected again by writes without wait states and by
       writes held behind a fail log read (one wait state). Every stamp on
       both sides of both windows is checked, and ``LOG_COUNT`` must equal
       ``FAIL_CYCLES`` less the cycles in the windows, with ``LOG_LOST`` and
       ``LOST_RECORDS`` at zero. Channel 2 is then deselected and selected
       again by writes held behind a log clear (four wait states). The last
       record before and the first after must be stamped in cycles -2 and -1.
       Next, a probe burst of three half-words on all four channels gives
       their stamps, and a second burst is moved by a cycle where needed, so
       that a write which deselects every channel governs from exactly the
       cycle after its last record while some of its records are still
       queued. All must be logged, one stamp a cycle, in the round-robin
       order. Then all
       four channels fail in every half-word for 450 cycles, and each bit is
       cleared for 70 cycles and set again. No record of a deselected channel
       is stamped inside its window, the record of the first cycle after it
       is logged, and the other three are logged throughout. ``LOST_RECORDS``
       may grow by 40 at most while the queue drains and then stays still.
       The records dropped as deselected (``FAIL_CYCLES`` less those lost at
       the partition and those logged) lie between the window less 40 and the
       window. The records before the deselect run up to within 16 cycles of
       it, with no wider gap, so a queue that is flushed at the deselect
       fails. Last, the log is disabled with channels 0 and 2 selected, and
       ``LOG_LOST`` must count their failing half-words alone.
     - Channel select, R43, R44, R45, R49
   * - ``test=select_resets``
     - ``hresetn`` for 6 hclk cycles while channel 1 is deselected and fails
       in every half-word. Its records must be logged from the stamp of the
       cycle that begins one lclk cycle after H2, one a cycle until the
       channel stops, and none before. ``LOG_CTRL`` reads 0xF1 in the first cycle after the reset and
       again later. A second ``hresetn`` is followed in its first cycle by a
       write of 0xB3, which reads back as 0xB1 and clears the log. After a
       restart only channel 0's records are logged, while channel 2 also
       fails. ``lrst_n`` for 12 lclk cycles keeps 0xB1, clears ``LOG_COUNT``,
       and the first ``TIMESTAMP`` read must match the new L0 exactly. The
       first records of the restarted compare follow, with channel 2
       deselected, and ``LOG_COUNT`` must equal channel 0's ``FAIL_CYCLES``.
       ``wrst_n`` for 8 wclk cycles while channels 0 and 2 fail and only
       channel 0 is selected keeps the bits, and the log holds channel 0's
       failing half-words alone. ``div_rst_n`` for 12 wclk cycles leaves 0xF1
       at the first read after it.
     - Channel select under each reset, R48, reset requirement

Results
~~~~~~~

The results below are those of release 1.4, on its patched RTL and bench,
which release 1.5's RTL and testbench equal. Release 1.5's sign-off of the top
(top-signoff-32) ran the twelve runs again on the RTL, on its synthesized
netlist and on the routed netlist, four seeds each, and all passed (bench 15 of
15 items, gatesim 24 of 24), with line and branch coverage at 99.1% and 98.0%
and the mutants at 93.3% and 100%. Its draw left the same two survivors, and
again no mutant of the draw fell on the select logic. Sign-off ran the bench on that RTL
(``--only lock,design,bench``), in Verilator 5.046. All twelve runs passed, and
they took 18.6 s together. The sign-off run of release 1.4's ECO'd top
(select-signoff-2) ran them again on the RTL, on its synthesized netlist and on
the ECO'd netlist, four seeds each (bench 15 of 15 items, gatesim 24 of 24),
with line and branch coverage at 99.1% and 98.0% and the mutants at 93.3% and
100%, the same two survivors as in release 1.3 (Mutants above). No mutant of
that draw fell on the select logic, so the planted failure below stands in for
one.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - CPU time
   * - ``test=workload``
     - pass, 16.0000 compared bits a cycle with every channel selected
     - 0.52 s
   * - ``test=ssc`` to ``test=offsets``
     - pass, each as in release 1.3
     - 15.1 s together
   * - ``test=select``
     - pass, 18,461 lclk cycles
     - 1.99 s
   * - ``test=select_resets``
     - pass, 9,619 lclk cycles
     - 1.05 s

These figures come from the runs.

- Windows of 35 and 45 cycles on channel 1, each boundary on its exact stamp.
  ``LOG_COUNT`` 199 for 281 failing half-words less 82 in the windows.
- The write behind a clear governed from cycle -2. After that clear the log
  held 8 records, up to cycle -3.
- The burst had 15 records stamped in 5 cycles, and the deselect governed from
  the next cycle with at least 10 still queued.
- With every channel failing, ``LOST_RECORDS`` grew by 14 to 18 after each
  deselect and then held. Between 63 and 70 of the 70 cycles of each window were
  dropped as deselected. The last record before the deselect was 3 to 10 cycles
  earlier, and the widest gap was 10 to 12 cycles.
- After ``hresetn``, channel 1 logged 5 records from H2 on.
- The first ``TIMESTAMP`` read after ``lrst_n`` returned 1.

Since no mutant of sign-off's draw falls on the select logic, three select
mutants were applied by hand to scratch copies of release 1.5's RTL, with the
patches in tests/cases, and sign-off's bench check (``--only bench``) ran the
twelve runs on each. Every one was caught, and only the select runs failed.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Result
   * - select_push_ignored.patch
     - a record queue pushes whatever its ``select`` input
     - ``test=select`` failed with 213 errors, ``test=select_resets`` with 334
   * - select_reset_value.patch
     - the select bits reset to 0xE
     - ``test=select`` failed with 1 error (the reset value),
       ``test=select_resets`` with 3
   * - select_held_write.patch
     - a ``LOG_CTRL`` write held behind a fail log access keeps the old
       select bits
     - ``test=select`` failed with 50 errors; ``test=select_resets`` passed

These ran once, by hand, and are not part of CI or ``make signoff``.

In release 1.4 a wrong expectation was planted in a scratch copy of the patched
bench. The zero-wait window was moved one cycle late and the held window was
taken from E, as if the held write acted without its wait state.
``test=select`` then failed with six errors, on exactly the stamps at the
window boundaries and nowhere else.

.. code-block:: text

   ERROR select t=58278.9ns lclk=5093: select zero-wait and held writes ch1: no record stamped 824 while its channel was selected
   ERROR select t=58278.9ns lclk=5093: select zero-wait and held writes ch1: record stamped 860 logged while its channel was deselected
   ERROR select t=58278.9ns lclk=5093: select zero-wait and held writes ch1: no record stamped 904 while its channel was selected
   ERROR select t=58278.9ns lclk=5093: select zero-wait and held writes ch1: no record stamped 905 while its channel was selected
   ERROR select t=58278.9ns lclk=5093: select zero-wait and held writes ch1: record stamped 950 logged while its channel was deselected
   ERROR select t=58278.9ns lclk=5093: select zero-wait and held writes ch1: record stamped 951 logged while its channel was deselected
   BENCH FAIL (6 errors)

What is not covered
~~~~~~~~~~~~~~~~~~~

- A partition cannot present a record in the first lclk cycle after ``lrst_n``
  ends. Its channels start again and must lock (at least 64 pairs), take eight
  expected words and search first, so they aligned 113 cycles after L0. The
  run checks the first records of the restarted compare instead, with the
  channel deselected. The rule for that first cycle is checked only in the
  sense that the bits survive the reset.
- With every channel failing, the partition's throttle decides which cycles
  present a record, and the bench cannot see ``fail_valid``. The records held
  in a queue at the deselect are then judged by bounds (the gap before the
  window, growth of ``LOST_RECORDS``, the dropped count), not one by one. The
  burst case checks them exactly.
- A write in the first cycle after ``hresetn`` is judged by its read-back and
  by the later log, not by stamps, because ``hresetn`` has disabled every
  channel by then.
- How many records a channel presents from H2 until ``hresetn`` stops it is
  the partition's timing. The run asks for at least one, each stamp in turn
  from H2.
- After ``wrst_n`` and ``div_rst_n`` the bits are checked by reads and by the
  log's channels, not by stamps. The bench does not check ``TIMESTAMP``'s
  origin after ``div_rst_n``.
- Held writes are run with one and with four wait states, not with two or
  three. A full log with a deselected channel is not run. The disabled log
  stands in for it in ``LOG_LOST``.
- No mutant of release 1.4's sign-off draw fell on the select logic.

Release 1.6 select rule
-----------------------

Release 1.6 keeps the select on a ``LOG_CTRL`` write with bits 7:4 all zero.
The change stands as patches to the RTL and the testbench, so two checks run
on the patched copies.

Unit proof
~~~~~~~~~~

We check the load rule with a formal proof of the AHB slave alone
(``make unit-select``). The check applies the RTL patch to a copy of the RTL
and leaves the bus, the register bus and the fail log handshake free, with
``hready`` tied to ``hreadyout``. A reference model of the Channel select
rules predicts ``log_select``, ``log_enable`` and the ``LOG_CTRL`` read data in
every cycle. A write with bits 7:4 all zero keeps the select, and any other
write loads all four bits at T. The proof is unbounded and must pass, and a
cover run must reach every value of bits 7:4 with every value of bits 1:0,
with and without wait states, a write in the first cycle after reset, and
writes right behind other accesses. ``make unit-select-bad`` leaves bit 4 out
of the zero test and must fail on the select port. Release 1.5's RTL also
fails the proof, on a held write of 0x01. CI runs both targets.

Wait-state counts are not checked here, because the fail log handshake is
free. If ``rst_n`` falls in the cycle right after a held write's T,
``hreadyout`` is forced low and the ports cannot show whether T happened, so
the proof takes either value in that cycle.

Testbench
~~~~~~~~~

The testbench patch in ``eco/`` brings two expectations of ``test=select`` to
the release 1.6 rule and adds the checks of writes with bits 7:4 all zero. The
patch was written from the interface note by someone other than the RTL
patch's author. Sign-off takes twelve bench runs at most and the bench has
twelve, so these checks run at the end of ``test=select``, after its release
1.4 part. They also run alone with ``+test=select_zero``. They begin with
``hresetn`` in mid-traffic and start all four channels again on the repeated
idle word, so both ways give the same result.

Two expectations of ``test=select`` rested on release 1.5's rule:

- A write of 0x03 after 0xA2 read back as 0x01. The select is now kept, so it
  reads 0xA1.
- The burst case deselected every channel with 0x01 to show that records
  already queued are still written. With the log enabled no write can
  deselect every channel any more, and on release 1.6 the old write kept all
  four selected, so the case passed without a deselect. The second burst now
  runs on channels 1 to 3 and is followed by 0x11, which deselects all three.

No other run writes ``LOG_CTRL`` with bits 7:4 all zero.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Step
     - Writes
     - Checked
   * - Release 1.3 enable
     - 0x21, ``hresetn`` for 6 hclk cycles in mid-traffic, then 0x01
     - ``LOG_CTRL`` reads 0xF1 after the reset and after 0x01. Bursts of three
       or four failing half-words on every channel are all logged, each
       channel's records equal to its ``FAIL_CYCLES`` rise, in round-robin
       order, with ``LOG_LOST`` at zero
   * - Release 1.3 clear
     - 0x03 while channel 2 fails in every half-word
     - Reads 0xF1. Channel 2's records after the clear carry one stamp a
       cycle, from no later than the cycle that begins at E to the stamp
       given by its first record and ``FAIL_CYCLES``. Later bursts of
       channels 0, 1 and 3 are all logged
   * - One channel, then 0x03
     - 0x21, 0x03
     - Reads 0x21, ``LOG_COUNT`` is 0, and bursts on every channel log
       channel 1 alone
   * - First governed cycle
     - 0x00 and 0x01 without and with one wait state, then 0x01 twice with
       the log enabled, while channels 1 and 3 fail in every half-word and
       channel 1 alone is selected
     - Reads 0x20 or 0x21 after each. ``LOG_COUNT`` plus ``LOG_LOST`` equals
       channel 1's ``FAIL_CYCLES``, so every record entered its queue. Its
       stamps have exactly two gaps, which add up to ``LOG_LOST``, and for
       each 0x01 with the log enabled the records of the cycle that begins
       at T and of the first governed cycle are logged. Channel 3 is counted
       nowhere
   * - Log disabled
     - 0x53, 0x00, 0x02, then 0x03 with 0x01 right behind it (four wait
       states)
     - Reads 0x51, 0x50, 0x50 and 0x51. Under 0x00, ``LOG_LOST`` counts the
       failing half-words of channels 0 and 2 and ``LOG_COUNT`` stays 0.
       0x02 clears both. After 0x01 channels 0 and 2 alone are logged
   * - Zero write behind a select
     - 0x83 with 0x00 right behind it (four wait states), then 0x41 with 0x01
       right behind it
     - Reads 0x80 and 0x41. ``LOG_LOST`` counts channel 3's failing
       half-words, then channel 2 alone is logged and ``LOG_LOST`` keeps its
       value
   * - First cycle after ``hresetn``
     - 0x03
     - Reads 0xF1, and ``LOG_COUNT`` is 0

The interface times the select against the records but not bit 0. A record
finds the log disabled when the writer takes it, a cycle or more after it was
presented. On the patched RTL the gaps that 0x00 left began one cycle before
the governed cycle without a wait state and two cycles before it with one,
and ended one to three cycles early. In a scratch run, which the bench does
not keep, writes of 0x20 and 0x21 left the same gap on release 1.5's RTL as on
the patched RTL. The bench therefore allows each edge of a gap to lie up to
eight cycles before the cycle that begins at T, where the slave takes bit 0.
Release 1.7 registers the select in the queues, which moves the governed cycle
one lclk cycle later but not bit 0, so this bound stays at T.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - The twelve runs, sign-off ``--only bench``
     - patched
     - pass, 15 of 15 items, 19.4 s together
   * - ``test=select``
     - patched
     - pass, 31,929 lclk cycles, 3.37 s CPU
   * - ``test=select_zero`` alone
     - patched
     - pass, 13,609 lclk cycles, 1.29 s CPU
   * - ``test=select``
     - release 1.5
     - fail, 38 errors (the 0x03 read-back, then the zero-select checks)
   * - ``test=select_zero`` alone
     - release 1.5
     - fail, 37 errors: every read-back after a write with bits 7:4 zero
       shows no channel selected, and no record is logged or counted in
       ``LOG_LOST`` after it
   * - The other eleven runs
     - release 1.5
     - pass

What is not covered:

- The cycle at which bit 0 acts is judged within eight cycles, not exactly.
- For a zero-select write that changes bit 0, the record of the first
  governed cycle is judged by the count (every record entered its queue), not
  on its own.
- Zero-select writes were run with no wait state, one and four, not with two
  or three.
- The wait states of a zero-select write right behind a ``LOG_CTRL`` write
  without bit 1 are not timed, as the interface does not time them. That case
  is judged by the read-back and the log.

Release 1.7 select timing
-------------------------

Release 1.7 registers the select in each record queue, so a new value governs
records from one lclk cycle later than before (Channel select in the interface
note). Every expectation of ``test=select`` and ``test=select_resets`` that
rests on the governed cycle moved by that one cycle and stays exact:

- the windows of the zero-wait and held writes with channel 1 failing;
- the last and first records around the writes held behind a clear, now in
  cycles -2 and -1;
- the write that deselects channels 1 to 3 after the burst, which now governs
  from exactly the cycle after the burst's last record, where one cycle more
  was allowed before;
- the windows with every channel failing;
- the first record logged after ``hresetn``, from the cycle that begins one
  lclk cycle after H2;
- for each write of 0x01 with the log enabled, the records of the cycle that
  begins at T and of the first governed cycle.

The gaps that writes of 0x00 leave are still bounded from T, because bit 0 is
taken in the slave and did not move.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench before the change, release 1.7
     - Bench after the change, release 1.7
     - Bench after the change, release 1.6
   * - ``test=select``
     - fail, 57 errors
     - pass, 31,929 lclk cycles
     - fail, 67 errors, each at a governed cycle one lclk cycle early or
       following from it
   * - ``test=select_resets``
     - fail, 4 errors
     - pass, 9,579 lclk cycles
     - fail, 5 errors, every record after ``hresetn`` one stamp early
