#!/usr/bin/env python3
"""Bad netlists for the scan check, made from a good one."""
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: make_bad_scan.py NETLIST OUTPUT_DIR")
netlist, output_dir = sys.argv[1:]
with open(netlist) as handle:
    text = handle.read()
os.makedirs(output_dir, exist_ok=True)

# The first clock gate's test enable tied low, so its flops get no clock in shift
gate = re.search(r"^ ICG\w+ (\S+) \(.*?\);", text, re.M | re.S)
if not gate:
    sys.exit("make_bad_scan: no clock gate in the netlist")
broken = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", gate.group(0))
if broken == gate.group(0):
    sys.exit(f"make_bad_scan: clock gate {gate.group(1)} has no SE connection")
with open(os.path.join(output_dir, "gate_enable_low.v"), "w") as handle:
    handle.write(text.replace(gate.group(0), broken))
print(f"make_bad_scan: gate_enable_low ties SE of {gate.group(1)} low")


# First flop of a chain: its SI is the scan_in bit, directly or behind one buffer
def chain_head(chain):
    port = re.escape(f"scan_in[{chain}]")
    nets = [f"scan_in[{chain}]"]
    nets += re.findall(rf"^ BUF\w+ \S+ \(\.A\({port}\),\s*\.Y\((\S+?)\)\);", text, re.M)
    for net in nets:
        match = re.search(rf"^ SDF\w+ [^;]*?\.SI\({re.escape(net)}\s*\)\);", text, re.M | re.S)
        if match:
            return match.group(0), net
    sys.exit(f"make_bad_scan: no first flop found for chain {chain}")


# Chains 5 (clk) and 6 (axi_clk) swap their first scan inputs
first, first_net = chain_head(5)
second, second_net = chain_head(6)
crossed = text.replace(first, "\0first\0").replace(second, "\0second\0")
crossed = crossed.replace("\0first\0", first.replace(f".SI({first_net}", f".SI({second_net}"))
crossed = crossed.replace("\0second\0", second.replace(f".SI({second_net}", f".SI({first_net}"))
with open(os.path.join(output_dir, "crossed_chains.v"), "w") as handle:
    handle.write(crossed)
print("make_bad_scan: crossed_chains swaps the scan inputs of the first flops of chains 5 and 6")
