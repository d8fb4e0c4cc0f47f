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

# Hand-off views, committed under views/ and rebuilt by make views, pin-order and scan-chain-file
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/*.csv"
built = "build/views/*.csv"

[[rebuilt]]
committed = "views/*.txt"
built = "build/views/*.txt"

# Feed points on the 40 um M9 grid of each rail
# Copied from build/flow/power_sources.toml, which the power grid stage (flow/grid.tcl) writes from the grid it builds.
[power]
workload = "test=workload"
sources.VDD = [["M9", 105.080, 11.570], ["M9", 105.080, 51.570], ["M9", 105.080, 91.570], ["M9", 109.080, 11.570], ["M9", 109.080, 51.570], ["M9", 109.080, 91.570], ["M9", 113.080, 11.570], ["M9", 113.080, 51.570], ["M9", 113.080, 91.570], ["M9", 117.080, 11.570], ["M9", 117.080, 51.570], ["M9", 117.080, 91.570], ["M9", 145.080, 11.570], ["M9", 145.080, 51.570], ["M9", 145.080, 91.570], ["M9", 149.080, 11.570], ["M9", 149.080, 51.570], ["M9", 149.080, 91.570], ["M9", 153.080, 11.570], ["M9", 153.080, 51.570], ["M9", 153.080, 91.570], ["M9", 157.080, 11.570], ["M9", 157.080, 51.570], ["M9", 157.080, 91.570], ["M9", 185.080, 11.570], ["M9", 185.080, 51.570], ["M9", 185.080, 91.570], ["M9", 189.080, 11.570], ["M9", 189.080, 51.570], ["M9", 189.080, 91.570], ["M9", 193.080, 11.570], ["M9", 193.080, 51.570], ["M9", 193.080, 91.570], ["M9", 197.080, 11.570], ["M9", 197.080, 51.570], ["M9", 197.080, 91.570], ["M9", 25.080, 11.570], ["M9", 25.080, 51.570], ["M9", 25.080, 91.570], ["M9", 29.080, 11.570], ["M9", 29.080, 51.570], ["M9", 29.080, 91.570], ["M9", 33.080, 11.570], ["M9", 33.080, 51.570], ["M9", 33.080, 91.570], ["M9", 37.080, 11.570], ["M9", 37.080, 51.570], ["M9", 37.080, 91.570], ["M9", 65.080, 11.570], ["M9", 65.080, 51.570], ["M9", 65.080, 91.570], ["M9", 69.080, 11.570], ["M9", 69.080, 51.570], ["M9", 69.080, 91.570], ["M9", 73.080, 11.570], ["M9", 73.080, 51.570], ["M9", 73.080, 91.570], ["M9", 77.080, 11.570], ["M9", 77.080, 51.570], ["M9", 77.080, 91.570]]
sources.VSS = [["M9", 125.080, 11.570], ["M9", 125.080, 51.570], ["M9", 125.080, 91.570], ["M9", 129.080, 11.570], ["M9", 129.080, 51.570], ["M9", 129.080, 91.570], ["M9", 13.080, 11.570], ["M9", 13.080, 51.570], ["M9", 13.080, 91.570], ["M9", 133.080, 11.570], ["M9", 133.080, 51.570], ["M9", 133.080, 91.570], ["M9", 137.080, 11.570], ["M9", 137.080, 51.570], ["M9", 137.080, 91.570], ["M9", 165.080, 11.570], ["M9", 165.080, 51.570], ["M9", 165.080, 91.570], ["M9", 169.080, 11.570], ["M9", 169.080, 51.570], ["M9", 169.080, 91.570], ["M9", 17.080, 11.570], ["M9", 17.080, 51.570], ["M9", 17.080, 91.570], ["M9", 173.080, 11.570], ["M9", 173.080, 51.570], ["M9", 173.080, 91.570], ["M9", 177.080, 11.570], ["M9", 177.080, 51.570], ["M9", 177.080, 91.570], ["M9", 45.080, 11.570], ["M9", 45.080, 51.570], ["M9", 45.080, 91.570], ["M9", 49.080, 11.570], ["M9", 49.080, 51.570], ["M9", 49.080, 91.570], ["M9", 5.080, 11.570], ["M9", 5.080, 51.570], ["M9", 5.080, 91.570], ["M9", 53.080, 11.570], ["M9", 53.080, 51.570], ["M9", 53.080, 91.570], ["M9", 57.080, 11.570], ["M9", 57.080, 51.570], ["M9", 57.080, 91.570], ["M9", 85.080, 11.570], ["M9", 85.080, 51.570], ["M9", 85.080, 91.570], ["M9", 89.080, 11.570], ["M9", 89.080, 51.570], ["M9", 89.080, 91.570], ["M9", 9.080, 11.570], ["M9", 9.080, 51.570], ["M9", 9.080, 91.570], ["M9", 93.080, 11.570], ["M9", 93.080, 51.570], ["M9", 93.080, 91.570], ["M9", 97.080, 11.570], ["M9", 97.080, 51.570], ["M9", 97.080, 91.570]]

# Own checks of the final design, each on its bad input
# Each build damages a built file in place, and each command checks the files as they stand,
# because a make target that remade them would rebuild the layout in the fault's copy.
[[fault]]
name = "floorplan_targets"
build = "openroad -exit tests/cases/bad_floorplan.tcl && cp build/flow/tests/bad_floorplan.def build/flow/xcor_placed.def"
command = "make -o build/flow/xcor_placed.def check-floorplan"
says = "check: FAIL macro rows"
needs = ["build/flow/xcor_placed.def"]

[[fault]]
name = "scan_swap"
build = "python3 tests/cases/bad_scan_swap.py build/flow/xcor_final.v build/flow/scan_chains.txt build/flow/xcor_final.v"
command = "make -o build/flow/xcor_final.v scan-sim"
says = "scan: FAIL, 2 of 16 chains"
needs = ["build/flow/xcor_final.v", "build/flow/scan_chains.txt"]

[[fault]]
name = "reset_flop"
build = "python3 tests/cases/bad_reset_flop.py build/flow/xcor_final.v build/flow/xcor_final.v"
command = "make -o build/flow/xcor_final.v reset-sim"
says = "reset: s_axil_bvalid is x"
needs = ["build/flow/xcor_final.v"]

[[fault]]
name = "clock_branch"
build = "make layout-case CASE=tests/cases/bad_clock_leaf.tcl CASE_REPLACE=1"
command = "make check-clocks CHECK_ONLY=1"
says = "clocks: FAIL slow reg_clk"
needs = ["build/flow/orfs/results/asap7/xcor/base/6_final.odb", "build/flow/orfs/results/asap7/xcor/eco/6_final.odb", "build/views/xcor_slow.spef", "build/views/xcor_fast.spef"]

[[fault]]
name = "clock_root"
build = "make layout-case CASE=tests/cases/bad_clock_root.tcl CASE_REPLACE=1"
command = "make check-clocks CHECK_ONLY=1"
says = "clocks: FAIL slow reg_clk mean arrival"
needs = ["build/flow/orfs/results/asap7/xcor/base/6_final.odb", "build/flow/orfs/results/asap7/xcor/eco/6_final.odb", "build/views/xcor_slow.spef", "build/views/xcor_fast.spef"]

[[fault]]
name = "utilisation_rows"
build = "openroad -exit tests/cases/bad_utilisation.tcl && cp build/flow/tests/bad_utilisation.def build/flow/xcor_final.def"
command = "make check-utilisation CHECK_ONLY=1"
says = "utilisation: FAIL"
needs = ["build/flow/xcor_final.def"]

# Reverted design review fixes, each caught by its own bench run
[[fault]]
name = "mbist_read_ahead"
patch = "tests/faults/mbist_read_ahead.patch"
fails = "bench:run/test=mbist_fault,fault_macro=u_rkey_mem2,fault_coupling"

[[fault]]
name = "merge_hold_from_head"
patch = "tests/faults/merge_hold_from_head.patch"
fails = "bench:run/test=latency"

[[fault]]
name = "merge_buffer_four"
patch = "tests/faults/merge_buffer_four.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "psn_no_rewind_resync"
patch = "tests/faults/psn_no_rewind_resync.patch"
fails = "bench:run/test=psn"

[[fault]]
name = "rkey_match_without_qp"
patch = "tests/faults/rkey_match_without_qp.patch"
fails = "bench:run/test=collisions"
