Clock and data recovery loop
============================

Each channel recovers its data from the comparator by blind oversampling. The
comparator samples the line four times a unit interval (UI), and the loop picks one
sample of every UI from the sampled stream. It never moves a sampling clock, so
the edge votes of a word do not depend on the loop's phase. The loop is a
second-order digital loop, a proportional path plus a frequency integrator, that
updates the phase once an lclk cycle from the votes of two words. This note defines
the detectors, the loop, the sampler and the lock detector bit by bit. The Python
model of the loop (model/loop.py) follows the registers exactly, and the RTL is
checked against it cycle by cycle.

Samples, words and pairs
------------------------

A word of ``cmp_data`` holds 32 samples, bit 0 the earliest. The pin register in
``chan_front`` captures one word per wclk cycle. The two words captured in one lclk
cycle form a pair: the early word is captured at the wclk edge between two lclk
edges, and the late word at the lclk edge. A pair holds 64 samples, s[0] to s[63],
with the early word in s[31:0] and the late word in s[63:32]. At 1.4 Gb/s a pair is
exactly 16 UI.

Sample i belongs to phase class i mod 4. Because a word and a pair are whole
multiples of four samples, the class of a sample is the same whichever word or pair
it is counted in.

Edge votes
----------

The front end finds the edges of each word and counts them per phase class. The
edge in front of sample i of a word is

- e[i] = w[i] XOR w[i-1] for i = 1 to 31,
- e[0] = w[0] XOR p[31], counted only if the previous word p was valid.

An edge e[i] lies between samples i-1 and i and takes the class of sample i. The
vote count of class c is the number of edges e[c], e[c+4], ..., e[c+28], so each is
a popcount of eight bits (0 to 8). The previous word is the one captured by the pin
register one wclk cycle earlier, whichever pair it belongs to.

Vote pair sum
-------------

On each lclk edge ``chan_loop`` adds the votes of the two words of the pair,
S[c] = early[c] + late[c] (0 to 16), and registers the sums of neighbouring classes

   H[c] = S[c] + S[(c+1) mod 4]   (0 to 32, c = 0 to 3).

H[c] counts the edges just before and just after a sample of class c.
The pair is valid when both of its words were valid.

Loop
----

The phase register P has 19 bits: an integer part P[18:17], the sample index
I = 0 to 3 within the UI, and 17 fraction bits. The sampler takes sample I of every
UI, so the bits of a pair are s[I], s[I+4], ..., s[I+60]. The frequency register F
is an 18-bit two's complement number of samples per lclk cycle with the same
fraction (2^-17 sample), from -1 to 1 - 2^-17. Positive F means that the data is
slower than 16 UI a cycle and the phase advances.

For each valid pair the loop computes, in one lclk cycle, with I taken from the
current P:

- the phase error E = H[(I-1) mod 4] - H[(I+1) mod 4] (-32 to 32). H[I-1] counts
  edges before sample I, which call for a later phase, and H[I+1] edges after it.
- the sum T = P + E x 2^(12-Gp) + F, where Gp is the proportional shift in use (the
  proportional gain is Kp = 2^-(5+Gp) sample per vote). T lies between -2 and 6
  samples.
- the new phase P = T mod 4 (bits 18:0 of T). The phase wraps up when T is 4 or
  more, and wraps down when T is negative.
- the new frequency F = F + E x 2^(7-Gi), saturated to the range of F, where Gi is
  the integral shift in use (integral gain Ki = 2^-(10+Gi) sample per cycle per
  vote).

The phase update uses F from before the update. Gp and Gi are ``PROP_SHIFT`` and
``INT_SHIFT`` while the loop is locked, and ``ACQ_PROP_SHIFT`` and
``ACQ_INT_SHIFT`` while it is not. A pair that is not valid changes nothing: P, F,
the lock score and the lock state hold, and no wrap is recorded.

Bit sampler
-----------

``chan_sampler`` takes the bits of a pair with the phase that the pair's own votes
produced. Let I be the sample index of that phase and q the samples s[60] to s[63]
of the previous valid pair.

