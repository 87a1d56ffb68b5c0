include = "signoff/cdr_top.limits.toml"
design = "$design"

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own four chains are stitched by location after global placement"
