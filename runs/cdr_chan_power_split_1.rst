Partition power: workload against layout (power-split-1 and power-split-2)
==========================================================================

The partition's power at the throughput workload, typical corner, fell from
20.96 mW in release 1.4 (commit 765848b, chan-signoff-11) to 19.27 mW in
release 1.5 (commit d0bd669, chan-signoff-16). Two things changed between
them. The testbench's workload run grew from 4,475 to 4,485 lclk cycles when
the channel select was folded into the RTL and testbench, and the partition
was laid out again with spare cells. Release 1.5's release record left the
two unseparated. We ran sign-off's power check twice on release 1.5's layout,
once with release 1.5's testbench and once with release 1.4's, so that the
two runs differ in activity alone.

Almost all of the drop comes from the layout. With release 1.4's activity
release 1.5's layout reads 19.28 mW, only 0.013 mW above the control, so the
workload accounts for 0.013 mW (about 1%) of the 1.69 mW and the layout for
1.68 mW.

Runs
----

Both runs read release 1.5's partition as built (``build/cdr_chan/final.def``,
``final.gds``, ``synth.v``) in mode ``func`` at ``typ_1p20V_25C``. Sign-off
runs the workload on the final netlist itself, so the activity is chosen by
the design file's testbench. Release 1.4's testbench drives release 1.4's
top, whose LOG_CTRL has no select field. Its calibration writes LOG_CTRL as
0x3, which on release 1.5's top would deselect every channel from the fail
log, so the testbench was run with the top's RTL of 765848b. The partition's
RTL is the same at both commits, and only ``rtl/cdr_top.sv``,
``rtl/top_ahb.sv``, ``rtl/top_fail_queue.sv`` and the two testbench files
differ.

Release 1.4's sources were taken from git into the build folder, and its
design file is ``designs/cdr_chan.json`` of 765848b (equal to release 1.5's)
with every RTL, testbench and include path moved under that folder
(``runs/power_split/cdr_chan_r14.json``, whose paths point at the extracted copy)::

   git archive 765848b rtl tb designs/cdr_chan.json | tar -x -C build/power_split/r14

One configuration serves both runs. It is ``signoff/cdr_chan.toml`` with the
design file taken from a variable, and the run name kept as ``cdr_chan``
(``runs/power_split/cdr_chan_split.toml``):

.. code-block:: diff

   --- signoff/cdr_chan.toml
   +++ runs/power_split/cdr_chan_split.toml
   @@ -1,10 +1,16 @@
    include = "signoff/cdr_chan.limits.toml"
   -design = "designs/cdr_chan.json"
   +name = "cdr_chan"
   +design = "$activity"

    # lclk and hclk come from clock gates on wclk at the top, rise with wclk and
    # are timed with it as one synchronous family.
    related_clocks = [["hclk", "lclk"], ["hclk", "wclk"], ["lclk", "wclk"]]

   +# ACTIVITY
   +# The bench whose workload gives the activity: release 1.5's by default.
   +[vars]
   +activity = "designs/cdr_chan.json"
   +
    [files]
    synth = "build/cdr_chan/synth.v"
    def = "build/cdr_chan/final.def"

The two runs, one after the other at four cores:

.. code-block:: text

   signoff run runs/power_split/cdr_chan_split.toml --only power \
       --out build/power_split/control -j 4
   signoff run runs/power_split/cdr_chan_split.toml --only power \
       -D activity=runs/power_split/cdr_chan_r14.json \
       --out build/power_split/act14 -j 4

Both passed 5 of 5 items, with every one of the 71,745 pins annotated and the
clocks run at 5.716, 11.432 and 22.864 ns::

   power-split-1   PASS  power  5 of 5 items passed, 571 s   power_mw=19.266
                   FIGURE cycles 4485
   power-split-2   PASS  power  5 of 5 items passed, 489 s   power_mw=19.279
                   FIGURE cycles 4475

Results
-------

Power at the throughput workload, typical corner (mW). Release 1.4's row is
chan-signoff-11's recorded figure, which chan-signoff-15 (release-6, a clean
checkout of 765848b) read again as 21.0 mW. Its split was not recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Activity
     - Cycles
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Macro
   * - chan-signoff-11
     - 1.4
     - 1.4
     - 4,475
     - 20.958
     -
     -
     -
     -
     -
   * - power-split-2
     - 1.5
     - 1.4
     - 4,475
     - 19.279
     - 15.874
     - 3.400
     - 0.0048
     - 4.491
     - 2.880
   * - power-split-1 (control)
     - 1.5
     - 1.5
     - 4,485
     - 19.266
     - 15.863
     - 3.399
     - 0.0048
     - 4.491
     - 2.869
   * - chan-signoff-16
     - 1.5
     - 1.5
     - 4,485
     - 19.266
     - 15.863
     - 3.399
     - 0.0048
     - 4.491
     - 2.869

The control reproduces chan-signoff-16 to every printed digit (19.2663 mW),
so the variant configuration measures what the committed one does.

Release 1.5's workload is 10 lclk cycles (114.3 ns) longer and spends
1.56 nJ more (988.91 against 987.35 nJ). Spread over those cycles the added
energy is 13.6 mW, below the run's mean, so the mean falls by 0.013 mW, most
of it in the macros (0.010 mW). The clock power differs by less than 0.001 uW
between the two runs, and sequential and combinational power by 1.0 and
1.4 uW.

.. list-table::
   :header-rows: 1

   * - Cause
     - Runs compared
     - Share of the drop (mW)
   * - Workload
     - power-split-2 less power-split-1
     - 0.013
   * - Layout
     - chan-signoff-11 less power-split-2
     - 1.679
   * - Total
     - chan-signoff-11 less chan-signoff-16
     - 1.691

Not checked
-----------

- The reverse order (release 1.4's layout on release 1.5's activity) was not
  run, because that layout was not rebuilt. The interaction between the two
  causes is therefore not measured, though a 0.013 mW activity effect on one
  layout leaves little room for it.
- Release 1.4's internal, switching, clock and macro split is not recorded in
  ``runs/signoff.csv``, and chan-signoff-11's report is not kept. Which group
  carries the layout's 1.68 mW was not found.
- Release 1.4's figure was not measured again with the sign-off that ran
  these two runs.
- Only the power check ran. The static IR drop at release 1.4's activity, the
  slow and fast corners and the other modes were not run. Glitch power is
  left out of every figure, as sign-off notes.
