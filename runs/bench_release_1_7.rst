Bench for release 1.7: the select one cycle later, and six tests at the ports
=============================================================================

Release 1.7 registers the channel select in each record queue, so a new value
of ``LOG_CTRL`` bits 7:4 governs records from one lclk cycle later than in
release 1.6. The bench of release 1.6 failed ``test=select`` with 57 errors and
``test=select_resets`` with 4 on the RTL of release 1.7, each at a window edge,
a governed cycle or the first record after ``hresetn``. Those expectations now
sit one lclk cycle later and stay exact. The test plan (Release 1.7 select
timing) lists them.

Release 1.6 also had six faults that show only under legal inputs which the
bench did not present: a domain reset low at a single edge, and a control
register written in the cycles around a change of state. The bench now has one
test for each, as phases of ``test=resets``, ``test=dead`` and ``test=pattern``,
because sign-off takes twelve runs at most. The test plan (One-cycle resets and
writes around a change of state) describes them.

Runs
----

Both runs are sign-off's ``--only lock,design,bench`` with Verilator 5.046 and
this bench.

- Release 1.7: the RTL of commit 79e7a2c, which is unchanged at 5609706. The
  twelve runs took 8.6 s of simulation by sign-off's figure.
- Release 1.6: a clone of commit dd2998b with the bench copied into its tb/.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Test
     - Run
     - Release 1.6 (dd2998b)
     - Release 1.7 (79e7a2c)
   * - One-cycle ``hresetn``
     - ``test=resets``
     - fails, 48 errors: all 16 accesses taken at H1, reads return zero,
       writes are lost
     - pass, all 16 taken at H4 with their own data
   * - One-cycle ``lrst_n``
     - ``test=resets``
     - fails, 132 errors: ``feed_ready`` high at X + 1, word 0 taken there
       and lost, every channel still searching after 1,500 cycles
     - pass, word 0 taken at X + 4, offsets 28 to 34 on target, all pass
   * - Lowered time-out
     - ``test=dead``
     - fails, 12 errors: no ``flag_fail``, ``STATUS`` 0x003, feed held
     - pass, ``flag_fail`` 8 lclk edges after each write, ``STATUS`` 0x061
   * - Status reads around a time-out
     - ``test=dead``
     - fails, 4 errors: 0x001 in round 5 on every channel (186 reads)
     - pass, 185 reads of 0x003 or 0x061
   * - Stop sweep, failing half-word
     - ``test=pattern``
     - fails, 3 errors at step 0: counted and recorded, ``FAIL`` clear
     - pass, counted from step 0, 10 stops on each side
   * - Stop sweep, last half-word
     - ``test=pattern``
     - fails, 4 errors at step 0: all compared, no ``DONE`` or ``PASS``
     - pass, counted from step 0, 10 stops on each side
   * - Length raise sweep
     - ``test=pattern``
     - fails, 9 errors at steps -3 to -1: ``STATUS`` 0xA2D, ``flag_fail``
     - pass, 24 steps run on to the new end, the old end from step 0

A step is the end of the write's data phase less the cycle in which the device
has sent the half-word. ``test=select`` and ``test=select_resets`` fail on
release 1.6 with 67 and 5 errors, because its select governs one cycle
earlier. The other seven runs pass on both.

Release 1.6, one-cycle ``hresetn`` and ``lrst_n``:

.. code-block:: text

   ERROR resets t=105144.4ns lclk=9159: fail log record 3 word 1 read in the first cycle after a one-cycle hresetn (phase 0): data: expected 760206031 (0x2d4fd2cf), seen 0 (0x0)
   ERROR resets t=105144.4ns lclk=9159: fail log record 3 word 1 read in the first cycle after a one-cycle hresetn (phase 0): hclk edges from H0 to the edge that took it: expected 4 (0x4), seen 1 (0x1)
   ERROR resets t=105441.6ns lclk=9185: SCRATCH written in the first cycle after a one-cycle hresetn (phase 0): expected 572915712 (0x22260000), seen 0 (0x0)
   ERROR resets t=105670.3ns lclk=9205: ch1 MIN_CARE written in the first cycle after a one-cycle hresetn (phase 0): expected 9 (0x9), seen 32 (0x20)
   ERROR resets t=122669.6ns lclk=10692: one-cycle lrst_n, phase 0: feed_ready at X + 1: expected 0 (0x0), seen 15 (0xf)
   ERROR resets t=122669.6ns lclk=10692: one-cycle lrst_n, phase 0 ch0: lclk edges from X to the edge that took word 0: expected 4 (0x4), seen 1 (0x1)
   ERROR resets t=142206.9ns lclk=12401: one-cycle lrst_n, phase 0 ch0 STATUS 0x00000003: ALIGNED expected

