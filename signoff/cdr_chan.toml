include = "signoff/cdr_chan.limits.toml"
design = "designs/cdr_chan.json"

# lclk and hclk come from clock gates on wclk at the top, rise with wclk and
# are timed with it as one synchronous family.
related_clocks = [["hclk", "lclk"], ["hclk", "wclk"], ["lclk", "wclk"]]

[files]
synth = "build/cdr_chan/synth.v"
def = "build/cdr_chan/final.def"
gds = "build/cdr_chan/final.gds"

# MODES
# The kit's extra rules are left out, as a release run leaves them out above
# 10,000 cells.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/cdr_chan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_chan_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cdr_chan_capture.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition is tested where it stands, in the top's bench, which builds the fail log.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# PORT BUDGETS
# The top keeps 60% of each period for its part of a boundary path, so the
# partition's port delays are 60% of the period of their clock.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["cmp_*", "feed_*", "fail_*", "flag_*", "reg_*", "wrst_n", "lrst_n", "hrst_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["cmp_*", "feed_*", "fail_*", "flag_*", "reg_*", "wrst_n", "lrst_n", "hrst_n", "scan_in*", "scan_out*"]
modes = ["shift", "capture"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the four chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next; each is open while the earlier domain's clock is low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition holds no clock gate, so test mode has nothing to open here; the port keeps the partition's scan interface the same on every copy"
