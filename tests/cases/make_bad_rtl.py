#!/usr/bin/env python3
"""Bad copies of the RTL for the four-state and latency checks, with an Icarus file list each."""
import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: make_bad_rtl.py VARIANT OUTPUT_DIR")
variant, output_dir = sys.argv[1:]


def patch(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"make_bad_rtl: {variant}: the RTL no longer reads as expected near: {old.strip()[:60]}")
    return text.replace(old, new)


# r_last loses its reset, so it is unknown until the first result beat
if variant == "unreset_r_last":
    source = "rtl/result_buffer.sv"
    with open(source) as handle:
        text = handle.read()
    text = patch(text, "      valid_second <= 1'b0;\n      r_last <= 1'b0;\n", "      valid_second <= 1'b0;\n")

# One more register between the crossbar and the lanes, so every group reaches the
# accumulators a cycle late
elif variant == "slow_lanes":
    source = "rtl/gemv_datapath.sv"
    with open(source) as handle:
        text = handle.read()
    for name in ("slot_weight", "slot_activation", "slot_load", "slot_token"):
        text = patch(text, f".{name:<15} ({name})", f".{name:<15} ({name}_early)")
    text = patch(text, "  logic                     slot_token;\n", """  logic                     slot_token;
  logic [1:0][LANES*16-1:0] slot_weight_early;
  logic [1:0][63:0]         slot_activation_early;
  logic                     slot_load_early;
  logic                     slot_token_early;
""")
    text = patch(text, "  // Lane control, shared by every row\n", """  always_ff @(posedge clk) begin
    slot_weight <= slot_weight_early;
    slot_activation <= slot_activation_early;
    slot_load <= slot_load_early;
    slot_token <= slot_token_early;
  end

  // Lane control, shared by every row
""")

else:
    sys.exit(f"make_bad_rtl: no variant {variant}")

os.makedirs(output_dir, exist_ok=True)
patched = os.path.join(output_dir, f"{variant}_{os.path.basename(source)}")
with open(patched, "w") as handle:
    handle.write(text)

with open("design.json") as handle:
    files = json.load(handle)["files"]
if source not in files:
    sys.exit(f"make_bad_rtl: {source} is not in design.json")
files = [patched if path == source else path for path in files]
files += ["sim/fakeram7_64x256.v", "sim/fakeram_256x128.v"]
with open(os.path.join(output_dir, f"{variant}.f"), "w") as handle:
    handle.write("\n".join(files) + "\n")
print(f"make_bad_rtl: {variant} patches {source} into {patched}")