.. list-table::
   :header-rows: 1

   * - Phase update
     - ``bit_count``
     - ``bits``, bit 0 earliest
   * - no wrap
     - 16
     - s[I], s[I+4], ..., s[I+60]
   * - wrapped up
     - 15
     - s[I+4], s[I+8], ..., s[I+60]
   * - wrapped down
     - 17
     - q[I], then s[I], s[I+4], ..., s[I+60]
   * - pair invalid
     - 0
     - none

When the phase wraps up, sample s[I] of the new pair lies within the UI that the
last bit of the previous pair already took, so it is skipped. When it wraps down,
the UI that ends the previous pair (sample 60 + I of that pair) has not been taken,
so it is added in front. Unused bits of ``bits`` are zero.

Lock detector
-------------

For each valid pair, with I the sample index of the phase before the update, the
detector counts near votes N = H[I] (edges next to the picked sample) and far votes
Z = H[(I+2) mod 4] (edges on the far side of the UI). An 8-bit score then changes:

- N > ``NEAR_MAX``: the score drops by 2^f, and stops at 0 (f is ``LOCK_FALL``).
- otherwise, Z > 0: the score rises by one, and stops at the lock level
  L = 16 x 2^r (r is ``LOCK_RISE``).
- otherwise (no far votes): the score holds.

``locked`` rises with the pair whose update brings the score to L, and falls with
the pair that brings it to 0. A score above L, after ``LOCK_RISE`` is lowered, is
set to L by the next pair with far votes and no more than ``NEAR_MAX`` near votes,
and ``locked`` rises with that pair if it was low. A pair without edges, and an
invalid pair, change neither. A constant line therefore never locks, and random
words never lock because their pairs have far more near votes than ``NEAR_MAX``.

Resets and invalid words
------------------------

``wrst_n`` clears the valid bits of the pin register and of both word stages, and
keeps them clear while it is low, so the loop holds. A pair that the loop takes at
the edge at which the reset acts is still used. The words at the top's ports that
the reset makes invalid are given in the Hamamelis-CDR interface (Resets).
``lrst_n`` clears the pair valid, P, F, the wrap and lock state, the score, the
last-pair samples q and the outputs. Registers that hold samples, votes or vote sums
have no reset, because a valid bit qualifies each of them. The loop runs whenever
words are valid, whether the channel is enabled or not.

Pipeline and latency
--------------------

The table counts lclk cycles from the lclk edge at which the pin register captures
the late word of a pair. The early word is captured half a cycle before.

============================== ===== ==================================== =====
Stage                          Clock Registers                            Cycle
============================== ===== ==================================== =====
pin register                   wclk  ``cmp_data``, ``cmp_valid``          0
edges and votes                wclk  late word and its votes              0.5
one-word delay                 wclk  early word and its votes             0.5
vote pair sum                  lclk  H[0..3], pair valid, pair samples    1
loop filter and phase          lclk  P, F, wrap, score, ``locked``        2
bit sampler                    lclk  ``bits``, ``bit_count``, q           3
============================== ===== ==================================== =====

From the word registered at the pin to the phase that it updates takes two lclk
cycles for the late word and two and a half for the early word, against the limit
of six. The phase update itself, from the registered vote sums to the new phase, is
one lclk cycle, and it is not pipelined. ``locked``, ``phase_status`` and
``freq_status`` come straight from the loop registers, so they show a pair one
cycle before its bits appear on ``bits``.

Because the votes do not depend on the phase, the pipeline delay in front of the
loop costs no tracking margin as long as the samples are delayed by the same
amount. ``chan_sampler`` holds the pair's samples for two lclk cycles so that each
pair meets the phase that its own votes produced. The only delay inside the loop is
the one cycle between the phase that an error is measured against and the phase
that it updates.

The path from the wclk vote registers into the vote pair sum has one wclk period,
because every lclk edge is also a wclk edge. It holds a four-operand add of 4-bit
numbers. The front end itself holds one XOR and an eight-input popcount between its
registers, as it runs at 175 MHz.

