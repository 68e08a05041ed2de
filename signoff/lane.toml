# ----------------------------------------------------------------------------
# lane.toml  Sign-off configuration of the lane partition
# ----------------------------------------------------------------------------
include = "signoff/lane.limits.toml"
design  = "designs/lane.json"

[files]
synth = "build/synth/lane/lane.v"
def   = "build/flow/lane/final.def"
gds   = "build/flow/lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane.sdc"]

# The SRAM that the top's part of the bench instantiates
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan, added after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
