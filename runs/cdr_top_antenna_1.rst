Antennas at partition inputs (top-signoff-8 to top-antenna-2)
=============================================================

Sign-off of the top on the layout of commit 2b1489a (top-signoff-8) failed its
antenna check on two nets at partition inputs, which the router's own check
passed:

.. code-block:: text

   fail nets: 2 nets break an antenna rule: net12897 on Metal4 at u_chan1/reg_wdata[16]
   (ratio 205.00, at most 200.00), net3459 on Metal3 at u_chan2/reg_wdata[4] (ratio 208.00,
   at most 200.00)

We rebuilt that top and reproduced both figures with sign-off's antenna check
alone (``signoff run signoff/cdr_top.toml --only antenna``, top-antenna-1).

Cause
-----

The partition's abstract carries antenna data. The layout tool writes a gate
area and an antenna model on every input pin and a diffusion area on every
output, for example:

.. code-block:: text

   PIN reg_wdata[16]
     ANTENNAMODEL OXIDE1 ;
     ANTENNAGATEAREA 0.109200 LAYER Metal3 ;

The gate behind each of these pins is a ``sg13g2_dlygate4sd1_1`` of 0.109 um2.
The two checkers read the same nets differently:

.. list-table::
   :header-rows: 1

   * - Pin
     - Router's check
     - Sign-off's check
   * - ``u_chan1/reg_wdata[16]``, Metal4
     - 186.87, passes
     - 205.00
   * - ``u_chan2/reg_wdata[4]``, Metal3
     - 195.59, passes
     - 208.00

The router's per-pin ratio starts at the layer that the abstract names for the
gate (Metal3), while sign-off's also counts the top's Metal2 on those nets. The
top's flow put a diode beside each partition pin, but joined it to the net only
from Metal4 up, so it protected nothing below that. The ECO stage's repair, at a
15% margin on the router's figures, left both nets. Sign-off's checker reads no
partial metal areas from the abstract, and stripping them changed nothing, but
it honours a diffusion area on a partition's input pin.

Fix
---

- Every switching input of the partition gets an antenna diode
  (``sg13g2_antennanp``) beside its first gate before global routing, 149 in
  all. The clock inputs and ``test_mode`` get none. The wire inside the partition
  from pin to gate is short on every input, but the top's wire on it is not known
  there. The abstract then states ``ANTENNADIFFAREA 2.015400`` on those pins.
- The partition's view step sums the gate and diffusion areas on each pin's net
  from the database and stops when the abstract states other figures
  (``abstract antennas: 416 figures agree with the database, 0 added``).
  ``make check-abstract-antennas-bad`` doubles one gate area in a copy, which
  must stop that check.
- The top drops its diodes beside partition inputs (2,069 diodes became 1,423)
  and repairs antennas once more after detailed routing with a 15% margin.

Result (top-antenna-2, the layout of commit 2b1489a with the fix, before the
new outline):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Sign-off antenna check, top
     - 2 nets (205, 208)
     - 0 nets
   * - Sign-off antenna check, partition
     - not run
     - pass
   * - Antenna diodes in the top's final layout
     - 2,095
     - 1,473
   * - Nets that the ECO stage's repair finds
     - 69
     - 2
   * - Partition setup, hold at its route stage
     - 1.30, 0.07 ns
     - 1.29, 0.07 ns

The two nets the ECO stage still finds are top nets of two pins on Metal5, which
both checkers read below 200 (195.1 and 181.1 in the router's check, 193.6 and
180.7 in sign-off's). At five inputs (``cmp_data[29]``, ``cmp_data[3]``,
``feed_data[35]``, ``feed_data[42]``, ``reg_sel``) the diode joins the net on
Metal3 while the gate joins it on Metal2, so only the top's Metal2 at those pins
is left to the gate alone. Whole sign-off of the fixed layout was not run in
this step; the release run covers it.
