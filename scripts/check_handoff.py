#!/usr/bin/env python3
"""Hand-off views of one level against each other: pins, directions, clocks, corners and constraints, and the port
figures of the integration notes against the views and flat timing."""

import argparse
import math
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
    """Pins of the cell: direction, clock flag, timing arcs, and the clock-to-output at the smallest load."""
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
            stack.append({"kind": kind, "name": name, "attributes": {}, "index": [], "values": [], "tables": {}, "arcs": []})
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
                edges = [arc for arc in done["arcs"] if arc["type"] in ("rising_edge", "falling_edge")]
                first = [arc["tables"][kind][1][0] for arc in edges for kind in ("cell_rise", "cell_fall")
                         if arc["tables"].get(kind, ([], []))[1]]
                pins[done["name"]] = {
                    "direction": attributes.get("direction", ""),
                    "clock": attributes.get("clock", "false") == "true",
                    "delay": max(first) if first else None,
                    "arcs": done["arcs"],
                }
            elif stack and stack[-1]["kind"] == "timing":
                stack[-1]["tables"][done["kind"]] = (done["index"], done["values"])
            elif done["kind"] == "timing" and stack and stack[-1]["kind"] == "pin":
                attributes = done["attributes"]
                stack[-1]["arcs"].append({"related": attributes.get("related_pin", ""),
                                          "type": attributes.get("timing_type", ""), "tables": done["tables"]})
            continue
        attribute = ATTRIBUTE.match(text)
        if attribute:
            if stack:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip('"')
            continue
        complex_attribute = COMPLEX.match(text)
        if complex_attribute:
            if complex_attribute.group(1) in ("values", "index_1") and stack:
                numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", complex_attribute.group(2))
                stack[-1]["values" if complex_attribute.group(1) == "values" else "index"] = [float(value) for value in numbers]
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


# Port figures: what flat timing at sign-off's derates and uncertainty adds to the arcs of the views

def read_ports(path):
    """Flat timing at the ports, as flow/handoff_flat.tcl writes it."""
    ports = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        try:
            if len(words) == 6 and words[1] == "clock":
                ports[words[0]] = {"direction": "clock", "clock": words[2], "period": float(words[3]),
                                   "latest": float(words[4]), "earliest": float(words[5])}
            elif len(words) == 9 and words[1] in ("input", "output"):
                slacks = [float(word) for word in words[4:8]]
                slacks = [None if abs(slack) > 1e20 else slack for slack in slacks]
                ports[words[0]] = {"direction": words[1], "clock": words[2], "period": float(words[3]),
                                   "setup": dict(zip(("rise", "fall"), slacks[:2])),
                                   "hold": dict(zip(("rise", "fall"), slacks[2:])), "load": float(words[8])}
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{os.path.basename(path)}: line {number} unparsed: {text}")
    if not ports:
        raise Unreadable(f"{os.path.basename(path)}: no ports")
    return ports


def table_value(table, load):
    index, values = table
    if len(values) == 1:
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise Unreadable(f"a table of {len(values)} values has {len(index)} loads")
    step = 1
    while step < len(index) - 1 and load > index[step]:
        step += 1
    low, high = index[step - 1], index[step]
    return values[step - 1] + (load - low) * (values[step] - values[step - 1]) / (high - low)


def model_values(arcs, kind, tables, load=0.0):
    """The arc of each transition of the port in the view, at a load for a clock-to-output."""
    found = {}
    for arc in arcs:
        if arc["type"] != kind:
            continue
        for transition, table in zip(("rise", "fall"), tables):
            if arc["tables"].get(table, ([], []))[1]:
                value = table_value(arc["tables"][table], load)
                found[transition] = max(value, found.get(transition, value))
    return found