Configuration and status
------------------------

``LOOP_CFG`` (channel register 0x06) resets to **0x002A0022**. The loop reads it on
every lclk edge, so a write takes effect with the next pair.

======= ================== ===== ================================================
Bits    Field              Reset Meaning
======= ================== ===== ================================================
2:0     ``PROP_SHIFT``     2     Kp = 2^-(5+n) sample per vote while locked
6:4     ``INT_SHIFT``      2     Ki = 2^-(10+n) sample per cycle per vote while locked
10:8    ``ACQ_PROP_SHIFT`` 0     Kp while not locked
14:12   ``ACQ_INT_SHIFT``  0     Ki while not locked
17:16   ``LOCK_RISE``      2     lock level L = 16 x 2^n good pairs
19:18   ``LOCK_FALL``      2     score lost per bad pair, 2^n
22:20   ``NEAR_MAX``       2     near votes that a good pair may have
======= ================== ===== ================================================

Bits 3, 7, 11, 15 and 31:23 are not used by the loop and read back as written.

The two status views are registered outputs of the loop.

=================== ======== ========================================================
View                Register Format
=================== ======== ========================================================
``phase_status``    PHASE    P[18:3]: bits 15:14 sample index I, bits 13:0 fraction
                             of a sample (2^-14)
``freq_status``     FREQ     F[17:2], two's complement, 2^-15 sample per lclk cycle
                             (about 0.477 ppm of data rate below 16 UI a cycle)
=================== ======== ========================================================

Gains
-----

We chose the gains from the SSC ramp, the loop's one-cycle recursion and the time to
lock.

Ramp tracking. A triangular down-spread of 5,000 ppm at 33 kHz changes the rate by
2 x 0.005 x 33,000 = 330 ppm per microsecond. F follows the rate as
F = 64 x (16 / r - 1) samples a cycle for r UI a cycle, so the integrator must ramp
by a = 64 x 330e-6 x 11.43e-3 = 2.41e-4 sample per cycle every cycle (2.19e-4 at
30 kHz). With a
bang-bang detector the vote error cannot exceed the number of edges in a pair, so
the integrator slews by at most Ki times that count. With Ki = 2^-12 = 2.44e-4 the
loop needs an average error of about one vote. A random pattern has about 8 edges
per pair, which gives a margin of eight, and a pattern with runs of one to eight
equal bits has about 3.6, a margin of 3.6. With Ki = 2^-14 the same sparse pattern
needs four votes, more than it has, and the model shows slips (see below).

Stability. Linearized, the detector gives Kd votes per sample of phase error, and Kd
lies between about 8 and 32 for a random pattern, set by the edge count and the
spread of the edges over the classes. For this type-II loop the natural frequency is
about sqrt(Kd Ki) radians a cycle and the damping about (Kp / 2) sqrt(Kd / Ki). With
Kp = 2^-7 and Ki = 2^-12 this is 0.044 to 0.088 radians a cycle (610 kHz to 1.2 MHz
at 87.5 MHz) with damping 0.7 to 1.4, far above the 33 kHz of the SSC. The
proportional step per cycle, Kp Kd, stays at or below 0.25, well inside the limit
of 2 that the one-cycle recursion sets. The linear ramp error a / (Kd Ki) is below
0.13 sample. A full pair of eight one-sided votes moves the phase by 1/16 sample, which
sets the size of the bang-bang dither.

Acquisition. The reset frequency is zero, and the data may be up to 0.362 sample a
cycle slower (see the rate range below). The acquisition gains Kp = 2^-5 and
Ki = 2^-10 let the proportional path alone move 0.25 sample a cycle, so the
integrator settles with few slips. Lock then needs 64 good pairs, after which the
loop switches to the tracking gains with the integrator as it stands.

Data rate and bits per cycle
----------------------------

