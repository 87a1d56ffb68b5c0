Alignment and compare feed
==========================

The aligner sits between the bit sampler and the compare of each channel. It
takes the 15, 16 or 17 bits that the loop delivers every ``lclk`` cycle, buffers
them, finds the bit offset at which the received stream matches the expected
stream, and then hands the compare one received half-word and the matching
expected and care half-words per cycle. It contains four modules:

- ``chan_elastic``, a 48-bit bit buffer with a 16-bit output and a drop request;
- ``chan_align_search``, the ``ALIGN_OFFSETS`` candidate offsets examined in
  parallel;
- ``chan_pattern_buf``, the expected and care buffers (two ``sram_2p_512x32``,
  ``u_expected_buf`` and ``u_care_buf``) with the feed throttle and the read
  prefetch;
- ``chan_aligner``, the channel sequence, the expected window and the compare
  feed, which instantiates the other three.

All of it runs on ``lclk``. The rules of the search and the compare are those of
the interface note (sections "Alignment search" and "Compare"). This section gives
the cycle timing that those rules leave to the design, which the testbench needs
to predict the first compared half-word.

Channel sequence
----------------

A start (``run`` rising, or the end of ``lrst_n`` with ``run`` high) clears the
status, the elastic buffer and the expected buffer. The channel then waits until
``locked`` is high, eight words have been written (or ``PATTERN_WORDS`` words when
that is fewer than eight), and the prefetch holds word 0. In the cycle after all
three are seen, ``searching`` rises and the elastic buffer starts to accept bits.
The first bit accepted in that cycle is received bit 0.

.. list-table::
   :header-rows: 1

   * - State
     - Elastic buffer
     - Feed slices
     - Status
   * - idle (``run`` low)
     - empty, input discarded
     - discarded, ``feed_ready`` high
     - held from the last run, ``SEARCHING`` low
   * - wait
     - empty, input discarded
     - written
     -
   * - search
     - running
     - written, words kept from word 0
     - ``searching``
   * - compare
     - running
     - written, words freed behind the compare
     - ``aligned``
   * - finished
     - empty, input discarded
     - discarded, ``feed_ready`` high
     - ``done`` or ``timed_out``

``locked`` is only read in the wait state. A loss of lock later shows up as fails
or as an underflow, not as a change of state.

Elastic buffer
--------------

The buffer holds up to 48 bits, oldest first. In each cycle it first decides on
its output from the bits held at the start of the cycle, and then appends the new
bits behind what is left:

- with no drop pending, it delivers bits 0 to 15 when it holds at least 16;
- with a drop of d bits pending (d below 16), it delivers bits d to d + 15 when it
  holds at least d + 16, and the d bits are discarded;
- otherwise a pending drop discards as many bits as are held, and the rest of the
  drop waits for later bits;
- new bits that would take the buffer beyond 48 are discarded and ``overflow`` is
  set.

A cycle with no drop pending and fewer than 16 bits held is a miss. Two misses in
a row set ``underflow``, once the buffer has delivered its first group after the
start. Drops are requested at two moments only: at the start of the compare
(``align_offset`` modulo 16 bits) and at the start of a new search block (see
below).

Depth
~~~~~

The depth follows from the output rule. A group is delivered whenever 16 bits are
held, so the level after a cycle without output is at most 15 + 17 = 32 bits. A
cycle with output changes the level by the number of bits received minus 16,
which is +1 at most. The level therefore rises above 32 only by the excess of 17-bit
cycles over 15-bit cycles since the last cycle without output, that is by the
amount the loop's bit count runs ahead of 16 bits a cycle.

- At rates of at most 16 unit intervals a cycle the count can run ahead only by
  the loop's phase excursion. Loop dithering (a 17-bit cycle followed by a 15-bit
  one) adds one bit. In model runs with dithering (30% of cycles) at 0, -300 and
  -5,300 ppm from 16 bits a cycle over 400,000 cycles, the level never exceeded 33.
- The compare's start drop needs 16 + 15 = 31 bits held, which is within this range,
  so it never stalls the output.
- The remaining 15 bits absorb a loop phase lead of up to 15 bits over the nominal
  rate.

The range is stated as at most 16 unit intervals a cycle at every instant, with
the +300 ppm offset and the down-spread inside it, so the mean input never exceeds
the output. Above the range the level climbs by 16 x the excess rate per cycle
until the buffer overflows:

