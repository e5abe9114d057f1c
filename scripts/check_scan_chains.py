#!/usr/bin/env python3
"""Finds the scan chains of a gemv_engine netlist and shifts a pattern through each in Icarus."""
import argparse
import glob
import os
import re
import subprocess
import sys
import time

CHAINS = 8
CHAIN_CLOCK = {chain: "clk" if chain < 6 else "axi_clk" for chain in range(CHAINS)}
SIM_SECONDS = 900

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--cells", required=True, help="cell models from sim_cells.py")
parser.add_argument("--work", required=True, help="folder for the compiled bench and its log")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)


def finish():
    if failures:
        for message in failures[:20]:
            print(f"scan: {message}")
        if len(failures) > 20:
            print(f"scan: ... and {len(failures) - 20} more")
        print(f"SCAN FAIL {len(failures)} problems in {arguments.netlist}")
        sys.exit(1)


if not os.path.isfile(arguments.netlist):
    print(f"SCAN FAIL no netlist {arguments.netlist}")
    sys.exit(1)
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

# Pin directions from the LEFs
outputs = {}
lefs = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{platform}/lef/fakeram*.lef")
if not lefs:
    print(f"SCAN FAIL no LEF under {platform}/lef")
    sys.exit(1)
for lef in lefs:
    with open(lef) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO (\w+)\n(.*?)^END \1", text, re.M | re.S):
        outputs[name] = set(re.findall(r"^\s+PIN (\S+)\s*\n\s+DIRECTION OUTPUT", body, re.M))

# Netlist
with open(arguments.netlist) as handle:
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
body = re.search(r"\bmodule\s+gemv_engine\b.*?;(.*)\bendmodule\b", text, re.S)
if not body:
    print("SCAN FAIL no module gemv_engine in the netlist")
    sys.exit(1)

