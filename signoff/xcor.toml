# Piave-XCOR sign-off configuration
include = "signoff/xcor.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/xcor/synth.v"
def = "build/flow/results/xcor/final.def"
gds = "build/flow/results/xcor/final.gds"

# macro model with the Liberty and LEF ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/xcor_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/xcor_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcor_shift.sdc"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