.. list-table:: Cycles from the start to the first overflow (model, level from 0)
   :header-rows: 1

   * - Rate above 16 bits a cycle
     - No dithering
     - Dithering, 30% of cycles
   * - +300 ppm
     - 6,875
     - 3,333
   * - +1,000 ppm
     - 2,062
     - 1,003
   * - +2,000 ppm
     - 1,031
     - 504
   * - +5,000 ppm
     - 412
     - 205

Alignment search
----------------

The search compares received groups of 16 bits with the expected stream. Within a
block starting at received bit B, group m holds received bits B + 16m to
B + 16m + 15. Candidate k (offset q = B + k) pairs received bit i of the group with
expected bit 16m - k + i, so the expected window holds the current expected
half-word and enough earlier half-words to reach bit 16m - (``ALIGN_OFFSETS`` - 1).
Expected bits before index 0 carry no care bits, and neither does a half-word
that the search takes from the buffer's head while its word lies at or beyond
``PATTERN_WORDS`` (nonzero) or has not been fed. The bound is applied as the
half-word enters the window, so a half-word keeps the care it was taken with when
``PATTERN_WORDS`` changes later in the block.

Each group updates every candidate at once:

- a candidate with any cared mismatch in the group is eliminated;
- a surviving candidate adds the number of cared bits of the group to its count,
  which saturates at 255;
- the lowest surviving candidate is declared when its count is at least
  ``MIN_CARE`` (0 counts as 1);
- when no candidate survives, the block ends.

Elimination and declaration are therefore judged at the end of each 16-bit group.
A candidate whose count reaches ``MIN_CARE`` within a group and that mismatches
later in the same group is eliminated, not declared.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - t
     - The elastic buffer delivers group m. It is registered with the window
       that holds expected half-word m.
   * - t + 1
     - Per candidate, the cared mismatch of the group and the number of cared
       bits (a 16-bit popcount) are computed and registered.
   * - t + 2
     - Candidate states (alive, count) are updated. The survivors and the
       candidates that have reached ``MIN_CARE`` are registered.
   * - t + 3
     - The lowest survivor is found by a prefix OR, and the decision (align,
       block end or neither) acts at the end of the cycle.

Groups delivered in cycles t + 1 to t + 3 are consumed by the search but do not
count for a decision taken on group m.

Block restart
~~~~~~~~~~~~~

When a block ends at the end of cycle t + 3, the received groups that follow are
discarded while the prefetch reads expected word 0 again (three cycles). The new
block starts in the first cycle in which the prefetch holds word 0. With H the
number of received bits consumed before that cycle, it starts at
B' = max(B + ``ALIGN_OFFSETS``, H). When B + ``ALIGN_OFFSETS`` is larger, the
difference is dropped in that cycle. Received bits between the end of one block
and B' are never examined, so an offset beyond the first block is found only when
the device repeats its pattern.

Time-out
~~~~~~~~

The time-out counts search cycles from 0. The channel times out in the search
cycle in which the count reaches or passes ``ALIGN_TIMEOUT`` unless alignment is
decided in that cycle, so a search lasts at most ``ALIGN_TIMEOUT`` + 1 cycles. A
value written below the count already reached ends the search in the first cycle
that uses it.

The time-out clears ``searching`` and sets ``timed_out`` at the same edge, and
``STATUS.TIMEOUT`` and ``STATUS.FAIL`` are read from ``timed_out`` with no further
register, so that the three bits change in the same lclk cycle.

Compare feed
------------

When candidate k of the block at B is declared at the end of cycle t + 3,
``align_offset`` reads q = B + k. Let P be the number of received bits consumed by
then. The compare starts with half-word h, the lowest for which q + 16h is at least
P, so k modulo 16 bits are dropped before the first compared group. This half-word
is still in the expected window, k / 16 half-words behind the newest, so the
compare reads the window at that depth from then on and the prefetch carries on
without a break.

Each later group gives one pair: ``pair_received`` the group, ``pair_expected`` and
``pair_care`` the expected half-word h, and ``pair_index`` 16h. The compare ends
after the pair with h = 2 x ``PATTERN_WORDS`` - 1, and ``done`` is set with it. When
the first half-word h is already beyond that, the channel sets ``done`` without a
pair.

Starved half-words
~~~~~~~~~~~~~~~~~~

