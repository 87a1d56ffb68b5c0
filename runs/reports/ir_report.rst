Static IR drop
==============

Commit 765848b.

Written by scripts/ir_report.py from the ir check of each level's sign-off run
(build/cdr_chan/signoff_full/report.json, build/cdr_top_eco/signoff_full/report.json), static, with the
activity of the testbench's throughput workload. The drops of the two levels
add, because each partition is fed through the top's grid.

======== ==== ======= ====== ======= ============================
Level    Rail Drop %  Limit  mV      Worst point
======== ==== ======= ====== ======= ============================
cdr_chan VDD    0.057    1.5   0.680 hold5748 (836.61, 219.072)
cdr_chan VSS    0.059    1.5   0.704 clkbuf_leaf_142_lclk (874.037, 252.957)
cdr_top  VDD    0.205    1.5   2.460 u_chan0 (595.32, 594.165)
cdr_top  VSS    0.216    1.5   2.600 u_chan0 (595.32, 594.01)
in all   VDD    0.262    3.0   3.140 sum of the two levels
in all   VSS    0.275    3.0   3.304 sum of the two levels
======== ==== ======= ====== ======= ============================

cdr_chan: static, with ideal supplies: VDD over its 19 pin shapes on TopMetal1; VSS over its 18 pin shapes on TopMetal1.
cdr_top: static, with ideal supplies: VDD over its 304 pin shapes on TopMetal1; VSS over its 300 pin shapes on TopMetal1.
