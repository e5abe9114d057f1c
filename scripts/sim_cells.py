#!/usr/bin/env python3
"""Writes four-state simulation models of the ASAP7 cells from the kit's SS Liberty."""
import glob
import os
import re
import subprocess
import sys

if len(sys.argv) != 2:
    sys.exit("usage: sim_cells.py OUTPUT.v")
output = sys.argv[1]
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

libraries = []
for vt in ("LVT", "SLVT", "RVT"):
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
        if not found:
            sys.exit(f"sim_cells: no {group} {vt} SS Liberty under {platform}/lib/NLDM")
        libraries.append(found[0])

# Logic cells and flops, from their Liberty functions
script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
script += f"write_verilog -noattr {output}"
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if result.returncode != 0:
    sys.exit(f"sim_cells: yosys failed\n{result.stderr}")
with open(output) as handle:
    defined = set(re.findall(r"^module (\w+)", handle.read(), re.M))

# Yosys leaves out the clock gates, whose state is a statetable. Each one latches
# ENA | SE while CLK is low and passes CLK when the latch holds 1.
extra = []
gates = set()
for path in libraries:
    opener = ["zcat", path] if path.endswith(".gz") else ["cat", path]
    text = subprocess.run(opener, capture_output=True, text=True, check=True).stdout
    gates.update(re.findall(r"cell \((ICG\w+)\)", text))
for gate in sorted(gates - defined):
    extra.append(f"""module {gate}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
""")
    defined.add(gate)

# Taps, fillers and decaps have only supply pins
for lef in sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef")):
    with open(lef) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO (\w+)\n(.*?)^END \1", text, re.M | re.S):
        if name in defined:
            continue
        pins = re.findall(r"^\s+PIN (\w+)", body, re.M)
        if pins and set(pins) <= {"VDD", "VSS"}:
            extra.append(f"module {name}();\nendmodule\n")
            defined.add(name)

with open(output, "a") as handle:
    handle.write("\n" + "\n".join(extra))
print(f"sim_cells: {len(defined)} cell models in {output}")
