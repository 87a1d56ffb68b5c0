Ready-release assertions
========================

The two multicycle paths from the ready-forcing registers to ``hreadyout`` and
``feed_ready`` rest on the assertions ``release_at_hclk_edge`` and
``release_at_lclk_edge`` in ``top_resets``. We checked that they can fail.

We built the testbench with assertions enabled (Verilator ``--assert``) on a
scratch copy of the RTL in which ``hready_block`` was released without waiting
for the hclk edge, and ran ``+test=resets``::

   [260000] %Error: top_resets.sv:149: Assertion failed in cdr_top_tb.dut.u_resets.release_at_hclk_edge: 'assert' failed.

The same build on the committed RTL ends in ``BENCH PASS`` with no assertion
message. The broken copy was not kept.
