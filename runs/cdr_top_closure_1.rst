Top on the 1,140 um partition pitch (top-place-3 to top-signoff-9)
==================================================================

The top follows the partition's new abstract: a 1,110 um square at a pitch of
1,140 um (19 strap pitches, 30 um channels), a die of 4,610.64 x 1,470.32 um, the
fail log macros at x = 1,190.32 and 2,330.32 um, the hub at x = 2,658 um north
of the high macro. The floorplan script derived all of it by query; no number
changed in its settings. These runs also carry the flow's change to sign-off's
RC corners (capacitance times 1.12 at the slow corner, 0.88 at the fast one).

The slew pin of the last sign-off
---------------------------------

top-signoff-8 failed one pin at 2.54 ns against 2.507 ns, ``load_slew14392/A``.
In that layout the net runs from ``load_slew15462`` (``sg13g2_buf_8``) at
x = 120 um, beside the scan ports on the west edge of the strip, to
``load_slew14392`` (``sg13g2_buf_2``) at x = 3,641 um, which drives
``u_chan3/scan_in[1]``. It is top chain 13, from ``scan_in[13]`` through the
top's ``scan_en`` gate to the far partition. Its placement follows the data
flow: the plan puts the test ports on the west edge, and the partition's scan
pins lie in its north segment. The net is long by the pin plan, and at 25 MHz
only its slew matters. The flow had repaired it at the nominal RC and sign-off
read it at its maximum RC.

The flow now estimates and extracts at sign-off's corners, and placement cuts
every strip net longer than 1,000 um: 744 long wires got 1,602 repeaters
(top-place-3), of which 893 are still in the final layout. Sign-off's
electrical check then passed with no pin over its limit, in both modes.

Global route
------------

With one round of repair, setup missed by 0.79 ns at global route (top-grt-3),
on the record select from ``u_queue1`` to the fail log writer:

.. code-block:: text

   rebuffer15384/Y (sg13g2_inv_1)   0.101 pF  0.520  0.436  10.946
   rebuffer15383/Y (sg13g2_inv_2)   0.823 pF  2.135  1.111  12.058
   _17881_/Y (sg13g2_nor4_2)        0.009 pF  0.626  2.976  15.033
   u_fail_log.write_record[48]$_DFFE_PP_/D                   15.412   -0.791 slack

Setup repair had rebuffered a 2.3 mm net, from a gate at x = 4,169 um beside
``u_queue3`` to the writer at x = 1,874 um, with a pair of small inverters and
no repeater. The clocks of the two registers agreed within 0.2 ns; the derates
and the slow wire made the rest. A second round of design repair and setup
repair mends such nets: on the same database it gave +0.32 ns. The flow now
runs two rounds (top-grt-4, -0.04 ns).

Detailed route
--------------

top-grt-4 also cut nets by length on global routes, 1,364 more repeaters, and
detailed routing stopped with 869 faults (406 shorts, 389 spacing, 347 of them
on Metal5 and 143 on TopMetal1), piled at the northeast corner of
``u_log_low`` (x = 1,900 to 2,050 um, y = 1,300 to 1,470 um). The nets there
were those repeaters and the feed slice of channel 1, whose fence starts at the
macro's halo; extraction then refused the layout (419 faults). Later stages now
repair slew and load alone, and top-route-4 routed with no fault and met setup
by 0.64 ns. Global route still reports 14,136 tracks over capacity
(top-grt-5), routed off the tracks on the upper layers; the landed design read
21,757 there and routed too.

ECO and sign-off
----------------

The ECO stage added 24 scan port buffers, 38 buffers on fail log read data,
47 buffers and 209 resized cells for the shift-mode scan nets (14 slew and 207
load faults with ``scan_en`` free), 183 hold buffers for 9 endpoints, and 3
antenna jumpers, and routed them with no fault (top-eco-3: setup 0.63 ns, hold
0.10 ns).

The whole sign-off run with ``--record`` (top-signoff-9) passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 78 s
   PASS  electrical   19 of 19 items passed, 222 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Hold margin
-----------

The flow repairs hold to 0.1 ns, at global route on estimates and in the ECO
on the extracted routes. The landed top read +0.002 ns at sign-off: the flow
timed the fast corner at the nominal RC, and sign-off's minimum RC (capacitance
times 0.88) makes data wires faster, which took the margin. With the flow at
sign-off's corners the same margin leaves 0.090 ns at sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-8 (landed)
     - top-signoff-9
   * - Setup slack, slow corner
     - +0.061 ns
     - +0.613 ns
   * - Hold slack, fast corner
     - +0.002 ns
     - +0.090 ns
   * - Antenna nets
     - 2
     - 0
   * - Slew pins over the limit
     - 1
     - 0
   * - IR drop, top level
     - 0.21%
     - 0.20%
   * - Die
     - 4,860.72 x 1,540.40 um
     - 4,610.64 x 1,470.32 um
   * - Placed cells, all levels
     - 75,884
     - 75,882
   * - Verdict
     - OPEN (antenna, electrical)
     - PASS
