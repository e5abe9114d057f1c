#!/usr/bin/env python3
"""Hand-off views of one level against each other: pins, directions, clocks, corners and constraints."""

import argparse
import os
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"HANDOFF FAIL {message}")


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"{os.path.basename(path)}: missing or empty")
    with open(path, errors="replace") as file:
        return file.read()


def names_text(names, limit=5):
    names = sorted(names)
    shown = " ".join(names[:limit])
    return shown if len(names) <= limit else f"{shown} and {len(names) - limit} more"


def read_netlist(path, cell):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"{os.path.basename(path)}: missing or empty")
    ports = {}
    inside = False
    for line in open(path, errors="replace"):
        if not inside:
            inside = re.match(rf"\s*module\s+{re.escape(cell)}\s*\(", line) is not None
            continue
        if line.strip().startswith("endmodule"):
            break
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", line)
        if not match:
            continue
        direction, msb, lsb, names = match.groups()
        for name in (part.strip() for part in names.split(",")):
            if msb is None:
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    if not inside:
        raise Unreadable(f"{os.path.basename(path)}: no module {cell}")
    if not ports:
        raise Unreadable(f"{os.path.basename(path)}: module {cell} declares no ports")
    return ports


def read_lef(path, cell):
    pins = {}
    pin = None
    layer = None
    inside = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if not inside:
            inside = words[:2] == ["MACRO", cell]
            continue
        if words[:2] == ["END", cell]:
            break
        if words[0] == "PIN" and pin is None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                pin["shapes"].append((layer, *map(float, words[1:5])))
            except ValueError:
                raise Unreadable(f"{os.path.basename(path)}: line {number} unparsed: {line.strip()}")
        elif words[:2] == ["END", pin["name"]]:
            pins[pin["name"]] = pin
            pin = None
    if not inside:
        raise Unreadable(f"{os.path.basename(path)}: no MACRO {cell}")
    if pin is not None:
        raise Unreadable(f"{os.path.basename(path)}: PIN {pin['name']} has no END")
    if not pins:
        raise Unreadable(f"{os.path.basename(path)}: MACRO {cell} has no pins")
    return pins


GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$')
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(.*?)\s*;?$")
COMPLEX = re.compile(r"(\w+)\s*\((.*)\)\s*;?$")


def read_liberty(path, cell):
    """Pins of the cell: direction, clock flag, and the clock-to-output at the smallest load."""
    pins = {}
    stack = []
    found = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        group = GROUP.match(text)
        if group:
            kind, name = group.groups()
            stack.append({"kind": kind, "name": name, "attributes": {}, "values": []})
            continue
        if text == "}":
            if not stack:
                raise Unreadable(f"{os.path.basename(path)}: line {number} closes no group")
            done = stack.pop()
            inside_cell = any(entry["kind"] == "cell" and entry["name"] == cell for entry in stack)
            if done["kind"] == "cell" and done["name"] == cell:
                found = True
            elif done["kind"] == "pin" and inside_cell:
                attributes = done["attributes"]
                pins[done["name"]] = {
                    "direction": attributes.get("direction", ""),
                    "clock": attributes.get("clock", "false") == "true",
                    "delay": done.get("delay"),
                }
            elif done["kind"] in ("cell_rise", "cell_fall") and stack and stack[-1]["kind"] == "timing":
                if done["values"]:
                    stack[-1]["values"].append(done["values"][0])
            elif done["kind"] == "timing" and stack and stack[-1]["kind"] == "pin":
                edge = done["attributes"].get("timing_type", "") in ("rising_edge", "falling_edge")
                if edge and done["values"]:
                    pin = stack[-1]
                    pin["delay"] = max(done["values"] + ([pin["delay"]] if pin.get("delay") else []))
            continue
        attribute = ATTRIBUTE.match(text)
        if attribute:
            if stack:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip('"')
            continue
        complex_attribute = COMPLEX.match(text)
        if complex_attribute:
            if complex_attribute.group(1) == "values" and stack:
                numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", complex_attribute.group(2))
                stack[-1]["values"].extend(float(value) for value in numbers[:1])
            continue
        raise Unreadable(f"{os.path.basename(path)}: line {number} unparsed: {text}")
    if stack:
        raise Unreadable(f"{os.path.basename(path)}: group {stack[-1]['kind']} {stack[-1]['name']}".rstrip() + " is not closed")
    if not found:
        raise Unreadable(f"{os.path.basename(path)}: no cell {cell}")
    if not pins:
        raise Unreadable(f"{os.path.basename(path)}: cell {cell} has no pins")
    return pins


def read_pin_order(path):
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if len(words) != 5 or words[1] not in ("north", "south", "east", "west"):
            raise Unreadable(f"{os.path.basename(path)}: line {number} unparsed: {text}")
        try:
            pins[words[0]] = {"edge": words[1], "layer": words[2], "x": float(words[3]), "y": float(words[4])}
        except ValueError:
            raise Unreadable(f"{os.path.basename(path)}: line {number} unparsed: {text}")
    if not pins:
        raise Unreadable(f"{os.path.basename(path)}: no pins")
    return pins


def compare(view, names, reference):
    missing = set(reference) - set(names)
    extra = set(names) - set(reference)
    if missing:
        fail(f"{view}: lacks {len(missing)} of the netlist's signal pins: {names_text(missing)}")
    if extra:
        fail(f"{view}: has {len(extra)} signal pins that the netlist lacks: {names_text(extra)}")
    return set(names) & set(reference)


