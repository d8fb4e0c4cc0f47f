# Piave-XCOR sign-off configuration
include = "signoff/xcor.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/xcor.v"
def = "build/flow/xcor_final.def"
gds = "build/flow/xcor_final.gds"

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

# Feed points on the 40 um M9 grid of each rail
[power]
workload = "test=workload"
sources.VDD = [["M9", 105.080, 10.220], ["M9", 105.080, 50.220], ["M9", 105.080, 90.220], ["M9", 109.080, 10.220], ["M9", 109.080, 50.220], ["M9", 109.080, 90.220], ["M9", 113.080, 10.220], ["M9", 113.080, 50.220], ["M9", 113.080, 90.220], ["M9", 117.080, 10.220], ["M9", 117.080, 50.220], ["M9", 117.080, 90.220], ["M9", 145.080, 10.220], ["M9", 145.080, 50.220], ["M9", 145.080, 90.220], ["M9", 149.080, 10.220], ["M9", 149.080, 50.220], ["M9", 149.080, 90.220], ["M9", 153.080, 10.220], ["M9", 153.080, 50.220], ["M9", 153.080, 90.220], ["M9", 157.080, 10.220], ["M9", 157.080, 50.220], ["M9", 157.080, 90.220], ["M9", 185.080, 10.220], ["M9", 185.080, 50.220], ["M9", 185.080, 90.220], ["M9", 189.080, 10.220], ["M9", 189.080, 50.220], ["M9", 189.080, 90.220], ["M9", 193.080, 10.220], ["M9", 193.080, 50.220], ["M9", 193.080, 90.220], ["M9", 197.080, 10.220], ["M9", 197.080, 50.220], ["M9", 197.080, 90.220], ["M9", 25.080, 10.220], ["M9", 25.080, 50.220], ["M9", 25.080, 90.220], ["M9", 29.080, 10.220], ["M9", 29.080, 50.220], ["M9", 29.080, 90.220], ["M9", 33.080, 10.220], ["M9", 33.080, 50.220], ["M9", 33.080, 90.220], ["M9", 37.080, 10.220], ["M9", 37.080, 50.220], ["M9", 37.080, 90.220], ["M9", 65.080, 10.220], ["M9", 65.080, 50.220], ["M9", 65.080, 90.220], ["M9", 69.080, 10.220], ["M9", 69.080, 50.220], ["M9", 69.080, 90.220], ["M9", 73.080, 10.220], ["M9", 73.080, 50.220], ["M9", 73.080, 90.220], ["M9", 77.080, 10.220], ["M9", 77.080, 50.220], ["M9", 77.080, 90.220]]
sources.VSS = [["M9", 125.080, 10.220], ["M9", 125.080, 50.220], ["M9", 125.080, 90.220], ["M9", 129.080, 10.220], ["M9", 129.080, 50.220], ["M9", 129.080, 90.220], ["M9", 13.080, 10.220], ["M9", 13.080, 50.220], ["M9", 13.080, 90.220], ["M9", 133.080, 10.220], ["M9", 133.080, 50.220], ["M9", 133.080, 90.220], ["M9", 137.080, 10.220], ["M9", 137.080, 50.220], ["M9", 137.080, 90.220], ["M9", 165.080, 10.220], ["M9", 165.080, 50.220], ["M9", 165.080, 90.220], ["M9", 169.080, 10.220], ["M9", 169.080, 50.220], ["M9", 169.080, 90.220], ["M9", 17.080, 10.220], ["M9", 17.080, 50.220], ["M9", 17.080, 90.220], ["M9", 173.080, 10.220], ["M9", 173.080, 50.220], ["M9", 173.080, 90.220], ["M9", 177.080, 10.220], ["M9", 177.080, 50.220], ["M9", 177.080, 90.220], ["M9", 45.080, 10.220], ["M9", 45.080, 50.220], ["M9", 45.080, 90.220], ["M9", 49.080, 10.220], ["M9", 49.080, 50.220], ["M9", 49.080, 90.220], ["M9", 5.080, 10.220], ["M9", 5.080, 50.220], ["M9", 5.080, 90.220], ["M9", 53.080, 10.220], ["M9", 53.080, 50.220], ["M9", 53.080, 90.220], ["M9", 57.080, 10.220], ["M9", 57.080, 50.220], ["M9", 57.080, 90.220], ["M9", 85.080, 10.220], ["M9", 85.080, 50.220], ["M9", 85.080, 90.220], ["M9", 89.080, 10.220], ["M9", 89.080, 50.220], ["M9", 89.080, 90.220], ["M9", 9.080, 10.220], ["M9", 9.080, 50.220], ["M9", 9.080, 90.220], ["M9", 93.080, 10.220], ["M9", 93.080, 50.220], ["M9", 93.080, 90.220], ["M9", 97.080, 10.220], ["M9", 97.080, 50.220], ["M9", 97.080, 90.220]]
