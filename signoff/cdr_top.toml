include = "signoff/cdr_top.limits.toml"
design = "$design"

# The top holds four partitions and two SRAMs on a 4.9 mm die, so every tool
# gets more time than for a block.
patience = 3

[vars]
design = "design.json"
chan_views = "build/cdr_top/views"

[files]
synth = "build/cdr_top/synth.v"
def = "build/cdr_top/final.def"
gds = "build/cdr_top/final.gds"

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
# 10,000 cells; on this die they ran for over an hour without finishing.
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

# The channel partition, by the views written from its placed layout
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

