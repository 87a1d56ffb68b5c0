Interface timing of release 1.7 from two probe simulations
==========================================================

The interface note left several timings of release 1.7 open that a bench
written from it has to know: when a written register acts, which slice after an
``ENABLE`` write is word 0, the lclk cycle that a register read returns, when a
``CAP_DATA`` read counts as after the stop, the cycle in which a fail log read
takes the port, how far a flag lags its ``STATUS`` bit, when a word counts as
freed, and ``TIMESTAMP``'s origin after ``div_rst_n``. It also stated a few
things that the design does not do, among them that every comparator word
during ``wrst_n`` is invalid and that the last divided edge can come two wclk
edges after ``div_rst_n``. The alignment note gave the throttle one word too
many.

We read each figure from the RTL and then ran two probe benches on it, to see
the figure at the ports rather than trust the reading. The RTL is that of
b5997bc, unchanged since. The notes now give the figures below. The design was
not changed.

Runs
----

Both probes are in ``runs/probes`` and print figures without a verdict. They
are not part of ``make`` or CI. Verilator 5.046 built them with the kit's SRAM
models (``--binary --timing``, ``+define+FUNCTIONAL``, random initial values,
seed 1).

- ``doc_timing_probe_tb.sv`` runs ``cdr_top`` with its own AHB master. It
  forces three nets of the partitions, so that a value with a known cycle is
  seen at the ports: ``u_chan2.slips`` to the lclk edge count, ``u_chan2``'s
  capture ``STOPPED`` at chosen edges, and ``u_chan3``'s ``LOCK`` state. The
  forced values change at a wclk falling edge, since at an lclk edge they race
  the partitions' own gated lclk (the first attempt did so and read the
  ``CAP_DATA`` boundary one edge late).
- ``doc_buffer_probe_tb.sv`` runs ``chan_pattern_buf`` alone, fills it with a
  source that sends only while ``feed_ready`` is high, and then takes the two
  half-words of word 0.

The top probe was built and run from the repository's root as follows, and the
buffer probe likewise, with top module ``buffer_probe_tb``, ``rtl/chan_pattern_buf.sv``,
``rtl/sram_2p_512x32.sv`` and the two 2P models.

.. code-block:: text

   S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -j 4 --top-module probe_tb -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ps/1ps +define+FUNCTIONAL --x-assign unique --x-initial unique \
       --Mdir build/probe -o probe_tb <design.json files> tb/cells/sg13g2_slgcp_1.v \
       $S/RM_IHPSG13_2P_512x32_c2_bm_bist.v $S/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
       $S/RM_IHPSG13_1P_256x32_c2_bm_bist.v $S/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
       $S/RM_IHPSG13_1P_core_behavioral_bm_bist.v runs/probes/doc_timing_probe_tb.sv
   build/probe/probe_tb +verilator+rand+reset+2 +verilator+seed+1

Lines from the logs (E is the hclk edge that ends the access's data phase, in
lclk edges):

