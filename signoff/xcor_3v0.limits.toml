# Piave-XCOR correlator, area-recovery derivative of release 2.1 (release 3.0), flat block: the specification's limits
# The limits of the 1.2 GHz grade with spare cells, in a die of at most 85% of its area.
kind = "block"
kit = "asap7"

# planned size: about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 1.5 mW per macro at 1.0625 GHz, scaled with the clock
[power]
macro_mw.fakeregfile_128x64 = 1.7

# core clock, 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.83333
uncertainty_ns = [0.008, 0.028]

# AXI4-Lite clock, core divided by two
[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 1.66667
uncertainty_ns = [0.008, 0.028]

# scan shift, 250 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# descriptor streams from the adjacent parser
[[timing.port]]
name = ["i2t_*", "t2i_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# record stream to the trigger block across the die
[[timing.port]]
name = "rec_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# AXI4-Lite register port
[[timing.port]]
name = "s_axil_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan and BIST pins: 40% of the 4 ns shift period
[[timing.port]]
name = ["scan_*", "test_mode", "mbist_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# everything else: clocks, resets, and functional ports in shift
[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# sustained workload: descriptors accepted per 1,000 clocks
[[goal]]
figure = "bench_throughput_milli"
min = 1000

# storm throughput of the ager rule that the grade implements: descriptors accepted per 1,000 clocks
[[goal]]
figure = "bench_storm_throughput_milli"
min = 997

# derivative outline: 2:1 rectangle of at most 85% of the 21,053 um2 die
[[goal]]
figure = "die_area_um2"
max = 17895
