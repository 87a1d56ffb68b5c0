Static IR drop
==============

Commit b5997bc.

Written by scripts/ir_report.py from the ir check of each level's sign-off run
(build/cdr_chan/signoff_full/report.json, build/cdr_top/signoff_full/report.json), static, with the
activity of the testbench's throughput workload. The drops of the two levels
add, because each partition is fed through the top's grid.

======== ==== ======= ====== ======= ============================
Level    Rail Drop %  Limit  mV      Worst point
======== ==== ======= ====== ======= ============================
cdr_chan VDD    0.061    1.5   0.731 clkbuf_4_1__f_wclk (870.96, 143.132)
cdr_chan VSS    0.061    1.5   0.736 clkbuf_4_1__f_wclk (870.96, 140.249)
cdr_top  VDD    0.196    1.5   2.360 u_chan0 (595.32, 594.165)
cdr_top  VSS    0.207    1.5   2.480 u_chan0 (595.32, 594.01)
in all   VDD    0.257    3.0   3.091 sum of the two levels
in all   VSS    0.268    3.0   3.216 sum of the two levels
======== ==== ======= ====== ======= ============================

cdr_chan: static, with ideal supplies: VDD over its 19 pin shapes on TopMetal1; VSS over its 18 pin shapes on TopMetal1.
cdr_top: static, with ideal supplies: VDD over its 304 pin shapes on TopMetal1; VSS over its 300 pin shapes on TopMetal1.
