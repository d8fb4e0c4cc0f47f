# Piave-XCOR correlator, 1.2 GHz grade with spare cells (release 2.1), flat block: the specification's limits
# The same limits as the 1.2 GHz grade: spare cells change neither the clocks, the budgets nor the power charge.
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

# outline frozen with the RTL: 2:1 rectangle at 53% starting utilisation
[[goal]]
figure = "die_area_um2"
max = 21053
