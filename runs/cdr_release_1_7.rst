Release 1.7 layouts: both levels again, with release 1.4's pins
================================================================

Release 1.7 changes three units of the partition and three of the top, so
both levels were laid out again from the RTL on release 1.5's floorplan, at 8
threads, and signed off. Three layouts of each level were made in this order.

1. The RTL of 79e7a2c. The partition's sign-off run chan-signoff-19 passed,
   and the top's top-signoff-35 passed every check but its record, which had
   no power figure yet. The flat timing of these two, flat-timing-31, is in
   ``runs/flat_timing_3.rst``. The hand-off abstracts of both levels then
   failed ``make compare-abstracts``: 133 of the partition's 268 signal pins
   and 152 of the top's south pins stood elsewhere than in release 1.4. The
   partition's pins had been placed by the pin placer inside their segments,
   which orders them by the netlist, and the partition's netlist had changed
   for the first time since release 1.4. The top's south pins follow the
   partition's.
2. The partition's pins placed from a table written from release 1.4's
   abstract (``flow/cdr_chan/pins.tcl``, by ``scripts/edge_pins.py
   --all-edges``), as the top's west and east pins already were. Every pin of
   the partition's views and of the top's DEF then equalled release 1.4's. The
   partition's sign-off run chan-signoff-20 passed every layout check and
   failed on the bench, whose one-cycle ``lrst_n`` test showed stale flags
   (design review, R81). The top's run on this layout, top-signoff-36, was
   stopped after LVS, since the top's RTL was to change.
3. The flag mend in ``top_feed_slice`` (commit 3022adb), a new top layout on
   the partition of step 2, and sign-off of both with ``--record``:
   chan-signoff-21 and top-signoff-37, both ``SIGNOFF PASS``, at commit
   134f1ff. Their figures are in ``runs/signoff.csv`` (6f3ecc5).

Results
-------

.. list-table:: Release 1.6 (release-9) against release 1.7 (chan-signoff-21, top-signoff-37)
   :header-rows: 1

   * - Figure
     - ``cdr_chan`` 1.6
     - ``cdr_chan`` 1.7
     - ``cdr_top`` 1.6
     - ``cdr_top`` 1.7
   * - Setup slack, slow (ns)
     - +0.926
     - +0.566
     - +1.188
     - +1.076
   * - Hold slack, every corner and mode (ns)
     - +0.098
     - +0.146
     - +0.066
     - +0.082
   * - Cells at synthesis
     - 16,034
     - 15,997
     - 11,327
     - 11,407
   * - Cell area (um2)
     - 323,342
     - 326,735
     - 499,606
     - 503,665
   * - Power at the throughput workload (mW)
     - 19.3
     - 20.1
     - 91.3
     - 94.4
   * - Static IR drop of the level
     - 0.060%
     - 0.061%
     - 0.199%
     - 0.207%
   * - Mutants caught (all, control)
     - 96.7%, 100%
     - 96.7%, 100%
     - 93.3%, 100%
     - 93.3%, 100%

The partition's setup slack fell by 0.36 ns and its power rose by 0.75 mW.
Its least setup slack at the slow corner is on the path from the port
``scan_in[3]`` through its gate and delay cell to the scan input of
``u_aligner.u_search.cared2[22][2]``, which ``func`` times from wclk to lclk
with the port's budget. The functional paths were not ranked apart here. The top's least hold slack is the port
``wrst_n`` into ``u_resets.wrst_q`` at the fast corner (+0.082 ns in
``shift``, +0.088 ns in ``func``). The repair stage after routing changed no
cell at the top (``eco changes: added 0, resized 0, removed 0``).

The sign-off figures of the partition's run::

    SIGNOFF PASS cdr_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=15997 cell_area_um2=3.2674e+05 wire_length_um=9.6184e+05 power_mw=20.051 setup_slack_ns=0.56586 hold_slack_ns=0.14594

and of the top's::

    SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: synth_cells=11407 cell_area_um2=5.0366e+05 wire_length_um=2.8034e+06 power_mw=94.356 setup_slack_ns=1.0761 hold_slack_ns=0.081588

What was not run or not found
-----------------------------

- Where the partition's 0.36 ns of setup slack and 0.75 mW went was not
  traced path by path.
- chan-signoff-19 and top-signoff-35 were not run with ``--record``, and
  top-signoff-36 did not finish.
- The sign-off runs of step 3 use sign-off's own bars. The release bars are
  applied by the release run (``runs/release_10.rst``).
