Hamamelis-CDR test plan
=======================

The top-level testbench ``cdr_top_tb`` (tb/cdr_top_tb.sv with its runs in
tb/cdr_top_runs.svh) drives ``cdr_top`` through its ports only and checks what the
Hamamelis-CDR interface and the specification say is seen at the ports and
registers. It was written from those documents, without reading the RTL. It runs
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
  against the 175 MHz word clock. Optional jitter moves each sample by a uniform
  amount of up to the given fraction of a UI. A dead channel sends one constant
  word.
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
  new address phase with the data phase that ends, counts wait states, checks that
  ERROR takes two cycles, and gives up an access when ``hresetn`` falls.
- Monitors, every cycle. lclk_out and hclk_out rise only with wclk, every second
  and fourth edge, and are low while wclk is low. ``flag_pass`` and ``flag_fail``
  are never high together, ``flag_fail`` rises only on a channel that the run lets
  fail and falls only on a restart, ``flag_lock`` stays up once a run holds it, and
  ``flag_pass`` never rises before the device has sent the last pattern bit. The
  port checks under reset are listed with the resets run below.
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

Runs
----

The runs take about 10 s of simulation in all (Verilator, one thread).

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - What it checks
     - Covers
   * - ``test=workload``
     - Calibration, then random patterns of 1,300 words on all four channels at
       1.4 Gb/s with the feed at full rate, aligned at 3, 11, 19 and 27.
       ``COMPARED_BITS`` is read twice, 2,100 lclk cycles apart, with the same
       access, and the lowest rate over the channels is printed as
       ``FIGURE compared_bits_per_cycle``, which must be at least 16. Pass, zero
       fails, offsets. This run gives the activity for power.
     - Throughput requirement
   * - ``test=ssc``
     - Down-spread of 5,000 ppm at 30 and 33 kHz, with +300 ppm (nominal rate
       lowered so the peak is 16 UI a cycle) and -300 ppm, one profile a channel,
       two with 0.06 UI jitter and two with 25% feed gaps, 3,200 words (6,400
       cycles, one SSC period or more). Lock is held, pass with zero fails and no
       ``OVERFLOW`` or ``UNDERFLOW``, and ``SLIPS`` shows cycles of 15 bits.
     - SSC tracking requirement, R6
   * - ``test=range``
     - 50,400 lclk cycles of compare at the top of the range: 16 UI a cycle with
       SSC off, the same with 0.08 UI jitter, and 33 kHz SSC at +300 ppm. Each
       passes with at least 800,000 compared bits and no ``OVERFLOW``,
       ``UNDERFLOW`` or fail. Channel 3 runs above the range (+3,000 ppm, SSC off)
       and must set ``OVERFLOW`` and ``flag_fail`` and not pass.
     - R6
   * - ``test=align``
     - Calibration, then two starts. First: a masked 4-bit counter field at 13, a
       masked 4-word idle prefix at 13, random data at 0 and at 31. Second: the
       repeated pattern at 40 and 53, a counter field at 30 and a 2-word prefix at
       16. Every channel aligns, passes and has zero fails.
     - R7, alignment search
   * - ``test=fails``
     - Calibration (four records in one cycle, round-robin order, one stamp),
       then random patterns with planted bit errors: half-word 125 fails on all
       four channels in one cycle, channel 1 then fails every other half-word for
       40 half-words while the bench reads the fail log. Exact ``FAIL_BITS`` and
       ``FAIL_CYCLES``, ``LOG_COUNT``, every record's index, bits, care and
       channel, order and stamps, reads among log writes returning zero or the
       record, a record at ``LOG_COUNT`` reading zero, ``CAP_DATA`` before the stop
       giving ERROR and zero, and the capture buffer around the first fail
       (``FIRST``, ``NEXT``, every entry, ``CAP_ADDR`` after the reads).
     - Fail log and capture order, S6 (CAP_DATA)
   * - ``test=burst``
     - Every half-word of all four channels fails in all 16 bits, 250 half-words
       and then 1,100 (over 1,000 lclk cycles). ``FAIL_BITS`` and ``FAIL_CYCLES``
       exact, no ``OVERFLOW`` or ``UNDERFLOW`` (the compare never waits),
       ``LOST_RECORDS`` above zero with ``STATUS.LOST``, and records logged plus
       ``LOG_LOST`` plus ``LOST_RECORDS`` equal the failing half-words. The log
       stops at 512 with ``GSTATUS`` bit 16. Records are in order per channel. A
       cleared and disabled log then counts a record in ``LOG_LOST``.
     - S4
   * - ``test=dead``
     - Channel 2 sends a constant word for 5,000 lclk cycles (no lock, no search),
       then an idle word that never matches for 5,000 cycles of search, then the
       expected word, and aligns. Channel 1's source holds its valid low for
       2,000 cycles, with its ready high throughout. Channels 0, 1 and 3 pass with
       all 3,000 slices taken and no ``STARVE``, ``UNDERFLOW`` or ``OVERFLOW``.
       Channel 2 then times out (``ALIGN_TIMEOUT`` 1,500) and keeps its ready high
       for 300 cycles while it discards slices.
     - R8, S1, S2
   * - ``test=pattern``
     - Register reset values, field widths, ``SCRATCH``, ERROR for a byte, a
       halfword, an unmapped and a read-only access, a write with no wait state
       and one right behind it. Calibration, then: an error in the last pattern
       bit fails, an error in the bit after the pattern does not, a source that
       stops after 60 of 100 words gives ``STARVE`` with its missing half-words
       counted, a 4-word pattern passes, ``PATTERN_WORDS`` of zero never ends and
       counts 16 bits a cycle, an error in the last half-word fails, a source
       with 40% gaps passes, a disabled channel takes a slice every cycle, and a
       source that pauses 150 cycles starves and then has a planted error
       found at its own index.
     - S5, register map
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
       served. ``div_rst_n`` for 12 wclk cycles at each of the four wclk phases of
       hclk: no lclk edge after the third wclk edge, no lclk or hclk edge from the
       second wclk edge on with ``feed_ready`` or ``hreadyout`` high before it,
       both low from the third edge, and an ID read in the first cycle after.
       Every reset is followed by a restart that aligns with zero fails.
     - R3, R4 (clock shape only), S3, S6, reset requirement