def port_figures(pins, ports):
    """Figures to add to the arcs of the views, in ps: setup and hold at each port, and at each clock pin how much later
    the latest and earlier the earliest register is clocked. Also the clock pins, the pins that have arcs but no
    clocked path, and the ports that lack an arc."""
    figures = {}
    clocks = set()
    problems = []
    for name, port in ports.items():
        arcs = pins.get(name, {}).get("arcs", [])
        if port["direction"] == "clock":
            late = model_values(arcs, "max_clock_tree_path", ("cell_rise",)).get("rise")
            early = model_values(arcs, "min_clock_tree_path", ("cell_rise",)).get("rise")
            if late is None or early is None:
                problems.append(f"{name} has no clock tree arcs")
                continue
            figures[name] = (port["latest"] - late, early - port["earliest"])
            clocks.add(name)
            continue
        arcs = [arc for arc in arcs if arc["related"] == port["clock"]]
        if port["direction"] == "input":
            setup = model_values(arcs, "setup_rising", ("rise_constraint", "fall_constraint"))
            hold = model_values(arcs, "hold_rising", ("rise_constraint", "fall_constraint"))
            late = {edge: (port["period"] - slack) - setup[edge] for edge, slack in port["setup"].items()
                    if slack is not None and edge in setup}
            early = {edge: -slack - hold[edge] for edge, slack in port["hold"].items()
                     if slack is not None and edge in hold}
        else:
            delay = model_values(arcs, "rising_edge", ("cell_rise", "cell_fall"), port["load"])
            late = {edge: (port["period"] - slack) - delay[edge] for edge, slack in port["setup"].items()
                    if slack is not None and edge in delay}
            early = {edge: delay[edge] - slack for edge, slack in port["hold"].items()
                     if slack is not None and edge in delay}
        if not late or not early:
            problems.append(f"{name} has no {port['direction']} arc on {port['clock']}")
            continue
        figures[name] = (max(late.values()), max(early.values()))
    unclocked = sorted(name for name, pin in pins.items() if pin["arcs"] and name not in ports)
    return figures, clocks, unclocked, problems


def rounded_up(value):
    return math.ceil(round(value * 10, 6)) / 10


def port_order(name):
    order = ["w_", "a_", "r_", "s_axi_", "scan_"]
    match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name)
    group = next((rank for rank, prefix in enumerate(order) if name.startswith(prefix)), len(order))
    return group, match.group(1), int(match.group(2) or -1)


def rst_table(title, first, corners, sides, rows):
    """A simple reStructuredText table with two columns under each corner."""
    first_width = max(len(first), *(len(row[0]) for row in rows))
    width = max(5, *(len(side) for side in sides))
    rule = "   " + "  ".join(["=" * first_width] + ["=" * width] * (2 * len(corners)))
    spans = "   " + "  ".join(["-" * first_width] + ["-" * (2 * width + 2)] * len(corners))
    lines = [f".. table:: {title}", "", rule]
    lines.append(("   " + "  ".join([first.ljust(first_width)] + [corner.ljust(2 * width + 2) for corner in corners])).rstrip())
    lines.append(spans)
    lines.append("   " + "  ".join(["\\".ljust(first_width)] + [side.rjust(width) for corner in corners for side in sides]))
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join([row[0].ljust(first_width)] + [f"{value:{width}.1f}" for value in row[1:]]))
    lines.append(rule)
    return lines


MARGIN_START = ".. Generated by flow/handoff_margins.py"
MARGIN_END = ".. End of the generated port figures."


def margin_lines(level, run, corners, figures, clocks, unclocked):
    """Lines of the generated part of the integration notes for one level."""
    ports = sorted((name for name in figures[corners[0]] if name not in clocks), key=port_order)

    def rows(names):
        return [[f"``{name}``"] + [rounded_up(value) for corner in corners for value in figures[corner][name]] for name in names]

    lines = [f"{MARGIN_START} from the views and flat port timing of run {run}, level {level}. Do not edit.", ""]
    lines += rst_table(f"Figures to add to the arcs of each port, in ps (``{run}``)", "port", corners,
                       ("setup", "hold"), rows(ports))
    lines += [""] + rst_table(f"Register clock arrivals beyond the clock tree arcs, in ps (``{run}``)", "clock", corners,
                              ("late", "early"), rows(sorted(clocks)))
    if unclocked:
        names = " and ".join(f"``{name}``" for name in unclocked)
        lines += ["", f"{names} have setup arcs in the views but no clocked path in sign-off, so they have no figure."]
    return lines


