# Piave-XCOR release 3.3 sign-off configuration
# A new layout of release 3.1 with the repairs of the ager's age time and of the merge pauses behind the R_Key map's
# release queue, in the outline and pins of release 3.0, with the collar select timed at speed in mbist
include = "signoff/xcor_3v0.limits.toml"
name = "xcor-3v3"
design = "flow/3v3/design.json"

[files]
synth = "build/3v3/synth/xcor.v"
def = "build/3v3/xcor_final.def"
gds = "build/3v3/xcor_final.gds"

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
sdc = ["constraints/xcor_3v3_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/xcor_3v3_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcor_1g2_shift.sdc"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Outline, pins and pin order of release 3.0
# Release 3.3 is a new layout in the die of release 3.0, whose pins it keeps in place, so that a chip can take either.
[frozen]
start = "build/3v0/xcor_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 3.3 is a new layout of the repaired RTL in the outline and pins of release 3.0"

# Throughput of the release 3.3 rules: descriptors accepted per 1,000 clocks, and clocks with ready low on both
# streams while both offer
[[goal]]
figure = "bench_throughput_milli"
min = 1000

[[goal]]
figure = "bench_storm_throughput_milli"
min = 1000

[[goal]]
figure = "bench_storm_dense_throughput_milli"
min = 1000

[[goal]]
figure = "bench_small_io_window_min"
min = 1000

[[goal]]
figure = "bench_small_io_held_clocks"
max = 0

# Hand-off views of release 3.3, committed under views/3.3, the spare table among them
[[rebuilt]]
committed = "views/3.3/*.lef"
built = "build/3v3/views/*.lef"

[[rebuilt]]
committed = "views/3.3/*.lib"
built = "build/3v3/views/*.lib"

[[rebuilt]]
committed = "views/3.3/*.sdc"
built = "build/3v3/views/*.sdc"

[[rebuilt]]
committed = "views/3.3/*.csv"
built = "build/3v3/views/*.csv"

[[rebuilt]]
committed = "views/3.3/*.txt"
built = "build/3v3/views/*.txt"

# Feed points on the 40 um M9 grid of each rail
# Copied from build/3v3/power_sources.toml, which the power grid stage (flow/grid.tcl) writes from the grid it builds.
[power]
workload = "test=workload"
sources.VDD = [["M9", 106.160, 47.250], ["M9", 106.160, 7.250], ["M9", 106.160, 87.250], ["M9", 110.160, 47.250], ["M9", 110.160, 7.250], ["M9", 110.160, 87.250], ["M9", 114.160, 47.250], ["M9", 114.160, 7.250], ["M9", 114.160, 87.250], ["M9", 118.160, 47.250], ["M9", 118.160, 7.250], ["M9", 118.160, 87.250], ["M9", 146.160, 47.250], ["M9", 146.160, 7.250], ["M9", 146.160, 87.250], ["M9", 150.160, 47.250], ["M9", 150.160, 7.250], ["M9", 150.160, 87.250], ["M9", 154.160, 47.250], ["M9", 154.160, 7.250], ["M9", 154.160, 87.250], ["M9", 158.160, 47.250], ["M9", 158.160, 7.250], ["M9", 158.160, 87.250], ["M9", 186.160, 47.250], ["M9", 186.160, 7.250], ["M9", 186.160, 87.250], ["M9", 26.160, 47.250], ["M9", 26.160, 7.250], ["M9", 26.160, 87.250], ["M9", 30.160, 47.250], ["M9", 30.160, 7.250], ["M9", 30.160, 87.250], ["M9", 34.160, 47.250], ["M9", 34.160, 7.250], ["M9", 34.160, 87.250], ["M9", 38.160, 47.250], ["M9", 38.160, 7.250], ["M9", 38.160, 87.250], ["M9", 66.160, 47.250], ["M9", 66.160, 7.250], ["M9", 66.160, 87.250], ["M9", 70.160, 47.250], ["M9", 70.160, 7.250], ["M9", 70.160, 87.250], ["M9", 74.160, 47.250], ["M9", 74.160, 7.250], ["M9", 74.160, 87.250], ["M9", 78.160, 47.250], ["M9", 78.160, 7.250], ["M9", 78.160, 87.250]]
sources.VSS = [["M9", 10.160, 47.250], ["M9", 10.160, 7.250], ["M9", 10.160, 87.250], ["M9", 126.160, 47.250], ["M9", 126.160, 7.250], ["M9", 126.160, 87.250], ["M9", 130.160, 47.250], ["M9", 130.160, 7.250], ["M9", 130.160, 87.250], ["M9", 134.160, 47.250], ["M9", 134.160, 7.250], ["M9", 134.160, 87.250], ["M9", 138.160, 47.250], ["M9", 138.160, 7.250], ["M9", 138.160, 87.250], ["M9", 14.160, 47.250], ["M9", 14.160, 7.250], ["M9", 14.160, 87.250], ["M9", 166.160, 47.250], ["M9", 166.160, 7.250], ["M9", 166.160, 87.250], ["M9", 170.160, 47.250], ["M9", 170.160, 7.250], ["M9", 170.160, 87.250], ["M9", 174.160, 47.250], ["M9", 174.160, 7.250], ["M9", 174.160, 87.250], ["M9", 178.160, 47.250], ["M9", 178.160, 7.250], ["M9", 178.160, 87.250], ["M9", 18.160, 47.250], ["M9", 18.160, 7.250], ["M9", 18.160, 87.250], ["M9", 46.160, 47.250], ["M9", 46.160, 7.250], ["M9", 46.160, 87.250], ["M9", 50.160, 47.250], ["M9", 50.160, 7.250], ["M9", 50.160, 87.250], ["M9", 54.160, 47.250], ["M9", 54.160, 7.250], ["M9", 54.160, 87.250], ["M9", 58.160, 47.250], ["M9", 58.160, 7.250], ["M9", 58.160, 87.250], ["M9", 6.160, 47.250], ["M9", 6.160, 7.250], ["M9", 6.160, 87.250], ["M9", 86.160, 47.250], ["M9", 86.160, 7.250], ["M9", 86.160, 87.250], ["M9", 90.160, 47.250], ["M9", 90.160, 7.250], ["M9", 90.160, 87.250], ["M9", 94.160, 47.250], ["M9", 94.160, 7.250], ["M9", 94.160, 87.250], ["M9", 98.160, 47.250], ["M9", 98.160, 7.250], ["M9", 98.160, 87.250]]

# Own checks of the final design, each on its bad input
# Each build damages a built file of the grade in place, and each command checks the files as they stand,
# because a make target that remade them would rebuild the layout in the fault's copy.
[[fault]]
name = "clock_offset"
build = "make r33-layout-case CASE=tests/cases/bad_clock_offset.tcl CASE_REPLACE=1"
command = "make r33-check-clocks CHECK_ONLY=1"
says = "clocks: FAIL slow reg_clk mean arrival"
needs = ["build/3v3/orfs/results/asap7/xcor/eco/6_final.odb", "build/3v3/views/xcor_slow.spef", "build/3v3/views/xcor_fast.spef"]

[[fault]]
name = "barred_cell"
build = "make r33-layout-case CASE=tests/cases/bad_barred_cell.tcl CASE_REPLACE=1"
command = "make r33-check-cells CHECK_ONLY=1"
says = "cells: FAIL barred cells"
needs = ["build/3v3/orfs/results/asap7/xcor/eco/6_final.odb", "build/3v3/views/xcor_slow.spef"]

[[fault]]
name = "slvt_share"
build = "make r33-layout-case CASE=tests/cases/bad_slvt_share.tcl CASE_REPLACE=1"
command = "make r33-check-cells CHECK_ONLY=1"
says = "cells: FAIL SLVT share"
needs = ["build/3v3/orfs/results/asap7/xcor/eco/6_final.odb", "build/3v3/views/xcor_slow.spef"]

[[fault]]
name = "weak_driver"
build = "CASE_SPEF=build/3v3/views/xcor_slow.spef make r33-layout-case CASE=tests/cases/bad_weak_driver.tcl CASE_REPLACE=1"
command = "make r33-check-cells CHECK_ONLY=1"
says = "cells: FAIL slew margin"
needs = ["build/3v3/orfs/results/asap7/xcor/eco/6_final.odb", "build/3v3/views/xcor_slow.spef"]

[[fault]]
name = "placed_floorplan"
build = "CASE_DEF=build/3v3/xcor_placed.def CASE_OUT=build/3v3/xcor_placed.def openroad -exit tests/cases/bad_macro_turn.tcl"
command = "make r33-check-floorplan CHECK_ONLY=1"
says = "check: FAIL macro rows"
needs = ["build/3v3/xcor_placed.def", "build/3v3/xcor_final.def"]

[[fault]]
name = "final_pin_edge"
build = "BAD_PIN_SOURCE=build/3v3/xcor_final.def BAD_PIN_DEF=build/3v3/xcor_final.def openroad -exit tests/cases/bad_pin_edge.tcl"
command = "make r33-check-floorplan CHECK_ONLY=1"
says = "check: FAIL pin edges"
needs = ["build/3v3/xcor_placed.def", "build/3v3/xcor_final.def"]

[[fault]]
name = "utilisation_rows"
build = "CASE_DEF=build/3v3/xcor_final.def CASE_OUT=build/3v3/xcor_final.def openroad -exit tests/cases/bad_utilisation.tcl"
command = "make r33-check-utilisation CHECK_ONLY=1"
says = "utilisation: FAIL"
needs = ["build/3v3/xcor_final.def"]

[[fault]]
name = "m7_route"
build = "BAD_ROUTE_SOURCE=build/3v3/xcor_final.def BAD_ROUTE_DEF=build/3v3/xcor_final.def openroad -exit tests/cases/bad_m7_route.tcl"
command = "make r33-route-usage CHECK_ONLY=1"
says = "route_usage: FAIL"
needs = ["build/3v3/xcor_final.def"]

[[fault]]
name = "scan_swap"
build = "python3 tests/cases/bad_scan_swap.py build/3v3/xcor_final.v build/3v3/scan_chains.txt build/3v3/xcor_final.v"
command = "make r33-sims CHECK_ONLY=1 G2_SIMS=scan-sim"
says = "scan: FAIL, 2 of 16 chains"
needs = ["build/3v3/xcor_final.v", "build/3v3/scan_chains.txt"]

[[fault]]
name = "reset_flop"
build = "python3 tests/cases/bad_reset_flop.py build/3v3/xcor_final.v build/3v3/xcor_final.v"
command = "make r33-sims CHECK_ONLY=1 G2_SIMS=reset-sim"
says = "reset: s_axil_bvalid is x"
needs = ["build/3v3/xcor_final.v"]

[[fault]]
name = "spare_tie"
build = "python3 tests/cases/bad_spares.py crosstied build/3v3/xcor_final.def"
command = "make r33-check-spares CHECK_ONLY=1"
says = "spares: FAIL tie-off"
needs = ["build/3v3/xcor_final.def", "build/3v3/scan_chains.txt", "build/3v3/checks/xcor_spares_placed.csv"]

# The 1.0 rule of the ager, caught by the storm run
[[fault]]
name = "ager_time_3v1"
patch = "tests/faults/r33_ager_time_3v1.patch"
fails = "bench:run/test=ageing,ager_slot_time,ager_quiet"

# The release 3.1 release queue, caught by the dense storm
[[fault]]
name = "pause_at_three"
patch = "tests/faults/r33_pause_at_three.patch"
fails = "bench:run/test=ager_storm"

# The release 3.1 choice of way, caught by the meetings of frees and inserts on one way
[[fault]]
name = "lowest_way"
patch = "tests/faults/r33_lowest_way.patch"
fails = "bench:run/test=collisions,release_meetings,model_traces,release_any_way"

# The collar select held in mbist, as in releases 1.0 to 3.1
[[fault]]
name = "select_held"
build = "cat tests/cases/bad_select_held.tcl >> constraints/xcor_3v3_mbist.sdc"
command = "make r33-select-timing"
says = "select: FAIL"
needs = ["build/3v3/orfs/results/asap7/xcor/eco/6_final.odb", "build/3v3/orfs/results/asap7/xcor/eco/6_final.spef"]