The rate may never exceed 16 UI per lclk cycle (1.4 Gb/s). With the offset of
+300 ppm the nominal rate is therefore at most 1.4 Gb/s / 1.0003 = 1.39958 Gb/s.
The slowest rate in the specified range, that nominal with -300 ppm at the bottom of
the 5,000 ppm spread, is 1.39216 Gb/s or 15.910 UI a cycle, where F is 0.362 sample a
cycle (``FREQ`` about 11,860). The integrator itself reaches 1 sample a cycle, which
is 15.75 UI a cycle (1.378 Gb/s).

These are the facts that the elastic buffer can rely on:

- A cycle delivers 0, 15, 16 or 17 bits. A cycle with 15 bits follows an upward
  wrap, one with 17 a downward wrap, and one with none an invalid pair.
- While no bit is in error, every UI is delivered exactly once. Over any run of
  cycles the delivered bits differ from the UIs that arrived by at most one, so at
  16 UI a cycle or less they exceed 16 per cycle by at most one bit in any window.
  The largest surplus seen in the model runs below is one bit.
- The mean is the rate itself, from 15.910 to 16 bits a cycle in the specified
  range. Near a wrap the bang-bang dither can give 15 and 17 in consecutive
  cycles, also at exactly 16 UI a cycle.

Model
-----

model/loop.py holds the model. ``Recovery.cycle(word_early, valid_early,
word_late, valid_late, loop_cfg, front_reset, loop_reset)`` advances one lclk cycle
and returns the outputs of ``chan_recovery`` after that lclk edge (``bits``,
``bit_count``, ``locked``, ``phase_status``, ``freq_status``). ``recover(words,
valids, loop_cfg)`` runs a whole sequence from reset and returns (bits, count,
locked, phase) per lclk cycle. The bits of the pair captured in cycle n appear in
cycle n + 3, and its lock and phase in cycle n + 2.

Results
-------

tests/unit/loop/track.py runs the model on oversampled words with random data,
Gaussian edge jitter and triangular SSC starting at a random point of its period,
eight seeds a case, 12,000 lclk cycles a run. A run fails on any bit error after
lock, on lock falling, or on lock with random or constant words. Lock time counts
from the first pair. The margin is the smallest distance in UI from a picked sample
to the edge of its UI without jitter.

.. list-table::
   :header-rows: 1

   * - Command
     - Worst lock
     - Bit errors after lock
     - Smallest margin
     - Failing runs
   * - ``track.py`` (SSC 30 and 33 kHz, +300 and -300 ppm)
     - 106 cycles
     - 0 in 6.08 M bits
     - 0.193 UI
     - 0 of 32
   * - ``track.py --ssc-hz 0``
     - 149 cycles
     - 0
     - 0.244 UI
     - 0 of 16
   * - ``track.py --max-run 8``
     - 422 cycles
     - 0
     - 0.179 UI
     - 0 of 32
   * - ``track.py --max-run 8 --loop-cfg 0x002a0042 --seeds 4``
     - 397 cycles
     - slips
     - 0
     - 16 of 16
   * - ``track.py --jitter-ui 0.08``
     - 117 cycles
     - 1 or 2 bits in 18 runs
     - 0.174 UI
     - 18 of 32

The default jitter is 0.05 UI rms. The worst lock time with the reset
configuration and a random pattern is 106 lclk cycles (1.2 us), and 422 cycles
(4.8 us) with runs of up to eight equal bits. The run with ``INT_SHIFT`` = 4
confirms the slew limit derived above. At 0.08 UI rms the errors are single bits
where the jitter crosses the 0.25 UI that four samples a UI leave, with no slip.

tests/unit/loop/compare.py builds ``chan_recovery`` in Verilator with random
initial values and compares every output in every lclk cycle with the model, over
24,000 lclk cycles of SSC data, random words, rates beyond the integrator range,
sparse data, random ``LOOP_CFG`` values, gaps of invalid words and resets of each
domain alone. With ``--seed`` 1, 2, 3 and 4 the RTL and the model agree in every
cycle. Seeds 1 and 3 drive the frequency integrator to both of its limits. This
comparison is a unit check of the loop and no part of the project's testbench.
