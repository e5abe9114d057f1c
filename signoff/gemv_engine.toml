include = "signoff/gemv_engine.limits.toml"
design = "design.json"

# A flat 50,000-cell block with twelve macros: every tool gets three times its usual time-out
patience = 3

# Clocks: axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/gemv_engine/synth.v"
odb = "build/gemv_engine/final.odb"
gds = "build/gemv_engine/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gemv_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_engine_shift.sdc"]

# Scan ports in func: the chains of each clock take that clock's budget of its interface
# neighbours (activation stream for clk, AXI4-Lite for axi_clk), since the specification
# sets none for them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Every port in shift: a quarter of the 10 ns shift period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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
reason = "asynchronous reset pins, into two-stage synchronizers that assert at once and release on the clock; each output is registered once on its own clock before any logic reads it"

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

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "the block answers OKAY or SLVERR only, so bit 0 of each response is 0, and no register has a field above bit 15, so read data bits 31 to 16 read as zero (Interface, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, and address bits 1 and 0 are ignored (Interface, AXI4-Lite)"