.. code-block:: text

   PROBE ENABLE write ch0: 0 wait states, run rises at E+(5), first slice written was accepted at E+(3)
   PROBE ENABLE write ch1 held: 3 wait states, run rises at E+(3), first slice written was accepted at E+(1)
   PROBE SLIPS read ch2: 3 wait states, A = E+(-8), reg_sel at the partition port from E+(-8), reg_ready from E+(-4), value of the lclk cycle from E+(-5)
   PROBE CAP_DATA read ch2, reg_sel taken by the pin register at R = E+(-10), stop at R+(2):  OKAY after 5 wait states
   PROBE CAP_DATA read ch2, reg_sel taken by the pin register at R = E+(-10), stop at R+(3): ERROR after 5 wait states
   PROBE log read: 3 wait states, A = E+(-8), takes the port in the lclk cycle from E+(-7)
   PROBE log read held behind the clear: 5 wait states, A = E+(-12), takes the port in the lclk cycle from E+(-7)
   PROBE flag_lock[3] rises at F+(2), F the lclk edge from which the state bit is high
   PROBE wrst_n low 4 edges, first low edge E0 one wclk edge after an lclk edge: invalid pairs taken at E0+(5) to E0+(9) (words E0+(2) to E0+(7)), 0 pairs differ from words E0+2 to E_last+3 invalid
   PROBE wrst_n low 4 edges, first low edge E0 at an lclk edge: invalid pairs taken at E0+(4) to E0+(8) (words E0+(1) to E0+(6)), 0 pairs differ from words E0+2 to E_last+3 invalid
   PROBE div_rst_n low 8 edges: last lclk_out rise at E0+(1)
   PROBE div_rst_n low 8 edges: first lclk_out rise after the release at R0+(3), R0 the first edge that samples it high
   PROBE div_rst_n low 8 edges: TIMESTAMP after lclk_out edges 1 to 8 after the release: '{'h228, 'h229, 'h0, 'h0, 'h1, 'h2, 'h3, 'h4}
   PROBE fill with no delay stops at 508 words held, feed_ready 0
   PROBE feed_ready high from cycle 610, the high half-word taken in cycle 609 (c+1), lead 507

The ``wrst_n`` probe ran 1 to 4 low edges at both lclk phases, and every pair
that the loop took matched the rule that words from E0 + 2 to the third edge
after the last low edge are invalid. When E0 is an lclk edge, the word of
E0 + 1 is lost as well, because its pair partner is the invalid word of E0 + 2,
which is what the rule gives.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Point
     - Before
     - Now
   * - Written value used from
     - "a few cycles after the write"
     - lclk edge E + 5, or E + 3 for a write that waited for the register bus
   * - Slices after an ``ENABLE`` write
     - the first accepted is word 0
     - up to edge E + 2 kept or discarded, from E + 3 kept
   * - Register read value
     - not given
     - the lclk cycle that ends where ``reg_ready`` rises
   * - ``CAP_DATA`` read near the stop
     - not given
     - entry when the request reaches the partition two lclk cycles or less
       before the stop
   * - Fail log read takes the port
     - not given
     - the lclk cycle from E - 7
   * - Flag behind its ``STATUS`` bit
     - not given
     - two lclk edges
   * - Word freed
     - not given
     - in the cycle that takes its high half-word, ``feed_ready`` at the
       partition two cycles later
   * - Words held with ``feed_ready`` high after
     - at most 508
     - at most 507
   * - Comparator words made invalid by ``wrst_n``
     - every word during the reset
     - from E0 + 2 to three edges after the last low edge
   * - Last divided edge after ``div_rst_n``
     - up to edge 2
     - edge 1
   * - First divided edge after the release
     - third wclk edge (integration notes)
     - fourth, the third after the first that samples it high
   * - ``TIMESTAMP`` L0 after ``div_rst_n``
     - not given
     - the third ``lclk_out`` edge after the release (later corrected, see
       below)

Not run
-------

- ``PASS`` and ``FAIL`` behind their ``STATUS`` bits were read from the RTL,
  which drives all three flags through the same two registers. Only ``LOCK``
  was forced.
- The accesses behind a held ``LOG_CTRL`` write were not simulated. In the RTL
  its clear keeps the fail log port busy for accesses with d up to its wait
  states plus 3, and the note leaves d up to its wait states plus 6 untimed.
- ``div_rst_n`` was probed with 8-cycle pulses only, and the flags after a
  one-cycle pulse were not probed. The ``TIMESTAMP`` rule taken from those
  pulses fails after a one-cycle pulse whose edge 1 is an lclk edge: the
  release comes before edge 1, ``lclk_out`` still rises there and then at
  wclk edges 6, 8 and 10 after the release, and L0 is the edge at + 10, not
  + 8. The interface now counts L0 from the third ``lclk_out`` edge after the
  divided clocks start again, which holds for every pulse. That was read from
  the divider RTL and was not simulated.
- The bench was not changed for these figures. Its lowered time-out check
  allows 16 lclk edges, and the four-state check allows a divided edge one
  wclk edge later than the note (test plan).
