First whole sign-offs of cdr_chan (chan-signoff-1 to chan-signoff-5)
=====================================================================

``make signoff-chan`` runs ``signoff run signoff/cdr_chan.toml`` on the final
DEF and GDS of the routed partition, with the synthesized netlist as
``files.synth``. chan-signoff-1 judged the layout of chan-route-2 (partition
RTL as of commit 6fc94f0), chan-signoff-2 and chan-signoff-3 that of
chan-route-3 (commit 28d19a0), chan-signoff-4 that of chan-route-4 and
chan-signoff-5 that of chan-route-5 (both commit 30d1417). All ran with
uncommitted changes to the flow, constraints and sign-off configuration, and
the testbench changed between some of them. A whole run takes about 30
minutes on eight cores, of which DRC takes 22 to 29.

First run
---------

chan-signoff-1 ended in SIGNOFF FAIL. The layout passed every check of its
own (placement, antenna, grid, routing, drc, lvs, ir, power, electrical,
slack, clocks, equiv, rtl). The rest failed on the configuration and on the
testbench:

::

    FAIL  structure    fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, scan_lockup_3_1
                       fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  crossings    fail unlisted/func: 846 crossings with no [[crossing]] entry: u_aligner.align_offset[9] (lclk) to reg_rdata[9] (hclk), ...
    FAIL  bench        fail run/test=pattern, fail run/test=resets
    ERROR record       runs/signoff.csv has no row for cdr_chan

We fixed what belongs to the configuration:

- The two lockup latches that scan stitching adds are listed under
  ``[[allow]]`` as latches.
- ``test_mode`` is listed as an unread input. The partition holds no clock
  gate, so the port has nothing to open, and it keeps the partition's scan
  interface the same as the top's.
- wclk, lclk and hclk are declared related clocks. lclk and hclk are gated
  from wclk at the top and rise with it, and the SDC times all three as one
  family, so the 846 crossings are left to timing.
- chan-signoff-2 ran with ``--record`` and wrote ``runs/signoff.csv``.

The bench failures belonged to RTL that was changed before chan-route-3
(commit 466d46e), and chan-signoff-2 passed all nine runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - chan-signoff-1
     - chan-signoff-2
   * - Setup slack, func, slow (ns)
     - +0.941
     - +1.241
   * - Setup slack, func, fast (ns)
     - +1.534
     - +1.669
   * - Hold slack, func, fast (ns)
     - +0.051
     - +0.027
   * - Hold slack, shift, fast (ns)
     - +0.051
     - +0.027
   * - Hold slack, func, slow (ns)
     - +0.195
     - +0.166
   * - Clock skew (ns)
     - 0.098
     - 0.114
   * - Port skew (ns)
     - 0.070
     - 0.055
   * - Mean register arrival, slow, wclk / lclk / hclk (ns)
     - 0.932 / 0.993 / 0.971
     - 0.912 / 0.899 / 0.848
   * - Mean register arrival, fast, wclk / lclk / hclk (ns)
     - 0.417 / 0.437 / 0.420
     - 0.384 / 0.380 / 0.368
   * - Clock slew at typical (ps)
     - 52
     - 52
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - IR drop
     - 0.08%
     - 0.12%
   * - Power, workload (mW)
     - 21.1
     - 19.4
   * - Utilisation
     - 47.9%
     - 47.7%

Sign-off's clock means leave out the SRAM pins, which the flow's own figures
include. Both give a gap under 0.1 ns between the three clocks at both
corners.

chan-signoff-2 ended in SIGNOFF FAIL on three kinds of items:

- ``bench``, ``coverage`` and ``mutants`` failed on pending rows that nothing
  failed under any more, since the testbench now passed. The rows were
  removed.
- ``mutants``: 22 of 30 mutants caught (73.3%, bar 85%), with survivors in
  ``chan_aligner.sv`` (line 224), ``chan_sampler.sv`` (line 34) and
  ``chan_align_search.sv`` (lines 26, 66 and 88). The control mutants reached
  17 of 20 (85%, bar 70%).
- ``gatesim``: every run from seeds 1 and 3 and from all ones reports an
  ``lclk_out`` period below two wclk cycles after ``div_rst_n`` at 10 ns, in
  the first lclk cycle. On the routed netlist, two seeds also see
  ``flag_fail`` and ``flag_pass`` high at 4.3 ns, and the dead-channel run takes
  a random ``flag_lock`` in cycle 1 as its first lock. All of these come
  before the resets have acted, and the same checks fail on the synthesized
  netlist without scan.

Both were listed in ``signoff/pending`` with their figures for
chan-signoff-3.

Later runs
----------

- chan-signoff-3 (same layout) passed every layout, timing and logic check
  again (DRC 0 markers in 1,447 s), and the mutant and gate-level rows
  matched. By then the testbench had changed: its dead-channel run failed on
  RTL (ch2 ``flag_fail`` at 130,060 ns), which stopped coverage and mutants,
  and ``bench_cycles`` moved from 4,341 to 4,471 against the recorded figure.
- chan-signoff-4 judged chan-route-4, whose scan outputs leave through the new
  ``scan_en`` gates. It failed one electrical item and was stopped:

  ::

      FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]

  ``buffer_ports`` leaves out ports that are constant under case analysis,
  and ``scan_out`` is constant while ``scan_en`` is held low. The placement
  script now puts a buffer after each gate (chan-route-5).
- chan-signoff-5 ran with ``--record`` on chan-route-5 and ended in
  SIGNOFF OPEN: 24 checks passed, and bench, coverage, mutants and gatesim
  failed only on rows of ``signoff/pending`` (the dead-channel run of the
  testbench, ch2 ``flag_fail`` at 130,106 ns, on RTL and on both netlists).

.. list-table::
   :header-rows: 1

   * - Figure
     - chan-signoff-5
   * - Setup slack, func, slow (ns)
     - +1.311
   * - Hold slack, fast (ns)
     - +0.032 (func and shift)
   * - Clock skew (ns)
     - 0.133
   * - Mean register arrival, slow, wclk / lclk / hclk (ns)
     - 0.809 / 0.887 / 0.865
   * - Mean register arrival, fast, wclk / lclk / hclk (ns)
     - 0.375 / 0.390 / 0.370
   * - Router violations, DRC markers
     - 0, 0
   * - IR drop
     - 0.15%
   * - Power, workload (mW)
     - 19.3
   * - Verdict
     - SIGNOFF OPEN

Open
----

- Hold at the fast corner has only 0.027 to 0.051 ns left after sign-off's
  0.88 RC scaling (0.032 ns in chan-signoff-5), against 0.10 ns on
  global-route estimates. A hold repair on extracted parasitics would give it
  more room.
- The clock balance is judged on placement estimates, and the gap between
  the clocks' means moved by up to 0.09 ns between those and the extracted
  routes.
- The dead-channel run of the testbench, and with it coverage, mutants (22 of
  30 caught when they last ran) and the gate-level runs, belong to the
  testbench and the channel RTL.