def read_margins(path):
    """The generated part of the integration notes: its level, figures by port and the figures of other levels."""
    text = read_text(path)
    name = os.path.basename(path)
    lines = text.splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith(MARGIN_START)]
    ends = [number for number, line in enumerate(lines) if line.strip() == MARGIN_END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        raise Unreadable(f"{name}: needs exactly one part generated by flow/handoff_margins.py")
    header = re.search(r"run (\S+), level (\w+)\.", lines[starts[0]])
    if not header:
        raise Unreadable(f"{name}: line {starts[0] + 1} unparsed: {lines[starts[0]]}")
    part = lines[starts[0]:ends[0]]
    values = {}
    for line in part:
        match = re.fullmatch(r"\s+``([^`]+)``((?:\s+-?\d+\.\d)+)\s*", line)
        if match:
            values[match.group(1)] = [float(value) for value in match.group(2).split()]
    others = {}
    for match in re.finditer(r"For the level ``(\w+)`` the figures of the same run lie at most (-?[\d.]+) ps above",
                             " ".join(part)):
        others[match.group(1)] = float(match.group(2))
    if not values:
        raise Unreadable(f"{name}: the generated part has no figures")
    return {"run": header.group(1), "level": header.group(2), "lines": part, "values": values, "others": others}


def other_level_excess(values, corners, figures):
    """How far a level's figures lie above the notes' table, in ps, at worst."""
    excess = 0.0
    for name, row in values.items():
        for position, corner in enumerate(corners):
            if name in figures[corner]:
                for side in range(2):
                    excess = max(excess, rounded_up(figures[corner][name][side]) - row[2 * position + side])
    return round(excess, 1)


def check_margins(doc, level, corners, liberties, ports_folder):
    """The notes' port figures against these views and the flat timing of the same layout."""
    figures = {}
    for corner in corners:
        ports = read_ports(os.path.join(ports_folder, f"ports_{corner}.txt"))
        figures[corner], clocks, unclocked, problems = port_figures(liberties[corner], ports)
        for problem in problems:
            fail(f"ports_{corner}.txt: {problem} in the view")
    notes = read_margins(doc)
    name = os.path.basename(doc)
    if set(notes["values"]) != set(figures[corners[0]]):
        missing = set(figures[corners[0]]) - set(notes["values"])
        extra = set(notes["values"]) - set(figures[corners[0]])
        fail(f"{name}: the port figures are stale, {len(missing)} ports are missing and {len(extra)} are extra "
             f"({names_text(missing | extra)})")
        return figures
    if notes["level"] == level:
        expected = margin_lines(level, notes["run"], corners, figures, clocks, unclocked)
        stale = []
        for port, row in notes["values"].items():
            fresh = [rounded_up(value) for corner in corners for value in figures[corner][port]]
            if fresh != row:
                stale.append((port, row, fresh))
        if stale:
            port, row, fresh = stale[0]
            fail(f"{name}: the port figures are stale at {port}, {' '.join(f'{value:.1f}' for value in row)} in the notes "
                 f"against {' '.join(f'{value:.1f}' for value in fresh)} from these views ({len(stale)} of "
                 f"{len(notes['values'])} rows differ)")
        elif [line for line in notes["lines"] if line.strip() and not line.startswith("For the level")] != \
                [line for line in expected if line.strip()]:
            fail(f"{name}: the generated port figures differ from what flow/handoff_margins.py writes for these views")
    elif level not in notes["others"]:
        fail(f"{name}: gives no figure for the level {level}")
    else:
        excess = other_level_excess(notes["values"], corners, figures)
        if excess != notes["others"][level]:
            fail(f"{name}: the figures of {level} lie at most {excess:.1f} ps above the table, the notes say "
                 f"{notes['others'][level]:.1f} ps")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--cell", default="gemv_engine")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], help="slowest first")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "axi_clk"])
    parser.add_argument("--speedup", type=float, default=0.9,
                        help="largest clock-to-output ratio of a corner to the next slower one")
    parser.add_argument("--level", required=True, help="the level whose views these are")
    parser.add_argument("--ports", required=True, help="folder of the level's flat port timing, ports_CORNER.txt")
    parser.add_argument("--doc", required=True, help="integration notes with the generated port figures")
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

    # Port figures of the integration notes
    try:
        figures = check_margins(args.doc, args.level, args.corners, liberties, args.ports)
    except Unreadable as problem:
        fail(str(problem))
        return 1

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
    shown = ", ".join(f"{corner} {delay:.1f} ps" for corner, delay in delays.items() if delay)
    notes = read_margins(args.doc)
    held = "hold for these views" if notes["level"] == args.level else \
        f"hold for these views within the {notes['others'][args.level]:.1f} ps that the notes give for {args.level}"
    slow = figures[args.corners[0]]
    setup = max(slow, key=lambda name: slow[name][0])
    hold = max(slow, key=lambda name: slow[name][1])
    print(f"HANDOFF PASS {len(netlist)} signal pins agree in the LEF, the pin order, the netlist and "
          f"{len(liberties)} Liberty views; clock-to-output of r_valid {shown}; the port figures of "
          f"{os.path.basename(args.doc)} {held}, at most {slow[setup][0]:.1f} ps for setup ({setup}) "
          f"and {slow[hold][1]:.1f} ps for hold ({hold}) at {args.corners[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