The compare never waits for expected data. A half-word that the prefetch does not
hold when the compare takes it still gives a pair, with ``pair_care`` zero and
``pair_index`` 16h, and sets ``starve``. The index therefore keeps pace with the
received stream, and every later pair stays in place.

- Words that arrive after the compare has passed both their half-words are written
  and freed in the same cycle. They are never read.
- The prefetch moves ahead of the compare as the pattern buffer section states, and
  the compare takes real expected data again from the first half-word whose word
  the prefetch holds when the compare takes it. With a group every cycle and the
  words already written, that is four or five half-words after the one taken in
  the cycle in which the prefetch issues its first read.
- The pattern still ends with h = 2 x ``PATTERN_WORDS`` - 1, and ``starve`` stays set
  until the next start, so the pattern does not pass.

Pattern buffer
--------------

A slice that arrives with ``feed_valid`` while the channel runs is written to word
address ``written`` modulo 512 in both macros, where ``written`` counts the slices
written since the start. In the wait state and the search every written word is
held, since every block starts again from word 0. In the compare, the words held
are ``written`` minus the words whose high half-word the compare has taken, or
none when the compare is ahead of the feed. A word counts as freed in the cycle in
which the compare takes its high half-word, so the partition's ``feed_ready``,
behind two registers, shows it two cycles later. A slice that finds 512 words held
is not written.

``feed_ready`` is registered. It is high in the cycle after one in which, after that
cycle's write and free, at most 507 words are held (five free), and it is always
high while the channel does not run. The count of held words is kept in a register
that changes by one at most a cycle, and the throttle asks whether it is below 507,
508 or 509 as the cycle writes, does neither (or both), or frees. No adder
therefore lies between the elastic buffer's group decision and ``feed_ready``.

The read port prefetches one word at a time into a read register (the first flop
after the macro) and from there into the head word, from which the consumer takes
the low half-word and then the high one. A read reaches the head three cycles after
it is issued. Words are read in order, and a read of word w is issued only when:

- no other read is in flight, and the read register will be free when its data
  lands;
- w has been written (w is below ``written``).

The prefetch does not look at ``PATTERN_WORDS``. It reads on past the end of the
pattern while words are written, so that a length raised near the end finds the
next word at the head, or in flight to it, when the compare needs it. The window
keeps the care of every word read, for the compare, and a second bit per window
half-word records whether it lay within ``PATTERN_WORDS`` when taken. The search
reads the care through that bit, so words read beyond the end count as not cared
in the search (Alignment search), and the compare stops at the end (Compare
feed). Words read beyond the end are therefore never compared.

This sustains one half-word a cycle. In a cycle in which the consumer takes
half-word h while the head does not hold it, the next word to read becomes
h / 2 + 3 (rounded down) if it was lower. Word h / 2 + 2 is the first that a read in
the next cycle can bring to the head in time at one half-word a cycle, and reading
one word beyond it leaves the head a word ahead of the consumer, which the read
register needs to keep pace afterwards. Words skipped in this way are never read.
The same rule applies in the search, where a half-word that the head does not hold
counts as not cared.

The word counters run modulo 2^19 and are ordered by the sign of their difference,
so a starve must end before the compare runs 2^18 words ahead of the feed.

Cost against ``ALIGN_OFFSETS``
------------------------------

The search scales with ``ALIGN_OFFSETS``. Each candidate has 16 XOR and AND gates
for its cared mismatch, a 16-bit popcount, a saturating 8-bit count with its
comparison, and 15 flip-flops. The window grows by one expected half-word per 16
candidates. The figures below are from Yosys with ABC on the slow-corner standard
cell library, flattened, with the two macros as black boxes. Synthesis of the
partition gives the figures that count.

.. list-table::
   :header-rows: 1

   * - ``ALIGN_OFFSETS``
     - ``chan_aligner`` cells
     - Of which the search
   * - 16
     - 6,481
     -
   * - 32
     - 9,894
     - 6,355
   * - 48
     - 13,126
     -

Each candidate costs about 200 cells, and the rest of the aligner (elastic buffer
about 980, pattern buffer control about 1,280, sequence and window) about 3,500.

Time to align in the first block, with fully cared data, is about
(q + ``MIN_CARE``) / 16 + 4 cycles from the start of the search. Every block restart
costs the groups up to the last elimination, three pipeline cycles and three
cycles for the prefetch, and moves the block by H - B bits, which is usually well
over ``ALIGN_OFFSETS``. A larger window therefore finds a device within the first
block more often, but does not make the search faster.
