kind = "block"
kit = "asap7"
cells = 88000                       # twice the planned 44,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The SRAM figures for IR at 941 ps, scaled with the clock to 888 ps.
macro_mw.fakeram_256x128 = 2.65
macro_mw.fakeram_256x64 = 1.59

# CORE_CLK
# The 1.125 GHz grade: 888 ps, with the uncertainty of the 1.0625 GHz grade.

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# SPECTRUM PORTS
# The abutting FFT engine keeps its share of the period at 941 ps (330 and
# 380 ps), rounded to the tighter side.

[[timing.port]]
name = ["obs_tready", "ref_tready"]
modes = ["func"]
output_ns = [0.0, 0.359]
load_ff = 4

[[timing.port]]
name = ["obs_*", "ref_*"]
modes = ["func"]
input_ns = [0.0, 0.312]
driver = "BUFx2_ASAP7_75t_R"

# REPORT PORT
# The bridge is far. Its budgets at 941 ps exceed the FFT engine's by 140 ps
# in and 120 ps out, which is wire and does not scale with the clock.

[[timing.port]]
name = ["rpt_tready"]
modes = ["func"]
input_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
output_ns = [0.0, 0.479]
load_ff = 10

# THROUGHPUT AND LATENCY

[[goal]]
figure = "cycles_per_pair_less_depth"
value = "bench_cycles_per_pair - bench_sorter_depth"
max = 2064

[[goal]]
figure = "bench_latency_cycles"
max = 20

# OUTLINE
# The outline of the 1.0625 GHz grade, so that the faster grade drops into
# the same slot: a die of 206.55 x 138.24 um.

[[goal]]
figure = "die_area_um2"
max = 28554

[[goal]]
figure = "die_width_um"
min = 206.54
max = 206.56

[[goal]]
figure = "die_height_um"
min = 138.23
max = 138.25
