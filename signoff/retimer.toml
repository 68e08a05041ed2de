# ----------------------------------------------------------------------------
# retimer.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/retimer.limits.toml"
design  = "designs/retimer.json"
patience = 4

[files]
synth = "build/synth/retimer/retimer.v"
def   = "build/flow/retimer/final.def"
gds   = "build/flow/retimer/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/retimer.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/retimer.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lane"
lef  = "build/flow/lane/views/lane.lef"
gds  = "build/flow/lane/final.gds"
lib  = { slow = "build/flow/lane/views/lane_slow.lib", typical = "build/flow/lane/views/lane_typical.lib", fast = "build/flow/lane/views/lane_fast.lib" }

# Scan, added after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
