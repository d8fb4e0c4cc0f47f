# Piave-XCOR release 1.1 sign-off configuration
# The functional ECO of the ager on the routed layout of release 1.0
include = "signoff/xcor.limits.toml"
name = "xcor-eco1"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/xcor.v"
def = "build/eco1/xcor_final.def"
gds = "build/eco1/xcor_final.gds"

# macro model with the Liberty and LEF ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# lockup latches between clock domains on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock's flops to the other's gets a lockup latch, so that shift keeps its hold margin"

# reserved record bits
[[allow]]
what = "constant_output"
names = ["rec_tdata[85]", "rec_tdata[86]", "rec_tdata[87]", "rec_tdata[88]", "rec_tdata[89]", "rec_tdata[90]", "rec_tdata[91]", "rec_tdata[92]", "rec_tdata[93]", "rec_tdata[94]", "rec_tdata[95]", "rec_tdata[152]", "rec_tdata[153]", "rec_tdata[154]", "rec_tdata[155]", "rec_tdata[156]", "rec_tdata[157]", "rec_tdata[158]", "rec_tdata[159]", "rec_tdata[189]", "rec_tdata[190]", "rec_tdata[191]", "rec_tdata[240]", "rec_tdata[241]", "rec_tdata[242]", "rec_tdata[243]", "rec_tdata[244]", "rec_tdata[245]", "rec_tdata[246]", "rec_tdata[247]", "rec_tdata[248]", "rec_tdata[249]", "rec_tdata[250]", "rec_tdata[251]", "rec_tdata[252]", "rec_tdata[253]", "rec_tdata[254]", "rec_tdata[255]"]
reason = "reserved and zero-extended record fields are 0 by the record layout of the interface specification"

# descriptor offset field
[[allow]]
what = "unread_input"
names = ["i2t_data[136]", "i2t_data[137]", "i2t_data[138]", "i2t_data[139]", "i2t_data[140]", "i2t_data[141]", "i2t_data[142]", "i2t_data[143]", "i2t_data[144]", "i2t_data[145]", "i2t_data[146]", "i2t_data[147]", "i2t_data[148]", "i2t_data[149]", "i2t_data[150]", "i2t_data[151]", "i2t_data[152]", "i2t_data[153]", "i2t_data[154]", "i2t_data[155]", "i2t_data[156]", "i2t_data[157]", "i2t_data[158]", "i2t_data[159]", "i2t_data[160]", "i2t_data[161]", "i2t_data[162]", "i2t_data[163]", "i2t_data[164]", "i2t_data[165]", "i2t_data[166]", "i2t_data[167]", "t2i_data[136]", "t2i_data[137]", "t2i_data[138]", "t2i_data[139]", "t2i_data[140]", "t2i_data[141]", "t2i_data[142]", "t2i_data[143]", "t2i_data[144]", "t2i_data[145]", "t2i_data[146]", "t2i_data[147]", "t2i_data[148]", "t2i_data[149]", "t2i_data[150]", "t2i_data[151]", "t2i_data[152]", "t2i_data[153]", "t2i_data[154]", "t2i_data[155]", "t2i_data[156]", "t2i_data[157]", "t2i_data[158]", "t2i_data[159]", "t2i_data[160]", "t2i_data[161]", "t2i_data[162]", "t2i_data[163]", "t2i_data[164]", "t2i_data[165]", "t2i_data[166]", "t2i_data[167]"]
reason = "the descriptor's offset field (bits 167:136) is carried by the stream but not used by the correlator"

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

# Release 1.0 layout kept by the ECO
[frozen]
start = "build/flow/xcor_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_37761_", "_37770_", "_37772_", "_39180_", "_39219_", "_39220_", "_39221_", "_39263_", "_39264_", "_39265_", "_39266_", "_50131_", "_50134_", "_50135_", "_50136_", "_50185_", "_50186_", "_50201_", "_50202_", "_50220_", "_50221_", "_50256_", "_50257_", "_50275_", "_50276_", "_50291_", "_50292_", "_50310_", "_50311_", "_52262_", "_52263_", "_52264_", "_52265_", "_52266_", "_52267_", "_52268_", "_52269_", "_52270_", "_52271_", "_52272_", "_52273_", "_52274_", "_52275_", "_52276_", "_52277_", "_52278_", "_54076_", "_54136_", "load_slew5343", "load_slew5344", "rebuffer4517", "rebuffer4538", "rebuffer4564", "rebuffer5139", "rebuffer5272"]
reason = "the ECO removes the gates and repair buffers of the old cones of the changed endpoints, which drive nothing once the endpoints take their new cones (build/eco1/removed_cells.txt lists them)"

# Hand-off views of release 1.1, committed under views/1.1
[[rebuilt]]
committed = "views/1.1/*.lef"
built = "build/eco1/views/*.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/eco1/views/*.lib"

[[rebuilt]]
committed = "views/1.1/*.sdc"
built = "build/eco1/views/*.sdc"

[[rebuilt]]
committed = "views/1.1/*.csv"
built = "build/eco1/views/*.csv"

[[rebuilt]]
committed = "views/1.1/*.txt"
built = "build/eco1/views/*.txt"

