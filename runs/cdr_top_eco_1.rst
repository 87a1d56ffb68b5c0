Release 1.4 ECO: fail log channel select on the routed top
===========================================================

The change adds ``LOG_CTRL`` bits 7:4 (Channel select in the Hamamelis-CDR
interface) as a functional ECO on release 1.3's routed top. The RTL and the
testbench stand as patches in ``eco/``, and ``flow/cdr_top_eco/select.tcl``
edits release 1.3's routed and antenna-repaired database
(``build/cdr_top/eco.odb``) into release 1.4's. The runs below decided it, in
this order.

.. list-table::
   :header-rows: 1

   * - Run
     - What was run
     - Outcome
   * - select-synth-1
     - Synthesis of the patched RTL, on the same partition views as the base
     - 11,345 cells by sign-off's count (11,306 in release 1.3)
   * - select-eco-1
     - ECO stage on the release 1.3 database
     - 49 cells added, none removed, resized or moved; 91 nets rerouted; the
       router's check and the antenna check clean; 40 s
   * - select-signoff-1
     - Sign-off of the ECO'd top with the testbench of release 1.3, before the
       testbench patch was written
     - FAIL: every layout, timing and equivalence check passed; the bench
       failed as the change predicts (next paragraph), and ``frozen`` on the
       four new clock sinks, which the configuration did not yet except
   * - flat-timing-16
     - Flat timing of the ECO'd top with the partition
     - FAIL: skew between clocks 1.041 ns slow and 0.668 ns typical
   * - flat-timing-17
     - The same, with a clock gate's enable counted apart for any launch clock
     - PASS at the three corners
   * - select-signoff-2
     - Sign-off with ``--record`` and the patched testbench
     - SIGNOFF PASS, 31 checks; wrote the ``cdr_top_eco`` rows of
       ``runs/signoff.csv``

ECO stage
---------

Each new cell goes into the run of fill cells nearest its target that is wide
enough, inside the AHB fence, in its queue's fence or, for a repeater, outside
every fence, while every cell of the start database stays locked. Only the fill
under a new cell is removed (75 fill cells), and the gaps beside it take new fill
(36). The nets whose pins changed lose their wires, and an incremental global
route and a detailed route take them again.

.. code-block:: text

   new paths under the hold guard, round 0: 0
   eco changes: added 49, removed 0, resized 0, moved 0, rerouted nets 91, fill added 36 and removed 75
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off counts 96 rerouted nets, since the router also rewired a few
neighbours of the changed nets. The 49 cells match the specification's table
exactly: 4 select registers and their 4 tie cells, 10 gates for the load, 9 for
the next state, 7 for the read path, 4 select gates at the queue inputs and 11
buffers. No delay cell or antenna diode was needed, so the allowances of the
bound (78) were not used.

The bench of release 1.3
------------------------

select-signoff-1 ran before the testbench patch existed, so the bench of
release 1.3 ran on the patched RTL and netlists. ``test=pattern`` failed on the
reset value (0xF1 seen, 0x01 expected), and the runs that write ``LOG_CTRL``
failed on the fail log, whose count stayed 0 after the bench's writes of 0x01
and 0x03 deselected every channel, as review finding R45 says::

   ERROR pattern t=433.0ns lclk=33: LOG_CTRL reset value: expected 1 (0x1), seen 241 (0xf1)
   ERROR offsets t=12093.6ns lclk=1053: calibration LOG_COUNT: expected 4 (0x4), seen 0 (0x0)

The patched bench carries the select bits in every write and adds two runs
(test plan, Channel select). Power, IR drop, coverage and mutants need the
workload to pass, so they failed with it in this run.

Flat timing
-----------

flat-timing-16 failed the skew between clocks at the slow and typical corners:

.. code-block:: text

   crossing hclk>lclk   setup   1.041  u_ahb.log_select[0]$_SDFFE_PP1P_/CLK (3.561 3.935) > u_queue0.g_entry[7].u_gate.u_cell/CLK (2.766 3.057), 0.128 at tree_root/X
   FAIL        skew between clocks at most 0.6 ns           worst 1.041 ns over 3928 register pairs

