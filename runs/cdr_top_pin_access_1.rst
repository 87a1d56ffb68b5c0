Pin access of the abstracts (top-route-10 to top-signoff-21)
============================================================

The router's own final check of the release 1.1 top (top-route-10) ended with
two spacing faults where top nets land on ``u_chan3``'s pins:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2.
   Metal2 spacing at (4,534.1, 1,149.8) um, net _00450_ on reg_rdata[25]
   Metal4 spacing at (4,545.6, 1,149.8) um, net _00455_ on reg_rdata[30]

Sign-off's DRC passed on that layout. The partition's abstract, written by the
layout tool, keeps the partition's own wire into each pin as an obstruction, and
some of those rectangles lie inside the pin (a Metal2 rectangle at
1,073.66 to 1,073.86 um reaches 0.46 um into ``reg_rdata[25]``). The router of
the top takes such a rectangle for a foreign shape beside its own wire on the
pin. The top's hand-off LEF is written the same way.

First fix: obstructions cut back by the spacing
-----------------------------------------------

``flow/common/trim_obstructions.py`` first cut every obstruction back from each
pin shape on its layer by the layer's smallest spacing (0.21 um on Metal2 to
Metal5). The argument was that only the pin's own net can have metal within
that ring. A route of the release 1.1 floorplan on that abstract ended the
router's final check with no violation, and so did the first top layouts of this
release (top-route-11). Sign-off's DRC of the release candidate then failed
(top-signoff-20):

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1077 s
     fail rule/M2.b: 17 of 'M2.b: Min. Metal2 space or notch: 0.21 um.' at (876.80, 1150.15) in cdr_top ...
     fail rule/M4.b: 13 of 'M4.b: Min. Metal4 space or notch: 0.21 um.' at (881.92, 1150.15) in cdr_top ...

Each marker lies 0.17 um inside the partition's north edge, beside a pin. At
(876.80, 1150.15) the partition's wire beside ``u_chan0``'s pin
``feed_data[20]`` ends at y = 1,109.74 um (partition coordinates), and the top's
metal on the pin starts 0.175 um above it and 5 nm west of the pin's edge. The
ring that the cut had freed holds real metal of the partition beside the pin.
The router no longer saw it, and the metal of the two levels formed a notch
that the deck counts. The argument held only for foreign nets.

Second fix: obstructions cut out of the pins only
-------------------------------------------------

The obstructions are now cut out of each pin shape and no further, so no
obstruction covers a pin while the partition's wire beside it stays
obstructed. The partition's view that the top is built on has 27 rectangles cut
into 699 pieces at 305 pin shapes. The hand-off check holds both LEFs to that
rule (no obstruction overlaps a pin on its layer) and fails a spoiled LEF with
an obstruction over ``cmp_data[0]``.

Result
------

On the release layout (top-route-16) the router's own final check, run on the
filled layout, ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.

Sign-off's DRC passed on the same layout (top-signoff-21), with the partition
as a macro of the project's own whose inside its own run had checked, and the
top's shapes checked against the partition's metal for spacing and shorts:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1087 s
     note: black boxes, not checked inside: cdr_chan (passed in build/cdr_chan/signoff_full/report.json)

.. list-table::
   :header-rows: 1

   * - Abstract
     - Router's final check
     - Sign-off DRC of the top
   * - Obstructions over the pins (release 1.1, top-route-10)
     - 2 violations
     - pass
   * - Cut back by the spacing (top-route-11, top-signoff-20)
     - 0
     - 30 markers (M2.b 17, M4.b 13)
   * - Cut out of the pins only (top-route-16, top-signoff-21)
     - 0
     - pass

Not checked
-----------

- The abstracts still promise no via from above onto a signal pin; where the
  block's own wire leaves a pin by a via, the layer above stays obstructed.
- The hand-off LEF of the top was read back by the hand-off check only, not
  routed against by a chip-level router.