NAME = r"(?:\\\S+|[\w$]+(?:\[\d+\])?|1'b[01])"
instance_pattern = re.compile(rf"^(\w+)\s+({NAME})\s*\((.*)\)$", re.S)
pin_pattern = re.compile(rf"\.(\w+)\s*\(\s*({NAME}|\{{[^}}]*\}}|)\s*\)")
masters = {}
pins = {}
driver = {}
loads = {}
port_of_net = {}
input_ports = set()
output_ports = set()


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def expand(declaration):
    match = re.fullmatch(r"(?:\[(\d+):(\d+)\])?\s*(\w+)", declaration.strip())
    if not match:
        return None
    if match.group(1) is None:
        return [match.group(3)]
    high, low = int(match.group(1)), int(match.group(2))
    return [f"{match.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


for statement in body.group(1).split(";"):
    statement = statement.strip()
    if not statement:
        continue
    keyword = statement.split()[0]
    if keyword in ("input", "output"):
        names = expand(statement[len(keyword):])
        if names is None:
            fail(f"unread declaration: {statement[:80]}")
            continue
        for name in names:
            (input_ports if keyword == "input" else output_ports).add(name)
            if keyword == "input":
                driver[name] = ("port", name)
            else:
                port_of_net.setdefault(name, set()).add(name)
        continue
    if keyword == "wire":
        continue
    if keyword == "assign":
        match = re.fullmatch(rf"assign\s+({NAME})\s*=\s*({NAME})", statement)
        if not match:
            fail(f"unread assign: {statement[:80]}")
            continue
        port_of_net.setdefault(net_name(match.group(2)), set()).add(net_name(match.group(1)))
        continue
    match = instance_pattern.match(statement)
    if not match:
        fail(f"unread statement: {statement[:80]}")
        continue
    master, instance, connections = match.group(1), net_name(match.group(2)), match.group(3)
    if master not in outputs:
        fail(f"{instance} is a {master}, which no LEF describes")
        continue
    masters[instance] = master
    pins[instance] = {}
    connected = pin_pattern.findall(connections)
    if len(connected) != len(re.findall(r"(?:^|[\s,(])\.\w+\s*\(", connections)):
        fail(f"unread pins of {instance}: {connections[:80]}")
    for pin, token in connected:
        if not token:
            continue
        # A macro bus comes as a concatenation, most significant bit first
        if token.startswith("{"):
            bits = [bit.strip() for bit in token[1:-1].split(",")]
            bus = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
        else:
            bus = [(pin, token)]
        for bit_pin, bit_token in bus:
            net = net_name(bit_token)
            pins[instance][bit_pin] = net
            if bit_pin in outputs[master]:
                driver[net] = (instance, bit_pin)
            else:
                loads.setdefault(net, []).append((instance, bit_pin))
finish()


def kind(master):
    if master.startswith("SDF"):
        return "scan"
    if master.startswith(("DFF", "DHL", "DLL")):
        return "flop"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith("ICG"):
        return "gate"
    return "other"


scan_flops = sorted(instance for instance, master in masters.items() if kind(master) == "scan")
unscanned = sorted(instance for instance, master in masters.items() if kind(master) == "flop")

# The reset synchronizers are the only flops left out of scan
for instance in unscanned:
    if not masters[instance].startswith("DFFASRHQN"):
        fail(f"flop {instance} ({masters[instance]}) is not a scan flop")


def successors(net, parity, seen):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    found = [("port", port, parity) for port in port_of_net.get(net, ()) if port.startswith("scan_out")]
    for instance, pin in loads.get(net, []):
        role = kind(masters[instance])
        if role == "scan" and pin == "SI":
            found.append(("flop", instance, parity))
        elif role in ("buffer", "inverter") and instance not in seen:
            seen.add(instance)
            output = pins[instance].get("Y")
            if output:
                found += successors(output, parity ^ (role == "inverter"), seen)
    return found


def source_port(net):
    """The input port behind a net, through buffers, inverters and clock gates, with its parity."""
    parity = 0
    # Repair may chain many buffers on scan_en: route-3 has 64 in a row on one branch
    for _ in range(1024):
        origin = driver.get(net)
        if origin is None:
            return None, parity
        instance, pin = origin
        if instance == "port":
            return pin, parity
        role = kind(masters[instance])
        if role in ("buffer", "inverter"):
            parity ^= role == "inverter"
            net = pins[instance].get("A")
        elif role == "gate":
            net = pins[instance].get("CLK")
        else:
            return f"{masters[instance]} {instance}", parity
    return None, parity


# Chains, from each scan_in through SI and QN
chain_of = {}
chains = {}
for chain in range(CHAINS):
    port = f"scan_in[{chain}]"
    if port not in input_ports:
        fail(f"no port {port}")
        continue
    members = []
    parity = 0
    net = port
    while True:
        found = successors(net, parity, set())
        if len(found) != 1:
            where = members[-1] if members else port
            fail(f"chain {chain} forks or ends after {where}: it reaches {len(found)} scan inputs or ports")
            break
        what, name, parity = found[0]
        if what == "port":
            if name != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {name}")
            break
        if name in chain_of:
            fail(f"flop {name} is on chain {chain_of[name]} and chain {chain}")
            break
        chain_of[name] = chain
        members.append(name)
        if "QN" not in pins[name]:
            fail(f"flop {name} on chain {chain} has no QN net")
            break
        parity ^= 1
        net = pins[name]["QN"]
    chains[chain] = (members, parity)

for instance in scan_flops:
    if instance not in chain_of:
        fail(f"scan flop {instance} is on no chain")

# Clocks and scan enables of the chains
for chain, (members, parity) in chains.items():
    clocks = {}
    for instance in members:
        clock, _ = source_port(pins[instance].get("CLK"))
        clocks.setdefault(clock, []).append(instance)
        enable, enable_parity = source_port(pins[instance].get("SE"))
        if enable != "scan_en" or enable_parity != 0:
            fail(f"SE of {instance} on chain {chain} comes from {enable}, not scan_en")
    if list(clocks) != [CHAIN_CLOCK[chain]]:
        summary = ", ".join(f"{len(flops)} on {clock}" for clock, flops in clocks.items())
        fail(f"chain {chain} must hold {CHAIN_CLOCK[chain]} flops only, it has {summary}")
    print(f"scan: chain {chain} has {len(members)} flops on {'/'.join(str(clock) for clock in clocks)}, scan_out is {'inverted' if parity else 'true'}")
print(f"scan: {len(scan_flops)} scan flops, {len(chain_of)} on chains, {len(unscanned)} reset synchronizer flops unscanned")
finish()

# Shift simulation
os.makedirs(arguments.work, exist_ok=True)
here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(here)
binary = os.path.join(arguments.work, "scan_shift.vvp")
log = os.path.join(arguments.work, "scan_shift.log")
compile_command = ["iverilog", "-g2012", "-I", here, "-o", binary, "-s", "scan_shift_tb",
                   os.path.join(here, "scan_shift_tb.sv"), arguments.netlist, arguments.cells,
                   os.path.join(root, "sim", "fakeram7_64x256.v"), os.path.join(root, "sim", "fakeram_256x128.v")]
started = time.time()
result = subprocess.run(compile_command, capture_output=True, text=True)
if result.returncode != 0:
    print(result.stderr[-3000:])
    print("SCAN FAIL the shift bench does not compile")
    sys.exit(1)
plusargs = []
for chain, (members, parity) in chains.items():
    plusargs += [f"+length{chain}={len(members)}", f"+invert{chain}={parity}"]
try:
    result = subprocess.run(["vvp", "-n", binary] + plusargs, capture_output=True, text=True, timeout=SIM_SECONDS)
except subprocess.TimeoutExpired:
    print(f"SCAN FAIL the shift simulation ran past {SIM_SECONDS} s")
    sys.exit(1)
with open(log, "w") as handle:
    handle.write(result.stdout + result.stderr)
lines = [line for line in result.stdout.splitlines() if line.startswith(("scan", "SCAN"))]
print("\n".join(lines))
verdicts = [line for line in lines if line.startswith("SCAN ")]
if result.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("SCAN PASS"):
    if not verdicts:
        print(f"SCAN FAIL the shift simulation gave no verdict (exit {result.returncode}), see {log}")
    sys.exit(1)
print(f"scan: shift simulation took {time.time() - started:.0f} s")
