include = "signoff/gemv_engine.limits.toml"
design = "design.json"

# Clocks: axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/gemv_engine/1_synth.v"
odb = "build/gemv_engine/6_final.odb"
gds = "build/gemv_engine/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gemv_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_engine_shift.sdc"]

# Macros, with plain models in place of the kit's
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, so the reset pins drive the resets directly"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[power]
mode = "func"
workload = "test=workload"