# Target of the ECO, the storm throughput of the interface specification (Merge)
# The locked limits hold the workload throughput of 1,000 per 1,000 clocks and the die area.
[[goal]]
figure = "bench_storm_throughput_milli"
min = 997

# Feed points of the release 1.0 grid, which the ECO keeps
[power]
workload = "test=workload"
sources.VDD = [["M9", 105.080, 11.570], ["M9", 105.080, 51.570], ["M9", 105.080, 91.570], ["M9", 109.080, 11.570], ["M9", 109.080, 51.570], ["M9", 109.080, 91.570], ["M9", 113.080, 11.570], ["M9", 113.080, 51.570], ["M9", 113.080, 91.570], ["M9", 117.080, 11.570], ["M9", 117.080, 51.570], ["M9", 117.080, 91.570], ["M9", 145.080, 11.570], ["M9", 145.080, 51.570], ["M9", 145.080, 91.570], ["M9", 149.080, 11.570], ["M9", 149.080, 51.570], ["M9", 149.080, 91.570], ["M9", 153.080, 11.570], ["M9", 153.080, 51.570], ["M9", 153.080, 91.570], ["M9", 157.080, 11.570], ["M9", 157.080, 51.570], ["M9", 157.080, 91.570], ["M9", 185.080, 11.570], ["M9", 185.080, 51.570], ["M9", 185.080, 91.570], ["M9", 189.080, 11.570], ["M9", 189.080, 51.570], ["M9", 189.080, 91.570], ["M9", 193.080, 11.570], ["M9", 193.080, 51.570], ["M9", 193.080, 91.570], ["M9", 197.080, 11.570], ["M9", 197.080, 51.570], ["M9", 197.080, 91.570], ["M9", 25.080, 11.570], ["M9", 25.080, 51.570], ["M9", 25.080, 91.570], ["M9", 29.080, 11.570], ["M9", 29.080, 51.570], ["M9", 29.080, 91.570], ["M9", 33.080, 11.570], ["M9", 33.080, 51.570], ["M9", 33.080, 91.570], ["M9", 37.080, 11.570], ["M9", 37.080, 51.570], ["M9", 37.080, 91.570], ["M9", 65.080, 11.570], ["M9", 65.080, 51.570], ["M9", 65.080, 91.570], ["M9", 69.080, 11.570], ["M9", 69.080, 51.570], ["M9", 69.080, 91.570], ["M9", 73.080, 11.570], ["M9", 73.080, 51.570], ["M9", 73.080, 91.570], ["M9", 77.080, 11.570], ["M9", 77.080, 51.570], ["M9", 77.080, 91.570]]
sources.VSS = [["M9", 125.080, 11.570], ["M9", 125.080, 51.570], ["M9", 125.080, 91.570], ["M9", 129.080, 11.570], ["M9", 129.080, 51.570], ["M9", 129.080, 91.570], ["M9", 13.080, 11.570], ["M9", 13.080, 51.570], ["M9", 13.080, 91.570], ["M9", 133.080, 11.570], ["M9", 133.080, 51.570], ["M9", 133.080, 91.570], ["M9", 137.080, 11.570], ["M9", 137.080, 51.570], ["M9", 137.080, 91.570], ["M9", 165.080, 11.570], ["M9", 165.080, 51.570], ["M9", 165.080, 91.570], ["M9", 169.080, 11.570], ["M9", 169.080, 51.570], ["M9", 169.080, 91.570], ["M9", 17.080, 11.570], ["M9", 17.080, 51.570], ["M9", 17.080, 91.570], ["M9", 173.080, 11.570], ["M9", 173.080, 51.570], ["M9", 173.080, 91.570], ["M9", 177.080, 11.570], ["M9", 177.080, 51.570], ["M9", 177.080, 91.570], ["M9", 45.080, 11.570], ["M9", 45.080, 51.570], ["M9", 45.080, 91.570], ["M9", 49.080, 11.570], ["M9", 49.080, 51.570], ["M9", 49.080, 91.570], ["M9", 5.080, 11.570], ["M9", 5.080, 51.570], ["M9", 5.080, 91.570], ["M9", 53.080, 11.570], ["M9", 53.080, 51.570], ["M9", 53.080, 91.570], ["M9", 57.080, 11.570], ["M9", 57.080, 51.570], ["M9", 57.080, 91.570], ["M9", 85.080, 11.570], ["M9", 85.080, 51.570], ["M9", 85.080, 91.570], ["M9", 89.080, 11.570], ["M9", 89.080, 51.570], ["M9", 89.080, 91.570], ["M9", 9.080, 11.570], ["M9", 9.080, 51.570], ["M9", 9.080, 91.570], ["M9", 93.080, 11.570], ["M9", 93.080, 51.570], ["M9", 93.080, 91.570], ["M9", 97.080, 11.570], ["M9", 97.080, 51.570], ["M9", 97.080, 91.570]]

# The 1.0 rule of the ager, caught by the storm run
[[fault]]
name = "ager_rule_1v0"
patch = "tests/faults/eco1_ager_rule_1v0.patch"
fails = "bench:run/test=ager_storm"