Every one of the 32 pairs above the limit ends at the clock pin of a record
queue's entry gate. The select bit reaches the gate's enable through the push,
and the gate's clock pin arrives a gate and a small tree before the registers
behind it. The script already reported an enable register against its own
clock gate apart, since the gate belongs to the tree and its own setup and hold
checks time the path, but only where the enable came from the gate's own clock.
The select registers are the first hclk registers that feed an lclk gate, so the
rule now takes a gate's clock pin as the capture end whatever clock launches
(specification, Skew). Those 32 pairs stand in the gate table of the report,
with the 160 lclk pairs of the queues' own enables.

Before and after
----------------

Release 1.3 is top-signoff-27 and flat-timing-14; release 1.4 is
select-signoff-2 and flat-timing-17. Power is at the throughput workload, at
the typical corner, and IR drop at the top alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Cells at synthesis (sign-off's count)
     - 11,306
     - 11,345
   * - Cells added, removed, resized, moved by the ECO
     -
     - 49, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     -
     - 96
   * - Cell area (um2)
     - 491,711
     - 492,495
   * - Wire length (mm)
     - 2,781.0
     - 2,793.6
   * - Setup slack, every mode (ns)
     - +1.095
     - +1.096
   * - Hold slack, every mode (ns)
     - +0.115
     - +0.115
   * - Power (mW)
     - 97.63
     - 97.64
   * - IR drop at the top, VDD and VSS
     - 0.205%, 0.216%
     - 0.205%, 0.216%
   * - Insertion delay, slow (ns)
     - 4.075
     - 4.075
   * - Skew within lclk, slow (ns)
     - 0.420
     - 0.420
   * - Skew between clocks, slow, typical, fast (ns)
     - 0.372, 0.252, 0.157
     - 0.366, 0.253, 0.158
   * - ``lclk_out`` against its mean, slow (ns)
     - +0.082
     - +0.082
   * - ``hclk_out`` against its mean, slow (ns)
     - +0.076
     - +0.077

The margin of ``lclk_out`` (0.018 ns) is untouched, since the ECO adds no lclk
sink. ``hclk_out`` moved by 1 ps with the four new hclk sinks in the mean.

Select nets
-----------

The worst setup path of each select net at the slow corner, on sign-off's
extraction with the 5% derates. The delay runs from the select register's
output to the select gate's output, against the 3 ns that the specification
gives the nets. The select paths' least hold slack was 0.454 ns at the fast
corner, into ``u_queue2.write_pointer[0]``, on the ECO stage's own extraction.

.. list-table::
   :header-rows: 1

   * - Net
     - Route (mm)
     - Buffers
     - Delay (ns)
     - Setup slack (ns)
     - Worst endpoint
   * - ``log_select[0]``
     - 3.4
     - 5
     - 1.777
     - 6.029
     - ``u_queue0.g_entry[7].u_gate`` (entry gate enable)
   * - ``log_select[1]``
     - 2.1
     - 3
     - 1.259
     - 7.081
     - ``u_queue1.count[3]``
   * - ``log_select[2]``
     - 1.0
     - 2
     - 0.793
     - 7.426
     - ``u_queue2.fail_ready``
   * - ``log_select[3]``
     - 0.5
     - 1
     - 0.569
     - 7.447
     - ``u_queue3.fail_ready``

Sign-off of the ECO'd top
-------------------------

select-signoff-2 (``signoff/cdr_top_eco.toml``, without the release bars)::

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS cdr_top_eco: 31 passed; not applicable: rebuilt, faults, record

Equivalence proves the ECO'd netlist equal to the synthesis of the patched RTL.
The mutants draw 93.3% and 100% with the same two survivors as release 1.3,
the compare counter's saturation bit and an inverted entry gate clock, which
the unit checks of those blocks catch. The record queue check now also runs on
the patched queue with its channel selected (``make record-queue-eco``), and
its bad copy with the entry gates' clock inverted fails there. No mutant fell on
the select logic in this draw; the select runs were shown to fail on a planted
wrong expectation instead (test plan, Channel select).

Not run here: the kit's extra DRC rules (left out above 10,000 cells, as in
release 1.3), a held ``LOG_CTRL`` write with two or three wait states, and a
full log with a deselected channel. The release run of release 1.4 is recorded
in ``runs/release_6.rst``.
