Clock trees and routing of cdr_chan (chan-route-1 to chan-route-5)
===================================================================

``make final-chan gds-chan views-chan`` takes the partition from synthesis
(``ALIGN_OFFSETS`` = 43) through scan insertion, placement, the three clock
trees, global and detailed routing to the final DEF, the GDS and the views
for the top. Each layout stage takes under a minute on eight threads, and
the whole flow about one minute.

chan-route-1 and chan-route-2 ran on the partition RTL as of commit 6fc94f0,
and chan-route-3 on commit 28d19a0, whose pattern buffer RTL had changed
(2,371 flops against 2,352). chan-route-4 ran on commit 30d1417, whose scan
stitching puts an AND gate with ``scan_en`` on each scan port. chan-route-5,
on the same commit, adds a buffer after each ``scan_out`` gate, since
``buffer_ports`` passes by outputs that are constant in functional mode and
sign-off failed the four ports for it (chan-signoff-4). All five ran with
uncommitted changes, namely the flow scripts, constraints and sign-off
configuration described here.

Scan
----

The flops become scan flops after the floorplan (2,371 flops from
chan-route-3 on, +34,416 um2 of cell area), and the chains are stitched by
location on the first global placement, after which the cells are placed
again. The result is four chains of 592 or 593 flops with two lockup latches,
one each in chains 0 and 3, and from chan-route-4 on eight ``scan_en`` gates at
the scan ports. ``scan_en`` gets its buffer tree from the electrical
repair, which buffers case-analysis ports only when asked.

Clock trees
-----------

Each of wclk, lclk and hclk gets its own tree from its pin, with at most eight
sinks a leaf cluster (the kit's fanout limit) and a skew bound of 0.15 ns. The
trees come out very unequal: lclk has 2,051 sinks and 42.6 mm of tree wire,
wclk 133 sinks and hclk 175. Their mean arrivals at the slow corner were
0.813, 1.041 and 0.891 ns, a gap of 0.228 ns against the 0.1 ns allowed
between the three clocks of a partition.

The flow therefore pads the roots of wclk and hclk with buffers or delay
cells, each after its pin and ahead of its whole tree, until their means come
near lclk's. Means include the SRAM clock pins. The balance is judged on
placement estimates, which is its weakness: the gap moved by up to 0.09 ns
between the estimate after the tree and the extracted routes.

In chan-route-1 the aim was lclk's own mean on placement estimates. That met
the tolerance after the tree, but the routed and extracted layout read
differently, because lclk's long tree wires are slower on estimates than on
extracted routes:

.. list-table:: Largest gap between the clocks' mean arrivals, slow corner
   :header-rows: 1

   * - Run
     - After the tree (estimate)
     - Global route
     - Extracted (nominal RC)
   * - chan-route-1, aim at lclk's mean
     - 0.062 ns
     - 0.087 ns
     - 0.116 ns
   * - chan-route-2, aim 0.05 ns before it
     - 0.062 ns
     - 0.042 ns
     - 0.067 ns

chan-route-2 aims 0.05 ns before lclk's mean, with a tolerance of 0.04 ns
(``clock_mean_aim`` and ``clock_mean_tolerance`` in the flow settings). wclk
got two ``sg13g2_buf_16`` and hclk one. In chan-route-3 the new netlist gave
a wclk tree 0.057 ns later than lclk's on estimates and hclk within the
tolerance of the aim, so no clock was padded. In chan-route-4 wclk got one
``sg13g2_buf_16``.

.. list-table:: Largest gap between the clocks' mean arrivals, chan-route-3 and chan-route-4
   :header-rows: 1

   * - Run and corner
     - After the tree (estimate)
     - Global route
     - Extracted (nominal RC)
   * - chan-route-3, slow
     - 0.126 ns
     - 0.079 ns
     - 0.035 ns
   * - chan-route-3, fast
     - 0.091 ns
     - 0.050 ns
     - 0.019 ns
   * - chan-route-4, slow
     - 0.052 ns
     - 0.064 ns
     - 0.090 ns
   * - chan-route-4, fast
     - 0.082 ns
     - 0.027 ns
     - 0.019 ns
   * - chan-route-5, slow
     - 0.052 ns
     - 0.063 ns
     - 0.092 ns
   * - chan-route-5, fast
     - 0.082 ns
     - 0.027 ns
     - 0.021 ns

The estimate after the tree foretells the extracted gap poorly in both
directions (0.126 became 0.035, 0.052 became 0.090). Every routed run stayed
within 0.1 ns but chan-route-1.

.. list-table:: Clock arrivals in chan-route-5, extracted (nominal RC), SRAM clock pins included
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow: insertion (ns)
     - Slow: spread (ns)
     - Slow: mean (ns)
     - Fast: mean (ns)
   * - wclk
     - 133
     - 0.739 to 0.771
     - 0.032
     - 0.758
     - 0.348
   * - lclk
     - 2,070
     - 0.759 to 0.881
     - 0.122
     - 0.837
     - 0.369
   * - hclk
     - 175
     - 0.840 to 0.855
     - 0.014
     - 0.850
     - 0.365

The largest spread inside one clock is lclk's 0.122 ns, within the
partition's 0.2 ns. Its earliest sinks are the SRAM clock pins (0.759 to
0.805 ns).

