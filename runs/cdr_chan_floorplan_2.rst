Partition on the 1,110 um outline (chan-place-6 to chan-signoff-9)
==================================================================

The first layouts of ``cdr_chan`` stood on a 1,179.36 um square, bound by the
capture and care buffers side by side on the south edge with the comparator pins
between them. Its start utilization was 43.3%, read before the scan swap, against
the specification's 52%. The outline is now the 1,110 um square of the amended
floorplan: expected buffer northwest (R0), care buffer under it southwest (MX), the
capture buffer at the east end of the band between them, and the comparator pins
on the south edge east of the care buffer. The netlist is the frozen one
(16,034 cells), with the scan swap at the floorplan.

The floorplan check (``make check-floorplan-chan``) now reads the start
utilization on the placement's input database:

.. code-block:: text

   PASS  scan swap              2371 scan flops and 0 plain flops at the start of placement
   PASS  start utilization      51.9% (632,514 um2 of cells and macros over a 1106.88 x 1099.98 um core; target 52% within 1 point)

Capture buffer under the expected buffer (chan-place-6)
-------------------------------------------------------

With the capture buffer right under the expected buffer's halo, its top edge
859.99 um and the expected buffer's lower edge 883.99 um, the north part of the
east column (register slice, feed registers, all 235 north pins) reached the rest
of the partition only through the 24 um between the two halos. The trial global
route at placement overflowed there, in the gcells at x = 677 to 691 um,
y = 857 to 885 um:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:19 usage:40 congestion:21
       bbox = (684.0000, 856.8000) - (691.2000, 864.0000) on Layer -
   Total           724717        138122           19.06%            21 / 18 / 1333

The nets there were the register slice's configuration outputs, the feed data
pins and the aligner's pair signals.

Capture buffer halfway up the band (chan-place-7, chan-route-7)
---------------------------------------------------------------

The capture buffer moved to the middle of the band's height (495.18 to
613.96 um), mirrored so that its pins face north, away from the front end. Each
part of the east column then opens to the band over about 246 um. The same
placement routed with no overflow, and detailed routing ended clean, with setup
met by 1.33 ns. Hold at the fast corner missed by 0.021 ns, into the care
buffer's write data:

.. code-block:: text

   feed_data_pin[34]$_DFF_P_/CLK   0.397
   rebuffer1056/X (dlygate4sd1_1)  0.732
   hold5437/X (buf_1)              0.784
   u_care_buf.u_macro/A_DIN[2]     0.784 arrival, 0.805 required (library hold 0.377)
                                   -0.021 slack (VIOLATED)

The global-route stage had repaired hold to 0.10 ns, and the extracted routes
took 0.12 ns of it at the fast corner with minimum RC. The flow now repairs hold
to 0.2 ns (chan-route-8), which leaves 0.11 ns after routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ns)
     - Hold (ns)
     - Overflow
     - Cell area (um2)
   * - chan-place-6
     - placement, capture under the expected buffer
     -
     -
     - 1,333
     - 646,356
   * - chan-place-7
     - placement, capture halfway up
     - 1.49
     - -0.61 (before the tree)
     - 0
     - 646,226
   * - chan-grt-7
     - global route, hold margin 0.1 ns
     - 1.22
     - 0.10
     - 0
     - 658,544
   * - chan-route-7
     - detailed route
     - 1.33
     - -0.02
     - 0
     - 658,549
   * - chan-grt-8
     - global route, hold margin 0.2 ns
     - 0.92
     - 0.20
     - 0
     - 668,479
   * - chan-route-8
     - detailed route, 0 DRC
     - 0.95
     - 0.11
     - 0
     - 668,479

Cell area here counts the macros. From chan-grt-7 on, the flow estimates and
extracts at sign-off's RC corners (capacitance times 1.12 at the slow corner and
0.88 at the fast corner), so its setup figures read about 0.3 ns lower than those
of the earlier layouts for the same paths.

Sign-off (chan-signoff-9)
-------------------------

The whole sign-off run of chan-route-8 passed every check but ``record``, whose
figures moved with the outline: die area 1.2321e+06 against 1.3909e+06 um2, core
area, cell area (317,690 against 309,120 um2), power (19.54 against 20.26 mW),
setup slack (0.956 against 1.306 ns) and wire length (960,150 against
1,037,500 um). The die area goal (at most 1,232,100 um2) passed. Hold slack was
0.109 ns and IR drop within its limit. The figures are recorded by the release
run with ``--record``.

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       10 of 16 items passed, 0 s
   SIGNOFF FAIL cdr_chan (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

With the input diodes of the antenna fix, the whole run was repeated with
``--record`` (chan-signoff-10) and passed every check:

.. code-block:: text

   SIGNOFF PASS cdr_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack 0.954 ns, hold slack 0.109 ns (fast corner), IR drop 0.068%, skew
0.098 ns, 20,163 placed cells at 55.0%, wire 960,886 um, 0 DRC.
