kind = "block"
kit = "asap7"
cells = 88000                       # twice the planned 44,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5

# CORE_CLK
# The compact derivative keeps the clock of the 1.0625 GHz grade.

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# SPECTRUM PORTS

[[timing.port]]
name = ["obs_tready", "ref_tready"]
modes = ["func"]
output_ns = [0.0, 0.380]
load_ff = 4

[[timing.port]]
name = ["obs_*", "ref_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"

# REPORT PORT

[[timing.port]]
name = ["rpt_tready"]
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
output_ns = [0.0, 0.500]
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
# The slot of the next SoC floorplan: 185.00 x 123.30 um, 80% of the
# 1.0625 GHz grade's die of 206.55 x 138.24 um, at 1.5:1. The FFT engine and
# the bridge abut its edges, so width and height are fixed.

[[goal]]
figure = "die_area_um2"
max = 22811

[[goal]]
figure = "die_width_um"
min = 184.99
max = 185.01

[[goal]]
figure = "die_height_um"
min = 123.29
max = 123.31