Timing by stage
---------------

After the tree the SDC is read again with ``::clock_tree_built`` set, so that
the port delays count from the mean register arrival, and timing is repaired
at the slow and fast corners with a hold margin of 0.1 ns. Slacks of
chan-route-5 in ns, from the flow's own reports (placement estimates,
global-route estimates, then extracted routes at nominal RC):

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - wclk setup
     - lclk setup
     - hclk setup
     - wclk hold
     - lclk hold
     - hclk hold
   * - clock tree
     - slow
     - +1.30
     - +1.78
     - +6.97
     - +0.36
     - +0.22
     - +0.34
   * - clock tree
     - fast
     - +1.78
     - +2.17
     - +7.45
     - +0.10
     - +0.10
     - +0.10
   * - global route
     - slow
     - +1.31
     - +1.81
     - +7.04
     - +0.35
     - +0.23
     - +0.34
   * - global route
     - fast
     - +1.79
     - +2.19
     - +7.51
     - +0.11
     - +0.10
     - +0.10
   * - detailed route
     - slow
     - +1.31
     - +1.84
     - +7.06
     - +0.37
     - +0.14
     - +0.31
   * - detailed route
     - fast
     - +1.79
     - +2.22
     - +7.53
     - +0.11
     - +0.05
     - +0.09

Total negative slack is 0 at every stage. Up to chan-route-3 the worst lclk
setup endpoint was a scan data pin fed from ``scan_in[1]``, which the timer
keeps in functional mode because the scan flop's Liberty does not tie that
check to SCE. The port gates of chan-route-4 took those paths out, and lclk
setup rose from +1.24 to +1.83 ns. The worst hold endpoints are SRAM data pins
(``u_aligner.u_pattern_buf.u_care_buf.u_macro/A_DIN[23]``).

In chan-route-5, on the global routes before their repair, setup was
+1.31 ns and hold +0.04 ns, with no overflow (Metal2 27%, Metal3 20%, Metal4
21%, Metal5 12% used, tightest gcell 83%) and no antenna violation, so the
route went on. Detailed routing converged with 0 violations,
``check_antennas`` found 0 nets, and the layout has 76,193 components with
fill (cell and macro area 656,878 um2, 47.6% of the core).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - chan-route-1
     - chan-route-2
     - chan-route-3
     - chan-route-4
     - chan-route-5
   * - Setup WNS, slow, extracted (ns)
     - +1.10
     - +0.93
     - +1.24
     - +1.31
     - +1.31
   * - Hold WNS, fast, extracted (ns)
     - +0.06
     - +0.07
     - +0.05
     - +0.06
     - +0.05
   * - Global route overflow
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Design area (um2)
     - 660,360
     - 660,558
     - 657,090
     - 656,815
     - 656,878
   * - Largest gap of clock means, slow, extracted (ns)
     - 0.116
     - 0.067
     - 0.035
     - 0.090
     - 0.092

Not checked
-----------

- The flow's routed timing uses nominal RC. Sign-off scales it by 1.12 and
  0.88 and is reported in the sign-off record.
- The views in ``build/cdr_chan/views`` have not been read by the top yet.
