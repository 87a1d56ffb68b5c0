Release 1.7 layouts: both levels again, with release 1.4's pins
================================================================

Release 1.7 changes three units of the partition and three of the top, so
both levels were laid out again from the RTL on release 1.5's floorplan, at 8
threads, and signed off. Four layouts of the partition and five of the top were
made in this order.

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
   134f1ff. Their figures were recorded in ``runs/signoff.csv`` at 6f3ecc5.
   A release run of that commit (release-10) then failed two steps of the
   partition and was stopped. The
   scan shift simulation lost every bit of all four chains (``scan_out`` stuck
   low): the repair after the clock tree had moved the eight scan port gates
   onto an inverted copy of ``scan_en``. Sign-off passed, because every mode
   holds ``scan_en`` by case analysis and the equivalence checks leave the scan
   outputs out. The floorplan check's spoiled copy no longer moved ``reg_sel``,
   whose pin is now FIXED, so the bad run passed where it must fail.
4. After each repair the cts, grt and eco stages now trace every scan enable
   pin to the port and restore its polarity (``flow/scan/scan_enable_polarity.tcl``),
   and the spoiler also moves a FIXED pin. The partition's cts stage moved the
   eight gates back and removed one inverter; the scan shift simulation then
   passed at both levels. On the changed partition views the top's global route
   ended one track over the capacity of one gcell edge (GRT-9010) in the row
   that holds ``u_chan1``'s north edge, where register bus wires from repeaters
   serving two partitions ran along it. The horizontal layers are now kept out
   of that row above each partition, and the global route converges without
   overflow. Sign-off of both with ``--record``, chan-signoff-22 and
   top-signoff-38, passed at commit 3fc24af, and a release run of fc7ba94
   (release-11) was started. The flat timing of these two (flat-timing-33)
   then failed the skew within wclk at the slow corner, 0.652 ns, so release-11
   was stopped. The clock balance at global route had put a 0.31 ns delay cell
   before ``u_chan3``'s clock pins for a gap of 0.215 ns, the nearest of its
   pads, and that partition's registers ended 0.13 ns late on the routed top.
5. A balance pad may now take a group at most the tolerance (0.05 ns) past its
   aim, and the edge row's obstructions leave 30 um clear on either side of
   each partition's clock pins. The four partitions then met the aim within
   17 ps at global route. The top was signed off again with ``--record``
   (top-signoff-39), and its flat timing (flat-timing-34) passed at every
   corner.

Results
-------

.. list-table:: Release 1.6 (release-9) against release 1.7 (chan-signoff-22, top-signoff-39)
   :header-rows: 1

   * - Figure
     - ``cdr_chan`` 1.6
     - ``cdr_chan`` 1.7
     - ``cdr_top`` 1.6
     - ``cdr_top`` 1.7
   * - Setup slack, slow (ns)
     - +0.926
     - +0.937
     - +1.188
     - +0.964
   * - Hold slack, every corner and mode (ns)
     - +0.098
     - +0.146
     - +0.066
     - +0.124
   * - Cells at synthesis
     - 16,034
     - 15,997
     - 11,327
     - 11,416
   * - Cell area (um2)
     - 323,342
     - 326,757
     - 499,606
     - 501,411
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

The partition's least setup slack at the slow corner is on the comparator
input port path ``cmp_data[4]`` into ``u_recovery.u_front.pin_data[4]``, the
top's on the port ``wrst_n`` into ``u_resets.wrst_q``, both with the ports'
budgets. The top's least hold slack is between two record queue entries at
the fast corner. The top's repair stage after routing found 3 hold endpoints
under its margin on its own extraction and added 152 buffers and resized 42
cells for them (``eco changes: added 152, resized 42, removed 0``).
The partition's power rose by 0.75 mW against release 1.6, which was not
traced to its cause.

The partition's sign-off run::

    SIGNOFF PASS cdr_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=15997 cell_area_um2=3.2676e+05 wire_length_um=9.6143e+05 power_mw=20.05 setup_slack_ns=0.93661 hold_slack_ns=0.14569

and the top's::

    SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: synth_cells=11416 cell_area_um2=5.0141e+05 wire_length_um=2.8093e+06 power_mw=94.405 setup_slack_ns=0.96417 hold_slack_ns=0.12407

The scan shift simulation of the final layouts passed through all chains
(4 in the partition, 593 flops at most; 20 at the top, 1,179 at most), with
no mismatch after the capture.

What was not run or not found
-----------------------------

- Where the partition's 0.75 mW went was not traced.
- chan-signoff-19, chan-signoff-20 and top-signoff-35 were not run with
  ``--record``, and top-signoff-36 did not finish.
- The sign-off runs of step 3 use sign-off's own bars. The release bars are
  applied by the release run (``runs/release_12.rst``).
