First whole sign-off of the top (top-signoff-1)
===============================================

``signoff run signoff/cdr_top.toml --out build/cdr_top/signoff_full -j 4`` on
the layout of top-route-2, with the GDS merged from the top's DEF, the kit's
cells and SRAMs and the partition's own GDS. The partition enters by its
views, so its inside is timed only through them.

A first start stopped at once on the netlist: the flow named each clock
buffer it put in and the net it drives alike, which a netlist cannot hold.
The nets now carry ``_net`` after the cell's name. A second start found that
OpenROAD's placement check stops on the top's rows, which stand only in the
south band and in the strip. The final database now has empty rows at every
other row position of the core, and no cell is placed after that.

Results of the checks that had ended when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, crossings, equiv, rtl
     - pass (equivalence with scan_en at 0)
   * - placement, grid, routing, parasitics, corners, electrical
     - pass
   * - clocks, constrained, sdc
     - pass
   * - antenna
     - 1 net, ratio 214.1 against 200 on Metal3 at ``u_chan0/reg_wdata[3]``
   * - slack
     - 34 of 36: functional setup -0.050 ns (``u_chan2/scan_out[1]`` to
       ``scan_out[9]``), functional fast hold -0.034 ns (``scan_in[17]`` to a
       scan input of ``u_feed0``)
   * - exceptions
     - 2 of 8 without a reason right beside them (the hreadyout release pair)
   * - lvs
     - 11 of 12: the partition's GDS had no finished sign-off run yet
   * - bench, coverage
     - ``test=dead`` fails (channel 2 flag_fail), not a layout matter

Worst slack of each mode and corner, as sign-off read it:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - -0.050
     - +0.183
   * - func, typical
     - +0.949
     - +0.038
   * - func, fast
     - +1.437
     - -0.034
   * - shift, slow
     - +13.29
     - +0.076

Both slack misses are paths of the scan ports in functional mode, which
carry nothing there. The stitching script, changed while this run was made,
now puts an AND gate with scan_en at every scan port, and this layout was
stitched without them.

Still running when this record was written: drc (the kit's extra rules on a
7.5 mm2 die), gatesim, mutants, power, ir, macros, levels, goals and record.
The verdict line ends ``build/cdr_top/logs/signoff_full.log``.