Results on the RTL as it stands
-------------------------------

Run on the RTL of the current tree, with the kit's SRAM models and the project's
clock gate model, outside sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - CPU time
   * - ``test=workload``
     - pass, 16.0000 compared bits a cycle on every channel
     - 0.43 s
   * - ``test=ssc``
     - pass
     - 0.79 s
   * - ``test=range``
     - pass
     - 5.15 s
   * - ``test=align``
     - pass
     - 0.30 s
   * - ``test=fails``
     - pass
     - 0.84 s
   * - ``test=burst``
     - pass
     - 0.78 s
   * - ``test=dead``
     - pass
     - 0.99 s
   * - ``test=pattern``
     - fails: after a feed pause has starved channel 2, a planted error at
       pattern bit 8,005 is not found (``FAIL_BITS`` 0 with all 300 slices taken)
     - 0.37 s
   * - ``test=resets``
     - fails: after ``div_rst_n`` falls, an lclk edge (and at one phase an hclk
       edge) comes on the second wclk edge while ``feed_ready`` and ``hreadyout``
       are still high
     - 0.45 s

Calibration found bit 0 136 device bits after the device position at the feed
release in every run.

What is not covered
-------------------

- Absolute offsets rest on the calibration, not on the reference model. An
  offset beyond the first block is checked only modulo the repeat of its pattern.
- Under a throttled burst, the round-robin writer takes records of one channel
  after later-stamped records of another. The bench checks order and stamps per
  channel only, and prints where the log order departs from the stamps.
- Scan (``scan_en``, ``test_mode``) is held low in every run.
