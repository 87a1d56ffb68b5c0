Bench for release 1.8: expected words beyond PATTERN_WORDS in the search
========================================================================

Release 1.7 mended the length raise by letting the pattern buffer's prefetch
read every written word. Nothing else applied ``PATTERN_WORDS`` before the
search, so the search took the care bits of fed words beyond the end of the
pattern. The alignment note (Alignment search) gives such half-words no care
bits. Every run of the release 1.7 bench passed on it.

The bench now has two cases for it at the end of ``test=pattern``, after the
length raise sweep, since sign-off takes twelve runs at most. In the first,
patterns of 1, 2 and 3 words are followed by 40 fed words that match the
device, with ``MIN_CARE`` above the pattern's cared bits. In the second, 40
words are fed with ``MIN_CARE`` 255 and ``PATTERN_WORDS`` is written from 40 to
2 in the first cycles of the search. Both must time out with ``STATUS`` 0x061.
The test plan (Search beyond the pattern) describes them.

The mend is in ``chan_aligner``, which drops the care of a half-word beyond
``PATTERN_WORDS`` as the search takes it into the expected window. The compare
keeps the window's own care, so a length raised near the end still finds real
words.

Runs
----

Both runs are ``signoff run signoff/cdr_top.toml --only lock,design,bench -j 4``
with Verilator 5.046 and this bench, each with its own output folder.

- Release 1.7: the RTL of commit aff0532.
- Mended aligner: the same commit with the changed ``rtl/chan_aligner.sv`` of
  release 1.8.

Before them, the same command with the bench of release 1.7 passed all twelve
runs on the mended aligner. While the cases were written, ``test=pattern``
alone was also run from scratch builds of the bench, which this record does
not rely on.

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Test
     - Run
     - Release 1.7 (aff0532)
     - Mended aligner
   * - Words beyond a short pattern
     - ``test=pattern``
     - fails, 16 errors: every channel aligns at its target (13, 29, 42 and
       0) and ends with ``STATUS`` 0x80D and no ``flag_fail``
     - pass, every search starts 9 cycles after the feed release and times
       out with 0x061
   * - ``PATTERN_WORDS`` lowered as the search starts
     - ``test=pattern``
     - fails, 16 errors: every channel aligns at its target (1, 14, 30 and
       42) and ends with 0x80D
     - pass, the writes act in search cycles 1, 3, 5 and 7, and every
       channel times out with 0x061
   * - Length raise sweep
     - ``test=pattern``
     - pass, 24 steps run on to the new end, the old end from step 0
     - pass, the same
   * - The other eleven runs
     -
     - pass
     - pass

``test=pattern`` fails on release 1.7 with 32 errors, all from the two cases.
Sign-off gives 9.0 s of simulation for the twelve runs on release 1.7 and
10.6 s on the mended aligner. ``test=pattern`` now runs 19,791 lclk cycles
(1.18 s CPU) against 18,371 cycles without the cases.

Release 1.7:

.. code-block:: text

   ERROR pattern t=193199.4ns lclk=16895: words beyond a short pattern ch1 STATUS read 0x00000005, only 0x001, 0x003 and then 0x061 expected
   NOTE pattern t=193313.7ns lclk=16905: words beyond a short pattern ch1 ALIGNED at offset 29
   ERROR pattern t=201041.7ns lclk=17581: words beyond a short pattern of 1 words, MIN_CARE 52 ch0 STATUS: LOCK, FAIL and TIMEOUT alone: expected 97 (0x61), seen 2061 (0x80d)
   ERROR pattern t=201041.7ns lclk=17581: words beyond a short pattern of 1 words, MIN_CARE 52 ch0: no flag_fail rise seen
   ERROR pattern t=205500.2ns lclk=17971: PATTERN_WORDS lowered to 2 as the search starts ch0 STATUS read 0x0000080d, only 0x001, 0x003 and then 0x061 expected
   NOTE pattern t=205614.5ns lclk=17981: PATTERN_WORDS lowered to 2 as the search starts ch0 ALIGNED at offset 1
   ERROR pattern t=215400.3ns lclk=18837: PATTERN_WORDS lowered to 2 as the search starts, offset 42 ch3 STATUS: LOCK, FAIL and TIMEOUT alone: expected 97 (0x61), seen 2061 (0x80d)
   BENCH FAIL (32 errors)

Mended aligner:

.. code-block:: text

   NOTE pattern t=190570.0ns lclk=16665: PATTERN_WORDS raised: the old end holds from a write 0 cycles after the old last half-word was sent, with 24 writes before it that ran on
   NOTE pattern t=196857.6ns lclk=17215: words beyond a short pattern of 1 words, MIN_CARE 52 ch0: search began 9 cycles after the release
   NOTE pattern t=197543.5ns lclk=17275: words beyond a short pattern of 3 words, MIN_CARE 116 ch2: search began 9 cycles after the release
   NOTE pattern t=204974.3ns lclk=17925: PATTERN_WORDS lowered to 2 as the search starts, offset 1 ch0: the write acted in search cycle 1
   NOTE pattern t=206346.2ns lclk=18045: PATTERN_WORDS lowered to 2 as the search starts, offset 42 ch3: the write acted in search cycle 7
   NOTE pattern ended at t=226306.4ns after 19791 lclk cycles with 0 errors
   PASS  bench        15 of 15 items passed, 325 s

Aligner unit comparison
-----------------------

The model of the aligner (``model/align.py``) had kept release 1.6's prefetch,
which stops at ``PATTERN_WORDS``. It now reads every written word, as release
1.7's RTL does, and takes the search's bound as release 1.8's RTL does. The
unit comparison of ``chan_aligner`` with the model
(``tests/unit/align/run_compare.py``, outside make and CI) gained three cases,
``beyond_end_1`` to ``beyond_end_3``: patterns of 1, 2 and 3 words of 41 fed,
with ``MIN_CARE`` 20 bits above the pattern's cared bits, which must time out.
On release 1.7's aligner the three failed with 14, 14 and 11 mismatches with
the model (in ``beyond_end_1`` the RTL aligned at offset 8 in cycle 19, where
the model searched on). On release 1.8's all 17 cases passed with no
mismatch.

.. code-block:: text

   beyond_end_1: 10120 cycles, 20 episodes, aligned [None, None, None, None, None, None, None, None], rtl/model mismatches 0, model checks 0
   17 passed, 0 failed

The model still times out by equality with ``ALIGN_TIMEOUT``, where release
1.7's RTL compares by "at or above". The two differ only when ``ALIGN_TIMEOUT``
is written below the cycles already spent, which the unit comparison does not
present.

What failed or was not run
--------------------------

Only the RTL was simulated. The netlists, coverage and mutants were not run
with this bench, and each run used one seed at 0 ppm.

The fed words beyond the end match the device, so the cases catch a search
that counts their care bits. A search that only eliminated on them would pass,
because no mismatching word beyond the end is fed. On release 1.7 no channel
times out, so the search cycle in which each ``PATTERN_WORDS`` write acted was
dated on the mended aligner alone. The feed release and the writes keep the
same schedule in both runs.
