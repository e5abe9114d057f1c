# Barwon-GEMV engine: the specification's limits for sign-off.
# Corners are the kit's defaults (SS, TT, FF); setup is judged at SS and hold at SS and FF.

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram_256x128 = 4.0

# Clocks in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Weight stream, from the adjacent DMA
[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Activation stream
[[timing.port]]
name = "a_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Result stream, towards the distant reduction network
[[timing.port]]
name = "r_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# AXI4-Lite, on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.909]
output_ns = [0.0, 0.909]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every other port, clocks included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: one full tile against one vector, from the start command to the last result beat
[[goal]]
figure = "bench_dense_tile_cycles"
max = 300

[[goal]]
figure = "bench_sparse_tile_cycles"
max = 184

# Outline, fixed at RTL freeze: a 2:3 portrait at 56% utilization at the floorplan
# (die 172.26 x 257.31 um)
[[goal]]
figure = "die_area_um2"
min = 44300
max = 44350
