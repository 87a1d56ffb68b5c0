Flat timing across both levels
==============================

``make flat-timing`` on the netlists and parasitics that the sign-off runs wrote
from the partition of commit 1e1085e and the top of commit 2b1489a (ECO stage in
its second form), one OpenSTA session a corner, 5% derates, common-path
pessimism removed.

.. list-table::
   :header-rows: 1

   * - Target
     - Slow corner
     - Fast corner
   * - Insertion delay, wclk pin to any sink (at most 5.1 ns)
     - 4.713 ns, PASS
     - not judged (printed only)
   * - Spread of sink arrivals: wclk, lclk, hclk (at most 0.6 ns)
     - 0.458, 0.336, 0.213 ns
     - 0.190, 0.212, 0.118 ns
   * - Worst skew on a path within a clock, wclk (at most 0.6 ns)
     - 2.502 ns setup view, FAIL
     - 1.075 ns, FAIL
   * - Worst skew between clocks at a crossing (at most 0.6 ns)
     - 3.239 ns over 8,445 paths, FAIL
     - 1.477 ns over 8,452 paths, FAIL
   * - Worst setup and hold slack, every clock
     - all met (setup +0.061 ns to wclk)
     - all met (hold +0.002 ns into a fail log SRAM)
   * - Hold at the ``cmp_*`` endpoints (R10)
     - +0.465 ns, 0 of 132 below zero
     - +0.122 ns, 0 of 132 below zero

Excerpt of the hand-off report ``build/flat_timing/crossing_skew_slow.txt``::

   clocks       launch    capture    paths     setup      hold     worst
   hclk>lclk    u_chan0   u_chan0      268     2.463     3.129     3.129
   lclk>hclk    cdr_top   cdr_top      914     1.833     3.202     3.202
   wclk>lclk    u_chan0   u_chan0      614    -0.333     0.645     0.645
   wclk>lclk    u_chan2   u_chan2      614    -0.359     0.614     0.614
   lclk>wclk    cdr_top   cdr_top       20     1.805     3.239     3.239

The skew targets are not met as the script measures them, and we have not yet
found out how much of it is real. The crossings between hclk and lclk inside one
partition read 3.1 ns at the slow corner and 1.4 ns at the fast one, while the
partition's own tree puts all its sinks within 0.12 ns of each other and its
three clock means within 0.09 ns (the partition's sign-off run passes). That
points to the script's way of reading the arrival of the divided clocks on
these paths rather than to the trees, but this was reasoned and not checked.
The wclk to lclk crossings inside the partitions read 0.6 to 0.77 ns, which is
within reach of the 0.6 ns target. Every setup and hold check of the flat
design is met at both corners.
