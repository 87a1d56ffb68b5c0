Release 1.8 layouts: the partition with the search bound, and the top on its views
==================================================================================

Release 1.8 changes one unit of the partition (``chan_aligner``: a bit per
window half-word that bounds the search at ``PATTERN_WORDS``), so both levels
were laid out again from the RTL on release 1.5's floorplan with release 1.4's
pins, at 8 threads, and signed off. The top's RTL is unchanged, and the top was
laid out on the new partition views. Two layouts of the partition and one of
the top were made.

1. chan-route-9: the first partition layout stopped at its route stage, whose
   log check failed on one gcell edge over its adjusted capacity:

   .. code-block:: text

      [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

   The global-route stage before it had ended within capacity after four
   extra rounds. The route stage then routed the same placement globally once
   more from scratch, and that route stopped after six rounds with one track
   over on a Metal2 edge at (676.8, 604.8) to (684.0, 612.0) um, by the
   northwest corner of the capture buffer, with 18 nets through it against 17
   tracks. The detailed route of that run was clean, but the stage does not
   pass with an overflow.
2. chan-route-10: the partition's route stage now follows the guides that the
   global-route stage saved with its database, as the top's route stage has
   done since top-route-16, and no longer routes globally again. The layout
   routed with no overflow and no violation of the router's final check.

The top was then laid out on the partition's new views. Its repair stage after
routing found no fault on its own extraction and changed no cell (``eco
changes: added 0 (), resized 0, removed 0``), where release 1.7's had added 152
buffers for three hold endpoints.

Sign-off
--------

The partition's first run, chan-signoff-23, passed every check but its record,
which compared with release 1.7's figures (``power_mw: 18.523, recorded as
20.05``). The top's first run, top-signoff-40, ran beside chan-signoff-24 and
failed its DRC, LVS, power, IR and levels checks on that account, because each
reads the partition's own sign-off report, which chan-signoff-24 was then
writing. Without that report its DRC checked the partitions' inside, and
flagged 2,048 Metal1 pin shapes off the 5 nm grid (``metal1_pin_Offgrid``), all
in a 0.6 um band at y = 620.1 to 620.7 um inside the four partitions' capture
SRAMs, at x = 733.5 to 4,567.2 um. These are shapes of the kit's
``RM_IHPSG13_1P_256x32_c2_bm_bist`` layout, which the partition's own run
leaves out as a black box, as every run leaves the kit's SRAMs. chan-signoff-24 and top-signoff-41 were then run with ``--record``,
one after the other, and both gave ``SIGNOFF PASS`` in ``func``, ``shift`` and
``capture``. Both ran the bench of release 1.7, since the two cases of release
1.8 (``runs/bench_release_1_8.rst``) joined the bench while they ran.

.. code-block:: text

   SIGNOFF PASS cdr_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=15924 cell_area_um2=3.2223e+05 wire_length_um=9.5494e+05 power_mw=18.523 setup_slack_ns=0.8937 hold_slack_ns=0.096896
   SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=11388 cell_area_um2=5.0291e+05 wire_length_um=2.8352e+06 power_mw=88.213 setup_slack_ns=1.1048 hold_slack_ns=0.061054

The flat timing of the two, flat-timing-35, passed at the three corners.

.. code-block:: text

   PASS        insertion delay at most 5.1 ns               4.264 ns at u_queue1.g_entry[2].entry_q[5]$_DFF_P_/CLK (lclk), 179 spare flops without a clock left out
   PASS        lclk_out within 0.1 ns of mean lclk          -0.014 ns, pin 3.934 ns against 3.948 ns over 12817 sinks
   PASS        hclk_out within 0.1 ns of mean hclk          +0.032 ns, pin 4.010 ns against 3.979 ns over 862 sinks
   PASS        skew within wclk at most 0.6 ns              worst 0.433 ns over 2014 register pairs, spread 0.174 ns
   PASS        skew within lclk at most 0.6 ns              worst 0.420 ns over 469914 register pairs, spread 0.289 ns
   PASS        skew within hclk at most 0.6 ns              worst 0.368 ns over 10579 register pairs, spread 0.138 ns
   PASS        skew between clocks at most 0.6 ns           worst 0.336 ns over 3863 register pairs, table in skew_report_slow.rst

Results
-------

.. list-table:: Release 1.7 (chan-signoff-22, top-signoff-39, flat-timing-34) against release 1.8 (chan-signoff-24, top-signoff-41, flat-timing-35)
   :header-rows: 1

   * - Figure
     - ``cdr_chan`` 1.7
     - ``cdr_chan`` 1.8
     - ``cdr_top`` 1.7
     - ``cdr_top`` 1.8
   * - Setup slack, slow (ns)
     - +0.937
     - +0.894
     - +0.964
     - +1.105
   * - Hold slack, every corner and mode (ns)
     - +0.146
     - +0.097
     - +0.124
     - +0.061
   * - Cells at synthesis
     - 15,997
     - 15,924
     - 11,416
     - 11,388
   * - Cell area (um2)
     - 326,757
     - 322,228
     - 501,411
     - 502,912
   * - Power at the throughput workload (mW)
     - 20.1
     - 18.5
     - 94.4
     - 88.2
   * - Static IR drop of the level
     - 0.061%
     - 0.052%
     - 0.207%
     - 0.191%
   * - Skew within wclk, lclk, hclk (flat, slow, ns)
     -
     -
     - 0.339, 0.552, 0.341
     - 0.433, 0.420, 0.368
   * - ``lclk_out``, ``hclk_out`` against their clock's mean (flat, slow, ns)
     -
     -
     - -0.040, +0.048
     - -0.014, +0.032
   * - Mutants caught (all, control)
     - 96.7%, 100%
     - 96.7%, 100%
     - 93.3%, 100%
     - 93.3%, 100%

The partition's least setup slack at the slow corner is on the comparator
input port path ``cmp_data[5]`` into ``u_recovery.u_front.pin_data[5]``, with
the port's budget, and its least hold slack at the fast corner is from
``feed_data_pin[38]`` into the care buffer's data pin. The top's least hold
slack is on the port ``wrst_n`` into ``u_resets.wrst_q`` at the fast corner,
with the port's budget. The top's power falls with its partitions' (four times
1.5 mW).

What was not run or not found
-----------------------------

- The partition's power fell from 20.1 to 18.5 mW and its cell area by
  4,529 um2. The change itself adds a handful of cells; where the rest went
  was not traced, as the rise of release 1.7 was not.
- chan-signoff-23 and top-signoff-40 were not run with ``--record``. The
  sign-off runs above use sign-off's own bars; the release bars are applied by
  the release run.
- The sign-off runs above ran the bench of release 1.7 on release 1.8's RTL and
  netlists, so their coverage and mutant figures are of that bench.
