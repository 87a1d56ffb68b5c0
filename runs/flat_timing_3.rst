Flat timing 3: the channel select crossing held to the skew limit
==================================================================

Cause
-----

In releases 1.4 to 1.6 the channel select registers ``u_ahb.log_select[3:0]``
(hclk) drove the enable pins of the 32 record queue entry gates
``u_queue*.g_entry[*].u_gate`` (lclk). A gate's clock pin arrives about 0.8 ns
before the registers behind it, so these hclk to lclk paths had more skew
between clocks than any other crossing. The flat timing of those releases
counted every pair that ends at a clock gate apart from the crossings, whatever
clock launched it, so the figure signed off for the target left them out.

The flat timing now counts a pair as a crossing whenever its two clocks differ,
and reports apart only an enable register of the gate's own clock. Release 1.7
registers the select in each queue on the queue's lclk (``select_q``), a flop
of the balanced tree, so no crossing ends at a gate's enable.

Runs
----

The runs use the flat timing script of commit 5cede62, unchanged since,
and constraints/cdr_top_func.sdc, which is the same at every commit named here.

- flat-timing-30 is the bad input. Release 1.6 was built from a clean clone of
  a75490a (the partition, release 1.5's top and its metal-only change, at 8
  threads), and the sign-off command wrote the netlists and parasitics with
  ``--only parasitics`` for the partition and the changed top. Only those two
  sign-off groups ran on this build.
- flat-timing-31 is release 1.7's first layout, from the sign-off runs
  chan-signoff-19 and top-signoff-35 of 54226a3, with the planted-delay check.
- flat-timing-32 is release 1.7's layout with the partition's pins from
  release 1.4's table and the flag mend, from chan-signoff-21 and
  top-signoff-37 of 134f1ff, with the planted-delay check.
- flat-timing-34 is release 1.7's final layout, with the scan enable polarity
  restored and the top's clock balance pads held to their aim, from
  chan-signoff-22 and top-signoff-39, whose inputs are those of b5997bc, with
  the planted-delay check (``runs/cdr_release_1_7.rst``, which also gives
  flat-timing-33, which failed the skew within wclk).

.. list-table:: hclk to lclk crossings at the top (``top>top``) and the verdict
   :header-rows: 1

   * - Layout
     - Corner
     - Pairs
     - Worst of the pairs (ns)
     - Worst crossing (ns)
     - Skew between clocks
   * - Release 1.6 (flat-timing-30)
     - slow
     - 193
     - 1.134
     - 1.134
     - FAIL
   * - Release 1.6 (flat-timing-30)
     - typical
     - 193
     - 0.717
     - 0.717
     - FAIL
   * - Release 1.6 (flat-timing-30)
     - fast
     - 193
     - 0.492
     - 0.492
     - PASS
   * - Release 1.7 first (flat-timing-31)
     - slow
     - 128
     - 0.321
     - 0.469
     - PASS
   * - Release 1.7 first (flat-timing-31)
     - typical
     - 128
     - 0.212
     - 0.273
     - PASS
   * - Release 1.7 first (flat-timing-31)
     - fast
     - 128
     - 0.151
     - 0.170
     - PASS
   * - Release 1.7, flag mend (flat-timing-32)
     - slow
     - 129
     - 0.325
     - 0.446
     - PASS
   * - Release 1.7, flag mend (flat-timing-32)
     - typical
     - 129
     - 0.227
     - 0.285
     - PASS
   * - Release 1.7, flag mend (flat-timing-32)
     - fast
     - 129
     - 0.138
     - 0.187
     - PASS
   * - Release 1.7 final (flat-timing-34)
     - slow
     - 129
     - 0.398
     - 0.434
     - PASS
   * - Release 1.7 final (flat-timing-34)
     - typical
     - 129
     - 0.260
     - 0.290
     - PASS
   * - Release 1.7 final (flat-timing-34)
     - fast
     - 129
     - 0.180
     - 0.201
     - PASS

Release 1.6 at the slow corner, the worst pairs::

    crossing hclk>lclk   setup   1.134  u_ahb.log_select[0]$_SDFFE_PP1P_/CLK (3.732 4.125) > u_queue0.g_entry[4].u_gate.u_cell/CLK (2.863 3.164), 0.128 at tree_root/X
    FAIL        skew between clocks at most 0.6 ns           worst 1.134 ns over 3929 register pairs, table in skew_report_slow.rst
    FLAT TIMING FAIL (slow)

Release 1.7's first layout at the slow corner::

    hclk>lclk   top>top                128      0.294      0.321
    crossing lclk>wclk   hold    0.469  u_chan1/scan_lockup_3_0/GATE_N (3.529 3.900) > u_chan1/u_recovery.u_front.pin_data[16]$_DFF_P_/CLK (3.819 4.221), 0.223 at u_leaf1_wclk/X
    PASS        skew between clocks at most 0.6 ns           worst 0.469 ns over 3865 register pairs, table in skew_report_slow.rst
    PLANTED DELAY PASS (slow)

In release 1.7's first layout the enables of gates of their own clock, reported apart, are 32
``partition>top`` and 160 ``top>top`` lclk pairs (setup view 0.941 ns at most)
and 12 wclk pairs at the top (the leaves' enables).

What was not run
----------------

The release 1.6 build was not signed off in full here: its sign-off figures
are those of release-9. The flat timing of release 1.7 at the release bars is
repeated by the release run. The planted-delay checks of flat-timing-32 and
flat-timing-34 moved 843 crossing pairs by the planted delay and failed the
limit at 1.0 ns (1.374 and 1.293 ns), as they must.
