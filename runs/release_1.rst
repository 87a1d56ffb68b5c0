First whole sign-off of both levels
===================================

Both levels were rebuilt from committed files with make and run through the
sign-off command whole, the partition first. The partition's passing run was
built from commit 1e1085e, with the RTL frozen at e9fb3d8; the top's runs name
their commits below.

Partition
---------

``chan-signoff-6`` (flow of af85e0b) passed every check: ``SIGNOFF PASS
cdr_chan: 29 passed``. The RTL and the scan stitch then changed (the hold delay
at each chain's first flop, the top's chain gates), so the partition was built
again. Its next run, ``chan-signoff-7``, failed only ``record``, because the
power of the testbench's workload had moved from 19.32 to 20.26 mW (4.9%,
against 2%). We ran it again with ``--record`` (``chan-signoff-8``)::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS cdr_chan: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (chan-signoff-8)
     - Value
   * - Setup slack, slow corner
     - +1.306 ns
   * - Hold slack, fast corner
     - +0.045 ns
   * - Clock skew, clock latency (sign-off's own figures)
     - 0.112 ns, 0.961 ns
   * - Power, static IR drop
     - 20.26 mW, 0.12% (limit 1.5%)
   * - Utilization, placed cells
     - 47.9%, 18,837
   * - Lines, branches, mutants (all, control)
     - 98.9%, 97.2%, 86.7%, 90.0%

Top
---

The first whole run on the routed top (``top-signoff-2``) failed on these, all
of them after routing:

- two nets at partition inputs over the antenna ratio (205 and 208 against
  200), which the router's own check passed;
- the scan nets from the scan ports to the far partitions, up to 827 fF and
  3.75 ns of slew in shift mode, which design repair had passed by because
  functional mode holds them constant;
- 24 scan ports meeting a gate with no buffer;
- a fail log SRAM output at 65 fF against 64, and two hold misses of 0.03 ns
  into its data inputs at the fast corner.

We fixed them in a scripted ECO stage on the routed database
(``flow/cdr_top/eco.tcl``): buffers at the scan ports, design repair with
scan_en free, hold repair, and antenna repair on the detailed routes. The
second run (``top-signoff-3``) passed the antenna, port buffer and most
electrical items, and left the SRAM output (design repair leaves macro-driven
nets alone), two strip nets 17% over their slew limit at sign-off's maximum RC
(1.12 times the nominal that the ECO session extracts) and 0.003 ns of hold.
The ECO now buffers read data nets whose register lies over 100 um from the
SRAM pin, repairs with 40% margins and holds 0.1 ns.

The ECO stage was then tried in two more forms, with buffers beside shared and
far partition inputs, a buffer halfway on the longest two-pin net, setup repair
and a second design repair. They did not clear the two antenna nets (their
partition pins kept their nets) and the last form added 18 slew misses of up to
3.4 ns from the setup repair's new buffers, so the stage went back to its
second form (commit 2b1489a's layout). Its whole run, ``top-signoff-7``::

   PASS  slack        36 of 36 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   FAIL  antenna      0 of 1 items passed
           fail nets: 2 nets break an antenna rule: net12897 on Metal4 at u_chan1/reg_wdata[16] (ratio 205.00, at most 200.00), net3459 on Metal3 at u_chan2/reg_wdata[4] (ratio 208.00, at most 200.00)
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew14392/A 2.54 ns (at most 2.507)
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL cdr_top (not signed off): 28 passed; failed: antenna, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure (top-signoff-7)
     - Value
   * - Setup and hold slack
     - +0.061 ns, +0.002 ns
   * - Clock latency and skew (sign-off's own, top registers)
     - 4.32 ns, 0.41 ns
   * - Power, static IR drop
     - 114.5 mW, 0.21%
   * - Die, utilization, placed cells
     - 4,860 x 1,539.68 um, 86.9% with partitions and macros counted, 28,582 (75,884 with the partitions)
   * - Lines, branches, mutants (all, control)
     - 99.1%, 98.0%, 90.0%, 95.0%

The antenna nets and the slew pin are in ``signoff/pending``. The record check
failed because the top had no figures in ``runs/signoff.csv``. The same layout
was run again whole with ``--record`` (``top-signoff-8``)::

   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN cdr_top (not signed off): 28 passed; open: antenna, electrical; not applicable: frozen, rebuilt, faults, record
