include = "signoff/cdr_top.limits.toml"
design = "eco/design.json"
patience = 3

[vars]
eco = "build/cdr_top_eco"
base = "build/cdr_top"
chan_views = "build/cdr_top/views"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# FROZEN LAYOUT
# The ECO starts from release 1.3's routed top and keeps it but for the new
# cells. The select registers are new sinks of the AHB's hclk leaf nets.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ahb.log_select[0]$_SDFFE_PP1P_", "u_ahb.log_select[1]$_SDFFE_PP1P_",
    "u_ahb.log_select[2]$_SDFFE_PP1P_", "u_ahb.log_select[3]$_SDFFE_PP1P_"]
reason = "the four LOG_CTRL select registers that the change adds, each clocked from the nearest hclk leaf net of the AHB fence with fewer than eight sinks"

# Bounds from the change, as the specification derives them: 49 cells of the
# patch, with allowances for hold delay cells and antenna diodes.
[[goal]]
figure = "cells_added"
max = 78

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/cdr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cdr_top_capture.sdc"]

[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "cdr_chan"
lef = "$chan_views/cdr_chan.lef"
gds = "build/cdr_chan/final.gds"
lib = { slow = "$chan_views/cdr_chan_slow.lib", typical = "$chan_views/cdr_chan_typ.lib", fast = "$chan_views/cdr_chan_fast.lib" }
report = "build/cdr_chan/signoff_full/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own four chains are stitched by location after global placement, and the ECO adds the select registers to chain 19"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where one of the top's scan chains passes from one clock domain to the next; each is open while the earlier domain's clock is low"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave tells a transfer (NONSEQ or SEQ) from none (IDLE or BUSY) by htrans[1] alone, and serves NONSEQ and SEQ alike"
