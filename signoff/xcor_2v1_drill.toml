# Piave-XCOR release 2.1 metal-only ECO drill sign-off configuration
# The drill's patch on the routed design of release 2.1, by spare, tie and existing cells alone
include = "signoff/xcor_2v1.limits.toml"
name = "xcor-2v1-drill"
design = "eco/drill/design.json"

[files]
synth = "build/drill/synth/xcor.v"
def = "build/drill/xcor_final.def"
gds = "build/drill/xcor_final.gds"

# macro model with the Liberty and LEF ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# lockup latches between clock domains on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock's flops to the other's gets a lockup latch, so that shift keeps its hold margin"

# reserved record bits, less the two status bits that the drill drives
[[allow]]
what = "constant_output"
names = ["rec_tdata[85]", "rec_tdata[86]", "rec_tdata[87]", "rec_tdata[88]", "rec_tdata[89]", "rec_tdata[90]", "rec_tdata[91]", "rec_tdata[92]", "rec_tdata[93]", "rec_tdata[94]", "rec_tdata[95]", "rec_tdata[152]", "rec_tdata[153]", "rec_tdata[154]", "rec_tdata[155]", "rec_tdata[156]", "rec_tdata[157]", "rec_tdata[158]", "rec_tdata[159]", "rec_tdata[191]", "rec_tdata[240]", "rec_tdata[241]", "rec_tdata[242]", "rec_tdata[243]", "rec_tdata[244]", "rec_tdata[245]", "rec_tdata[246]", "rec_tdata[247]", "rec_tdata[248]", "rec_tdata[249]", "rec_tdata[250]", "rec_tdata[251]", "rec_tdata[252]", "rec_tdata[253]", "rec_tdata[254]", "rec_tdata[255]"]
reason = "reserved and zero-extended record fields are 0 by the record layout of the interface specification"

# descriptor offset field
[[allow]]
what = "unread_input"
names = ["i2t_data[136]", "i2t_data[137]", "i2t_data[138]", "i2t_data[139]", "i2t_data[140]", "i2t_data[141]", "i2t_data[142]", "i2t_data[143]", "i2t_data[144]", "i2t_data[145]", "i2t_data[146]", "i2t_data[147]", "i2t_data[148]", "i2t_data[149]", "i2t_data[150]", "i2t_data[151]", "i2t_data[152]", "i2t_data[153]", "i2t_data[154]", "i2t_data[155]", "i2t_data[156]", "i2t_data[157]", "i2t_data[158]", "i2t_data[159]", "i2t_data[160]", "i2t_data[161]", "i2t_data[162]", "i2t_data[163]", "i2t_data[164]", "i2t_data[165]", "i2t_data[166]", "i2t_data[167]", "t2i_data[136]", "t2i_data[137]", "t2i_data[138]", "t2i_data[139]", "t2i_data[140]", "t2i_data[141]", "t2i_data[142]", "t2i_data[143]", "t2i_data[144]", "t2i_data[145]", "t2i_data[146]", "t2i_data[147]", "t2i_data[148]", "t2i_data[149]", "t2i_data[150]", "t2i_data[151]", "t2i_data[152]", "t2i_data[153]", "t2i_data[154]", "t2i_data[155]", "t2i_data[156]", "t2i_data[157]", "t2i_data[158]", "t2i_data[159]", "t2i_data[160]", "t2i_data[161]", "t2i_data[162]", "t2i_data[163]", "t2i_data[164]", "t2i_data[165]", "t2i_data[166]", "t2i_data[167]"]
reason = "the descriptor's offset field (bits 167:136) is carried by the stream but not used by the correlator"

