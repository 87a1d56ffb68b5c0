Static IR drop
==============

Commit ae5a533.

Written by scripts/ir_report.py from the ir check of each level's sign-off run
(build/cdr_chan/signoff_full/report.json, build/cdr_top/signoff_full/report.json), static, with the
activity of the testbench's throughput workload. The drops of the two levels
add, because each partition is fed through the top's grid.

======== ==== ======= ====== ======= ============================
Level    Rail Drop %  Limit  mV      Worst point
======== ==== ======= ====== ======= ============================
cdr_chan VDD    0.051    1.5   0.618 hold5262 (864.502, 204.455)
cdr_chan VSS    0.051    1.5   0.607 _19481_ (881.76, 208.193)
cdr_top  VDD    0.181    1.5   2.180 u_chan0 (595.32, 594.165)
cdr_top  VSS    0.191    1.5   2.290 u_chan0 (595.32, 594.01)
in all   VDD    0.233    3.0   2.798 sum of the two levels
in all   VSS    0.242    3.0   2.897 sum of the two levels
======== ==== ======= ====== ======= ============================

cdr_chan: static, with ideal supplies: VDD over its 19 pin shapes on TopMetal1; VSS over its 18 pin shapes on TopMetal1.
cdr_top: static, with ideal supplies: VDD over its 304 pin shapes on TopMetal1; VSS over its 300 pin shapes on TopMetal1.
