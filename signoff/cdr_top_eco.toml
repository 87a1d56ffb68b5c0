include = "signoff/cdr_top.limits.toml"
design = "eco/design.json"

# The top holds four partitions and two SRAMs on a 4.9 mm die, so every tool
# gets more time than for a block.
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
# Release 1.6 is a metal-only change of release 1.5's routed top on its
# spares. Every cell keeps its master and place, the clock tree and the pins
# stay, and Via3 and every layer above it keep every wire, via and fill shape.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Bounds from the ECO plan (specification, Release 1.6): no cell changes, and
# twelve nets with new wires (three new nets, five that lost pins and four
# data nets with a branch).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

[[mode]]
name = "func"
sdc = ["constraints/cdr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cdr_top_capture.sdc"]

# DECKS
# The kit's extra rules are left out, as a release run leaves them out above
# 10,000 cells.
[decks]
extra_rules = false

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's own SRAMs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The channel partition, release 1.5's, by the views written from its routed layout
[[macro]]
name = "cdr_chan"
lef = "$chan_views/cdr_chan.lef"
gds = "build/cdr_chan/final.gds"
lib = { slow = "$chan_views/cdr_chan_slow.lib", typical = "$chan_views/cdr_chan_typ.lib", fast = "$chan_views/cdr_chan_fast.lib" }
report = "build/cdr_chan/signoff_full/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own four chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where one of the top's scan chains passes from one clock domain to the next; each is open while the earlier domain's clock is low"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave tells a transfer (NONSEQ or SEQ) from none (IDLE or BUSY) by htrans[1] alone, and serves NONSEQ and SEQ alike"