[[mode]]
name = "func"
sdc = ["constraints/xcor_1g2_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/xcor_1g2_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcor_1g2_shift.sdc"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Base layers, pins and power grid of release 2.1
# Signal routing ends at M7, and its highest via is VIA67 on V6. M8, M9 and the cuts V7 and V8 below and between
# them carry the grid alone, so they are held. M7 and V6 also carry grid pads, but signals as well, so they are not.
[frozen]
start = "build/2v1/xcor_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "V7", "V8", "M9"]

# Feed points on the 40 um M9 grid of each rail
# Copied from build/2v1/power_sources.toml, which the power grid stage (flow/grid.tcl) writes from the grid it builds.
[power]
workload = "test=workload"
sources.VDD = [["M9", 105.080, 11.570], ["M9", 105.080, 51.570], ["M9", 105.080, 91.570], ["M9", 109.080, 11.570], ["M9", 109.080, 51.570], ["M9", 109.080, 91.570], ["M9", 113.080, 11.570], ["M9", 113.080, 51.570], ["M9", 113.080, 91.570], ["M9", 117.080, 11.570], ["M9", 117.080, 51.570], ["M9", 117.080, 91.570], ["M9", 145.080, 11.570], ["M9", 145.080, 51.570], ["M9", 145.080, 91.570], ["M9", 149.080, 11.570], ["M9", 149.080, 51.570], ["M9", 149.080, 91.570], ["M9", 153.080, 11.570], ["M9", 153.080, 51.570], ["M9", 153.080, 91.570], ["M9", 157.080, 11.570], ["M9", 157.080, 51.570], ["M9", 157.080, 91.570], ["M9", 185.080, 11.570], ["M9", 185.080, 51.570], ["M9", 185.080, 91.570], ["M9", 189.080, 11.570], ["M9", 189.080, 51.570], ["M9", 189.080, 91.570], ["M9", 193.080, 11.570], ["M9", 193.080, 51.570], ["M9", 193.080, 91.570], ["M9", 197.080, 11.570], ["M9", 197.080, 51.570], ["M9", 197.080, 91.570], ["M9", 25.080, 11.570], ["M9", 25.080, 51.570], ["M9", 25.080, 91.570], ["M9", 29.080, 11.570], ["M9", 29.080, 51.570], ["M9", 29.080, 91.570], ["M9", 33.080, 11.570], ["M9", 33.080, 51.570], ["M9", 33.080, 91.570], ["M9", 37.080, 11.570], ["M9", 37.080, 51.570], ["M9", 37.080, 91.570], ["M9", 65.080, 11.570], ["M9", 65.080, 51.570], ["M9", 65.080, 91.570], ["M9", 69.080, 11.570], ["M9", 69.080, 51.570], ["M9", 69.080, 91.570], ["M9", 73.080, 11.570], ["M9", 73.080, 51.570], ["M9", 73.080, 91.570], ["M9", 77.080, 11.570], ["M9", 77.080, 51.570], ["M9", 77.080, 91.570]]
sources.VSS = [["M9", 125.080, 11.570], ["M9", 125.080, 51.570], ["M9", 125.080, 91.570], ["M9", 129.080, 11.570], ["M9", 129.080, 51.570], ["M9", 129.080, 91.570], ["M9", 13.080, 11.570], ["M9", 13.080, 51.570], ["M9", 13.080, 91.570], ["M9", 133.080, 11.570], ["M9", 133.080, 51.570], ["M9", 133.080, 91.570], ["M9", 137.080, 11.570], ["M9", 137.080, 51.570], ["M9", 137.080, 91.570], ["M9", 165.080, 11.570], ["M9", 165.080, 51.570], ["M9", 165.080, 91.570], ["M9", 169.080, 11.570], ["M9", 169.080, 51.570], ["M9", 169.080, 91.570], ["M9", 17.080, 11.570], ["M9", 17.080, 51.570], ["M9", 17.080, 91.570], ["M9", 173.080, 11.570], ["M9", 173.080, 51.570], ["M9", 173.080, 91.570], ["M9", 177.080, 11.570], ["M9", 177.080, 51.570], ["M9", 177.080, 91.570], ["M9", 45.080, 11.570], ["M9", 45.080, 51.570], ["M9", 45.080, 91.570], ["M9", 49.080, 11.570], ["M9", 49.080, 51.570], ["M9", 49.080, 91.570], ["M9", 5.080, 11.570], ["M9", 5.080, 51.570], ["M9", 5.080, 91.570], ["M9", 53.080, 11.570], ["M9", 53.080, 51.570], ["M9", 53.080, 91.570], ["M9", 57.080, 11.570], ["M9", 57.080, 51.570], ["M9", 57.080, 91.570], ["M9", 85.080, 11.570], ["M9", 85.080, 51.570], ["M9", 85.080, 91.570], ["M9", 89.080, 11.570], ["M9", 89.080, 51.570], ["M9", 89.080, 91.570], ["M9", 9.080, 11.570], ["M9", 9.080, 51.570], ["M9", 9.080, 91.570], ["M9", 93.080, 11.570], ["M9", 93.080, 51.570], ["M9", 93.080, 91.570], ["M9", 97.080, 11.570], ["M9", 97.080, 51.570], ["M9", 97.080, 91.570]]
