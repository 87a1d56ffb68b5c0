Static IR drop
==============

Commit 0914d03.

Written by scripts/ir_report.py from the ir check of each level's sign-off run
(build/cdr_chan/signoff_full/report.json, build/cdr_top_eco/signoff_full/report.json), static, with the
activity of the testbench's throughput workload. The drops of the two levels
add, because each partition is fed through the top's grid.

======== ==== ======= ====== ======= ============================
Level    Rail Drop %  Limit  mV      Worst point
======== ==== ======= ====== ======= ============================
cdr_chan VDD    0.059    1.5   0.713 clkbuf_leaf_162_lclk (869.717, 219.692)
cdr_chan VSS    0.060    1.5   0.719 clkbuf_3_3__f_wclk (899.76, 276.329)
cdr_top  VDD    0.189    1.5   2.260 u_chan0 (595.32, 594.165)
cdr_top  VSS    0.199    1.5   2.390 u_chan0 (595.32, 594.01)
in all   VDD    0.248    3.0   2.973 sum of the two levels
in all   VSS    0.259    3.0   3.109 sum of the two levels
======== ==== ======= ====== ======= ============================

cdr_chan: static, with ideal supplies: VDD over its 19 pin shapes on TopMetal1; VSS over its 18 pin shapes on TopMetal1.
cdr_top: static, with ideal supplies: VDD over its 304 pin shapes on TopMetal1; VSS over its 300 pin shapes on TopMetal1.