def check_constraints(path, ports):
    name = os.path.basename(path)
    text = read_text(path)
    commands = text.replace("\\\n", " ").splitlines()
    for number, line in enumerate(commands, 1):
        command = line.strip()
        if not command or command.startswith("#"):
            continue
        if re.match(r"(source|set|if|proc|foreach)\s", command) or "$" in command or "mean_arrival" in command:
            fail(f"{name}: line {number} is no standalone constraint: {command}")
        if re.match(r"set_(input|output)_delay\s", command):
            if not re.search(r"-clock \w+", command) or not re.search(r"-(max|min) -?\d+(\.\d+)? ", command):
                fail(f"{name}: line {number} gives no clock and number: {command}")
        for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", command):
            for pattern in group.strip("{}").split():
                wanted = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
                if not any(wanted.fullmatch(port) for port in ports):
                    fail(f"{name}: line {number} names port {pattern}, which the netlist lacks")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--cell", default="gemv_engine")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], help="slowest first")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "axi_clk"])
    parser.add_argument("--speedup", type=float, default=0.9,
                        help="largest clock-to-output ratio of a corner to the next slower one")
    args = parser.parse_args()
    stem = os.path.join(args.folder, args.cell)

    try:
        netlist = read_netlist(f"{stem}.v", args.cell)
        lef = read_lef(f"{stem}.lef", args.cell)
        order = read_pin_order(f"{stem}.pins")
        liberties = {corner: read_liberty(f"{stem}_{corner}.lib", args.cell) for corner in args.corners}
    except Unreadable as problem:
        fail(str(problem))
        return 1

    for path in [f"{stem}.gds"] + [f"{stem}_{corner}.spef" for corner in args.corners]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{os.path.basename(path)}: missing or empty")
    for corner in args.corners:
        path = f"{stem}_{corner}.spef"
        if os.path.isfile(path):
            with open(path, errors="replace") as file:
                head = file.read(4096)
            if not re.search(rf'\*DESIGN\s+"?{re.escape(args.cell)}"?', head):
                fail(f"{os.path.basename(path)}: is no SPEF of {args.cell}")

    # Pins
    supplies = {name for name, pin in lef.items() if pin["use"] in ("POWER", "GROUND")}
    if not {"POWER", "GROUND"} <= {lef[name]["use"] for name in supplies}:
        fail(f"{args.cell}.lef: needs a power and a ground pin, has {names_text(supplies) or 'none'}")
    signals = {name: pin for name, pin in lef.items() if name not in supplies}
    for name in compare(f"{args.cell}.lef", signals, netlist):
        if signals[name]["direction"] != netlist[name]:
            fail(f"{args.cell}.lef: {name} is {signals[name]['direction']}, the netlist has {netlist[name]}")

    for name in compare(f"{args.cell}.pins", order, netlist):
        shapes = signals.get(name, {}).get("shapes", [])
        if len(shapes) != 1:
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        place = order[name]
        if place["layer"] != layer or abs(place["x"] - (x1 + x2) / 2) > 0.002 or abs(place["y"] - (y1 + y2) / 2) > 0.002:
            fail(f"{args.cell}.pins: {name} at {place['layer']} {place['x']} {place['y']} differs from the LEF")

    for corner, pins in liberties.items():
        view = f"{args.cell}_{corner}.lib"
        pins = {name: pin for name, pin in pins.items() if name not in supplies}
        for name in compare(view, pins, netlist):
            if pins[name]["direction"] != netlist[name]:
                fail(f"{view}: {name} is {pins[name]['direction']}, the netlist has {netlist[name]}")
        for clock in args.clocks:
            if clock not in pins or not pins[clock]["clock"]:
                fail(f"{view}: {clock} is no clock pin")

    # A faster corner's clock-to-output must be clearly shorter. One written with the slow corner's
    # views still loaded comes within a few per cent of the slow one.
    for slower, faster in zip(args.corners, args.corners[1:]):
        slow_pins = liberties[slower]
        fast_pins = liberties[faster]
        outputs = [name for name in netlist if netlist[name] == "output"
                   and slow_pins.get(name, {}).get("delay") and fast_pins.get(name, {}).get("delay")]
        if not outputs:
            fail(f"{args.cell}_{faster}.lib: no clocked output to compare with {slower}")
            continue
        close = [name for name in outputs if fast_pins[name]["delay"] > args.speedup * slow_pins[name]["delay"]]
        if close:
            name = close[0]
            fail(f"{args.cell}_{faster}.lib: {len(close)} outputs are not faster than at {slower}, such as {name} "
                 f"at {fast_pins[name]['delay']:.1f} ps against {slow_pins[name]['delay']:.1f} ps")

    # Constraints
    for mode in args.modes:
        for corner in args.corners:
            try:
                check_constraints(f"{stem}_{mode}_{corner}.sdc", list(netlist))
            except Unreadable as problem:
                fail(str(problem))

    if failures:
        return 1
    delays = {corner: liberties[corner].get("r_valid", {}).get("delay") for corner in args.corners}
    figures = ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in delays.items() if delay)
    print(f"HANDOFF PASS {len(netlist)} signal pins agree in the LEF, the pin order, the netlist and "
          f"{len(liberties)} Liberty views; clock-to-output of r_valid {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