Release 1.6, ``test=dead`` and ``test=pattern``:

.. code-block:: text

   ERROR dead t=251799.8ns lclk=22021: ch0 ALIGN_TIMEOUT lowered to 50 after 216 or more search cycles: no flag_fail within 40 lclk edges of the write
   ERROR dead t=251914.1ns lclk=22031: ch0 STATUS after ALIGN_TIMEOUT is lowered to 50: expected 97 (0x61), seen 3 (0x3)
   ERROR dead t=273292.0ns lclk=23901: time-out round 5 ch0 STATUS read 7: 0x00000001, only 0x003 and then 0x061 expected (SEARCHING seen 1, TIMEOUT seen 0)
   NOTE pattern t=77873.4ns lclk=6807: stop at a failing half-word round 2 ch2 (stop 0 cycles after half-word 129 was sent): STATUS 0x00000805, half-words 6 to 129 compared, FAIL_CYCLES 1, CAP_STATUS 0x007c7b01, flags pass 0 fail 0
   NOTE pattern t=123487.0ns lclk=10797: stop at the last half-word round 2 ch2 (stop 0 cycles after half-word 129 was sent): STATUS 0x00000805, half-words 6 to 129 compared, FAIL_CYCLES 0, CAP_STATUS 0x007c0001, flags pass 0 fail 0
   ERROR pattern t=183276.4ns lclk=16027: PATTERN_WORDS raised, round 5 ch2 (written -2 cycles after the old last half-word 141 was sent) STATUS: LOCK, ALIGNED, DONE, PASS and CAP_STOPPED alone: expected 2077 (0x81d), seen 2605 (0xa2d)

Release 1.7:

.. code-block:: text

   NOTE dead t=251434.0ns lclk=21989: ch0 ALIGN_TIMEOUT lowered to 50 after 216 or more search cycles: flag_fail at E + 8
   NOTE dead t=281134.3ns lclk=24587: STATUS read 185 times around 32 time-outs
   NOTE pattern t=100714.5ns lclk=8805: stop at a failing half-word: counted from the first stop on: 00000000001111111111
   NOTE pattern t=139926.2ns lclk=12235: stop at the last half-word: counted from the first stop on: 00000000001111111111
   NOTE pattern t=190570.0ns lclk=16665: PATTERN_WORDS raised: the old end holds from a write 0 cycles after the old last half-word was sent, with 24 writes before it that ran on
   NOTE resets t=133129.9ns lclk=11607: one-cycle lrst_n, phase 0 ch0 ALIGN_OFFSET 28, target 28

What failed or was not run
--------------------------

``test=resets`` fails on release 1.7 with 16 errors, all from the flag monitor
that predates these tests. After each one-cycle ``lrst_n``, ``flag_lock`` of
every channel reads high, low, high, low at edges X + 1 to X + 4, and the
monitor reports the rise at X + 3 as a lock within 67 cycles of a loop reset.
Release 1.6 shows the same trace. The tests' own checks pass, and the run is
left failing.

.. code-block:: text

   ERROR resets t=123435.6ns lclk=10759: ch0 flag_lock rose 3 lclk cycles after a loop reset, before 64 pairs
   NOTE resets t=123858.6ns lclk=10796: one-cycle lrst_n, phase 0: flag_lock after edges X + 1 to X + 8: f 0 f 0 0 0 0 0

Only the RTL was simulated. The netlists, coverage and mutants were not run
with this bench. Each run used one seed.

The flag fault was mended in ``top_feed_slice``, which now also clears its flag
registers at the edge after its reset copy, when the partition clears its flag
pins. With that change, sign-off's
``--only lock,design,bench`` passed all twelve runs, ``test=resets`` among them.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 409 s
