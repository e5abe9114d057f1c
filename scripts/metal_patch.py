#!/usr/bin/env python3
# Metal fix of the routed base netlist, mapped onto its spare cells and written as odb commands
#
# We copy the next-state cones of the new and changed registers from the patched netlist down to
# nets that the base already has, as the pause ECO does, then map the copied logic with ABC onto
# the cell types that the spare clusters hold, and give each gate and flop the nearest free spare.
# The revision ID's read gates move from one tie to the other by name. The result must match the
# patched netlist on every register and output, on two random states, before any command is written.

import argparse
import glob
import math
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import MASK, SEQUENTIAL, WIDTH, Netlist, PatchError, read_functions, register_key  # noqa: E402

SPARE_GATES = ["INVx1", "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "AO21x1", "XNOR2x2"]
FLAVOUR = "_ASAP7_75t_L"
PASS_THROUGH = ("BUF", "HB")


# Placement from the DEF: instance origins and port pins, in DBU
def read_places(path):
    places = {}
    ports = {}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("PINS "):
                section = "pins"
            continue
        if stripped.startswith("END "):
            section = None
            statement = ""
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        if section == "components":
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
        else:
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if match:
                ports[match.group(2).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
        statement = ""
    if not places:
        raise PatchError("no placed component in %s" % path)
    return places, ports


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed base database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="glob of the Liberty files")
    parser.add_argument("--work", required=True, help="folder for the mapping run")
    parser.add_argument("--tcl", required=True, help="odb commands to write")
    parser.add_argument("--names", required=True, help="spare flops and the registers they became")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    liberty_paths = sorted(glob.glob(args.liberty))
    if not liberty_paths:
        raise PatchError("no Liberty file matches %s" % args.liberty)
    functions = read_functions(liberty_paths)
    base = Netlist(args.base, functions)
    patched = Netlist(args.patched, functions)
    places, port_places = read_places(args.def_path)
    os.makedirs(args.work, exist_ok=True)
    report = open(args.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    # Spares by cluster, and the registers of each netlist
    spares = {}
    for name, (master, pins) in base.cells.items():
        match = re.match(r"^spare\.(c\d+)\.(\w+)$", plain(name))
        if match:
            spares[name] = (match.group(1), match.group(2), master)
    if not spares:
        raise PatchError("the base netlist has no spare cells")
    free_nets = {}
    for name, (cluster, kind, master) in spares.items():
        if kind == "tie_low":
            free_nets[cluster] = base.cells[name][1]["L"]
    for name, (cluster, kind, master) in spares.items():
        pins = base.cells[name][1]
        if kind.startswith("tie"):
            continue
        inputs = [p for p in pins if not base.is_output(master, p) and p not in ("CLK", "SI", "SE")]
        if any(pins[p] != free_nets.get(cluster) for p in inputs):
            raise PatchError("spare %s is already in use" % plain(name))
    say("spare cells: %d in %d clusters" % (len(spares), len(free_nets)))

    base_registers = {register_key(n): n for n in base.registers() if n not in spares}
    spare_flops = {n for n in base.registers() if n in spares}
    patched_registers = {register_key(n): n for n in patched.registers()}
    common = sorted(set(base_registers) & set(patched_registers))
    added = sorted(set(patched_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(patched_registers))
    say("registers: base %d and %d spare flops, patched %d, common %d" % (
        len(base_registers), len(spare_flops), len(patched_registers), len(common)))
    say("new registers: %s" % " ".join(added))
    if removed:
        raise PatchError("registers missing from the patched netlist: %s" % " ".join(removed))

    # Revision ID: each read gate takes the tie that the patched netlist gives it
    moved_ties = []
    for name, (master, pins) in patched.cells.items():
        if "revision_id" not in name or not name.rstrip().endswith("read_gate"):
            continue
        base_name = next((n for n in base.cells if plain(n) == plain(name)), None)
        if base_name is None:
            raise PatchError("read gate %s is missing from the base" % plain(name))
        wanted = plain(pins["A"])
        have = plain(base.cells[base_name][1]["A"])
        if wanted == have:
            continue
        net = next((n for n in set(base.driver) | set(base.loads) if plain(n) == wanted), None)
        if net is None:
            raise PatchError("the base has no net %s for %s" % (wanted, plain(name)))
        base.reconnect(base_name, "A", net)
        moved_ties.append((base_name, net))
        say("revision: %s/A to %s" % (plain(base_name), wanted))

    # One random state for both netlists, the spare flops drawn as registers of their own
    def draw(seed):
        generator = random.Random(seed)
        keys = sorted(set(base_registers) | set(patched_registers) | {plain(n) for n in spare_flops})
        state = {key: generator.getrandbits(WIDTH) for key in keys}
        ports = {}

        # The revision ties are drawn as inputs, so that copied cones keep reading the read gates and a
        # later metal change can still flip a bit
        ties = {}

        def sources(netlist, registers):
            values = {}
            for net in set(netlist.driver) | set(netlist.loads):
                tie = re.match(r"^axi_regfile\.revision_id\.revision_bit\[(\d+)\]\.(high|low)$", net.lstrip("\\").replace("\\", ""))
                if tie:
                    values[net] = ties.setdefault(tie.groups(), generator.getrandbits(WIDTH))
            for key, name in registers.items():
                pins = netlist.cells[name][1]
                if "QN" in pins:
                    values[pins["QN"]] = MASK ^ state[key]
                if "Q" in pins:
                    values[pins["Q"]] = state[key]
            for name, (master, pins) in sorted(netlist.cells.items()):
                if master.startswith("fakeram"):
                    for pin, net in sorted(pins.items()):
                        if pin.startswith("rd_out"):
                            key = plain(name) + "/" + pin
                            state.setdefault(key, generator.getrandbits(WIDTH))
                            values[net] = state[key]
            for net in sorted(netlist.loads):
                if net in netlist.driver or net in values or net.startswith("1'b"):
                    continue
                port = re.match(r"^\\?([A-Za-z_]\w*)(\[\d+\])?$", net)
                if not port:
                    raise PatchError("undriven net %s" % net)
                if port.group(1) in ("scan_en", "test_mode"):
                    values[net] = 0
                    continue
                ports.setdefault(net, generator.getrandbits(WIDTH))
                values[net] = ports[net]
            return values

        # Register addresses in most draws (see the pause ECO's patch)
        offsets = [0x000, 0x004, 0x008, 0x00C] + [0x040 + 4 * k for k in range(4)] + [0x080 + 4 * k for k in range(16)]
        for bus in ("s_axi_awaddr", "s_axi_araddr"):
            addresses = [generator.choice(offsets) if generator.random() < 0.75 else generator.getrandbits(12) for _ in range(WIDTH)]
            for bit in range(12):
                ports["%s[%d]" % (bus, bit)] = sum(((address >> bit) & 1) << index for index, address in enumerate(addresses))

        base_all = dict(base_registers)
        base_all.update({plain(n): n for n in spare_flops})
        base_sources = sources(base, base_all)
        patched_value = patched.simulate(sources(patched, patched_registers))
        target = {key: patched.next_state(patched_value, patched_registers[key], state[key]) for key in patched_registers}
        outputs = {net: patched_value(net) for net in patched.outputs}
        return state, base_sources, patched_value, target, outputs

    state, base_sources, patched_value, target, output_target = draw(args.seed)

    def base_value(extra=None):
        values = dict(base_sources)
        values.update(extra or {})
        return base.simulate(values)

    # Flops for the new registers: the spare of the right clock nearest to what the register's cone reads
    def position_of_net(net):
        if plain(net) in port_places:
            return port_places[plain(net)]
        driver = base.driver.get(net)
        if driver and plain(driver[0]) in places:
            return places[plain(driver[0])]
        return None

    new_outputs = set()
    for key in added:
        new_outputs.update(net for pin, net in patched.cells[patched_registers[key]][1].items() if pin in ("Q", "QN"))
    value = base_value()
    changed = [key for key in common if base.next_state(value, base_registers[key], state[key]) != target[key]]
    for key in common:
        if key not in changed and patched.cone_reaches(patched.cells[patched_registers[key]][1]["D"], new_outputs):
            changed.append(key)
    changed.sort()
    say("registers whose next state changes: %s" % " ".join(changed))

    signatures = {}

    def refresh(extra):
        nonlocal value
        value = base_value(extra)
        signatures.clear()
        for net in sorted(set(base.driver) | set(base.loads)):
            try:
                signatures[net] = value(net)
            except PatchError:
                pass

    # A match is a driven net, never an input port's own: the port keeps its buffer as the only cell
    # on its net (sign-off's port_buffers failed on two such taps in metal-2).
    # Depth behind buffers and delay cells. A match takes the copy nearest its source, since the
    # base's hold buffers on an input cost a new path its setup (dev run on place-19's successor:
    # r_ready behind its hold buffers left the set event's flop -104.7 ps at SS), and the fix's own
    # stage mends hold with spare delay cells.
    def depth(net):
        count = 0
        while count < 64:
            driver = base.driver.get(net)
            if driver is None:
                break
            master = base.cells[driver[0]][0]
            if not master.startswith(PASS_THROUGH):
                break
            net = base.cells[driver[0]][1]["A"]
            count += 1
        return count

    used_spares = set()
    flop_of = {}
    for key in added:
        clock = patched.cells[patched_registers[key]][1]["CLK"]
        if clock not in ("clk", "axi_clk"):
            raise PatchError("new register %s is clocked by %s" % (key, clock))
        kind = "flop_clk" if clock == "clk" else "flop_axi"
        reads = []
        stack = [patched.cells[patched_registers[key]][1]["D"]]
        seen = set()
        while stack and len(seen) < 400:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in patched.driver:
                master, pins = patched.cells[patched.driver[net][0]]
                if master.startswith(SEQUENTIAL):
                    other = register_key(patched.driver[net][0])
                    if other in base_registers and plain(base_registers[other]) in places:
                        reads.append(places[plain(base_registers[other])])
                    continue
                stack.extend(n for p, n in pins.items() if not patched.is_output(master, p))
            elif plain(net) in port_places:
                reads.append(port_places[plain(net)])
        flop_of[key] = (kind, reads)

    # Where no register or port is read, the flop goes beside the flops that read it
    def centre(points):
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    spare_by_kind = {}
    for name, (cluster, kind, master) in spares.items():
        stem = re.sub(r"_\d+$", "", kind)
        spare_by_kind.setdefault(stem, []).append(name)

    def nearest_spare(stem, point):
        best = None
        for name in sorted(spare_by_kind.get(stem, [])):
            if name in used_spares or plain(name) not in places:
                continue
            x, y = places[plain(name)]
            distance = math.hypot(x - point[0], y - point[1])
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            raise PatchError("no free spare %s left" % stem)
        used_spares.add(best[1])
        return best[1], best[0]

    chosen_flops = {}
    anchors = {}
    for key in added:
        kind, reads = flop_of[key]
        point = centre(reads)
        if point is None:
            continue
        name, distance = nearest_spare(kind, point)
        chosen_flops[key] = name
        anchors[key] = point
        say("new register %s on spare %s, %.1f um from the centre of what it reads" % (key, plain(name), distance / 1000.0))
    for key in added:
        if key in chosen_flops:
            continue
        points = [places[plain(chosen_flops[k])] for k in chosen_flops]
        point = centre(points)
        if point is None:
            raise PatchError("new register %s has no place to go" % key)
        name, distance = nearest_spare(flop_of[key][0], point)
        chosen_flops[key] = name
        say("new register %s on spare %s, beside the other new flops" % (key, plain(name)))

    def qn_of(key):
        if key in chosen_flops:
            return base.cells[chosen_flops[key]][1]["QN"]
        return base.cells[base_registers[key]][1]["QN"]

    flop_state = {qn_of(key): MASK ^ state[key] for key in chosen_flops}
    refresh(flop_state)

    # A match that stands for a register, a port, a tie or an SRAM output, seen through buffers and
    # delay cells, is the same net in both netlists. Any other base net must also match on eight more
    # draws that the search does not see. In metal-4 the read of STATUS bit 12 took two
    # address-decode nets that matched on the search's state and differ on about one pattern in ten
    # thousand, and sign-off's rtl check failed on s_axi_rdata[12]. Copying every cone down to
    # registers and ports instead (metal-5) chained weak spare gates across five clusters, and the
    # clear missed setup by 142.5 ps.
    checks = []
    for seed in range(args.seed + 100, args.seed + 108):
        check_state, check_sources, check_patched, _, _ = draw(seed)
        check_sources = dict(check_sources)
        check_sources.update({qn_of(key): MASK ^ check_state[key] for key in chosen_flops})
        checks.append((check_patched, base.simulate(check_sources)))

    def holds_on_checks(candidate, net, inverted):
        for check_patched, check_base in checks:
            try:
                wanted = check_patched(net)
                got = check_base(candidate)
            except PatchError:
                return False
            if (MASK ^ got if inverted else got) != wanted:
                return False
        return True

    def is_source(net):
        for _ in range(64):
            driver = base.driver.get(net)
            if driver is None:
                return True
            master, pins = base.cells[driver[0]]
            if master.startswith(SEQUENTIAL) or master.startswith(("TIEHI", "TIELO")):
                return True
            if not master.startswith(PASS_THROUGH):
                return False
            net = pins["A"]
        return False

    # A signature that is nearly constant also fits nets of another function, so such nets are copied
    def find_net(signature, wanted=None, inverted=False):
        ones = bin(signature).count("1")
        if ones < WIDTH // 50 or ones > WIDTH - WIDTH // 50:
            return None
        found = [net for net, candidate in signatures.items() if candidate == signature]
        found = [net for net in found if not net.startswith("1'b") and net in base.driver]
        found = [net for net in found
                 if is_source(net) or (wanted is not None and holds_on_checks(net, wanted, inverted))]
        if not found:
            return None
        return min(found, key=lambda net: (depth(net), net))

    # Copied logic, as Liberty functions of base nets, for the mapping run
    copied = {}
    gates = []
    counter = [0]

    def fresh():
        counter[0] += 1
        return "metal_net_%d" % counter[0]

    def copy_net(net):
        if net in copied:
            return copied[net]
        signature = patched_value(net)
        found = find_net(signature, net)
        if found is not None:
            copied[net] = ("base", found)
            return copied[net]
        inverse = find_net(MASK ^ signature, net, True)
        if inverse is not None:
            output = fresh()
            gates.append((output, "!A", {"A": ("base", inverse)}))
            copied[net] = ("new", output)
            return copied[net]
        name, pin = patched.driver[net]
        master, pins = patched.cells[name]
        if master.startswith(SEQUENTIAL):
            raise PatchError("cone reaches state %s that the base lacks" % name)
        outputs = [p for p in pins if patched.is_output(master, p)]
        if len(outputs) != 1:
            raise PatchError("cell %s has %d outputs" % (name, len(outputs)))
        inputs = {p: copy_net(n) for p, n in pins.items() if not patched.is_output(master, p)}
        output = fresh()
        gates.append((output, functions[master][pin], inputs))
        copied[net] = ("new", output)
        return copied[net]

    # Gates that copying a net would take, counted as a tree
    costs = {}

    def copy_cost(net, depth_left=12):
        if net in costs:
            return costs[net]
        signature = patched_value(net)
        if find_net(signature, net) is not None:
            cost = 0
        elif find_net(MASK ^ signature, net, True) is not None:
            cost = 1
        elif depth_left == 0 or net not in patched.driver:
            cost = 1000
        else:
            master, pins = patched.cells[patched.driver[net][0]]
            if master.startswith(SEQUENTIAL):
                cost = 1000
            else:
                cost = 1 + sum(copy_cost(n, depth_left - 1) for p, n in pins.items() if not patched.is_output(master, p))
        costs[net] = min(cost, 1000)
        return costs[net]

    # A changed register whose new state is the old one or some other net, or the old one and some
    # other net, keeps its cone and takes one gate more. The patched cone is searched for the
    # cheapest such net.
    def cone_nets(net, limit):
        nets = []
        seen = set()
        stack = [net]
        while stack and len(nets) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            nets.append(current)
            if current in patched.driver:
                master, pins = patched.cells[patched.driver[current][0]]
                if not master.startswith(SEQUENTIAL):
                    stack.extend(n for p, n in pins.items() if not patched.is_output(master, p))
        return nets

    # A target as one gate of a base net and a small copied net, on the draws where it matters
    def pair(target, care, cone_root):
        ones = bin(care).count("1")
        if ones < WIDTH // 50:
            return None
        terms = {}
        for net in cone_nets(cone_root, 300):
            if copy_cost(net) <= 2:
                terms.setdefault(patched_value(net), net)
        best = None
        for term, net in sorted(terms.items(), key=lambda item: (copy_cost(item[1]), item[1])):
            for inverted in (False, True):
                mark = (MASK ^ term) if inverted else term
                for form in ("and", "or"):
                    if form == "and":
                        if target & ~mark & care:
                            continue
                        mask = mark & care
                    else:
                        if ~target & mark & care & MASK:
                            continue
                        mask = ~mark & care & MASK
                    if bin(mask).count("1") < WIDTH // 50:
                        continue
                    cost = copy_cost(net) + inverted + 1
                    if best is not None and cost >= best[0]:
                        continue
                    wanted = target & mask
                    matches = [other for other, signature in signatures.items()
                               if (signature & mask) == wanted and other in base.driver and is_source(other)]
                    flipped = False
                    if not matches:
                        matches = [other for other, signature in signatures.items()
                                   if ((MASK ^ signature) & mask) == wanted and other in base.driver and is_source(other)]
                        flipped = True
                        cost += 1
                    if matches and (best is None or cost < best[0]):
                        chosen = min(matches, key=lambda other: (depth(other), other))
                        best = (cost, form, chosen, flipped, net, inverted)
        if best is None:
            return None
        cost, form, chosen, flipped, net, inverted = best
        left = ("not", ("base", chosen)) if flipped else ("base", chosen)
        right = ("copy", net)
        if inverted:
            right = ("not", right)
        return cost, (form, left, right)

    def realize(item):
        if item[0] == "copy":
            return copy_net(item[1])
        if item[0] in ("base", "new"):
            return item
        return (item[0],) + tuple(realize(part) for part in item[1:])

    outputs_wanted = {}
    for key in added:
        data = patched.cells[patched_registers[key]][1]["D"]
        found = find_net(patched_value(data), data)
        whole = copy_cost(data)
        if found is not None:
            outputs_wanted[key] = ("base", found)
            say("new register %s reads a base net" % key)
            continue
        split = pair(patched_value(data), MASK, data) if whole > 1 else None
        if split is not None and split[0] < whole:
            outputs_wanted[key] = realize(split[1])
            say("new register %s takes one gate of a base net and a copied net, about %d gates" % (key, split[0]))
        else:
            outputs_wanted[key] = copy_net(data)
            say("new register %s takes a copied cone of about %d gates" % (key, whole))
    for key in changed:
        base_name = base_registers[key]
        old_net = base.cells[base_name][1]["D"]
        old = signatures[old_net]
        new_net = patched.cells[patched_registers[key]][1]["D"]
        enable = patched.clock_enable(patched_value, patched.cells[patched_registers[key]][1]["CLK"])
        base_enable = base.clock_enable(value, base.cells[base_name][1]["CLK"])
        if (enable is None) != (base_enable is None) or (enable is not None and enable != base_enable):
            raise PatchError("register %s changes its clock enable" % key)
        new = patched_value(new_net)
        whole = copy_cost(new_net)
        best = None
        for net in cone_nets(new_net, 300):
            if net == new_net:
                continue
            term = patched_value(net)
            for form, fits in (("or", (old | term) & MASK == new), ("and", old & term == new)):
                if fits and (best is None or copy_cost(net) + 1 < best[0]):
                    best = (copy_cost(net) + 1, (form, ("base", old_net), ("copy", net)))
        for form, care in (("or", MASK ^ old), ("and", old)):
            if (form == "or" and old & ~new & MASK) or (form == "and" and new & ~old & MASK):
                continue
            split = pair(new, care, new_net)
            if split is not None and (best is None or split[0] + 1 < best[0]):
                best = (split[0] + 1, (form, ("base", old_net), split[1]))
        if best is not None and best[0] < whole:
            outputs_wanted[key] = realize(best[1])
            say("changed register %s keeps its cone, with about %d gates more" % (key, best[0]))
        else:
            outputs_wanted[key] = copy_net(new_net)
            say("changed register %s takes a copied cone of about %d gates" % (key, whole))

    # The copied logic as Verilog, mapped by ABC onto the spares' cell types
    inputs = set()
    for output, function, pins in gates:
        for kind, net in pins.values():
            if kind == "base":
                inputs.add(net)

    def leaves(item):
        if item[0] == "base":
            inputs.add(item[1])
        elif item[0] != "new":
            for part in item[1:]:
                leaves(part)

    for wanted in outputs_wanted.values():
        leaves(wanted)
    ends = dict(outputs_wanted)
    ports = {net: "i%d" % index for index, net in enumerate(sorted(inputs))}

    def ref(item):
        kind = item[0]
        if kind == "base":
            return ports[item[1]]
        if kind == "new":
            return item[1]
        if kind == "not":
            return "(~%s)" % ref(item[1])
        if kind == "and":
            return "(%s & %s)" % (ref(item[1]), ref(item[2]))
        if kind == "or":
            return "(%s | %s)" % (ref(item[1]), ref(item[2]))
        raise PatchError("unknown term %s" % kind)

    lines = ["module metal_cone(%s);" % ", ".join(sorted(ports.values()) + ["o_%d" % k for k in range(len(ends))])]
    for port in sorted(ports.values()):
        lines.append("  input %s;" % port)
    for index in range(len(ends)):
        lines.append("  output o_%d;" % index)
    for output, function, pins in gates:
        lines.append("  wire %s;" % output)
    for output, function, pins in gates:
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: ref(pins[m.group(1)]), function)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        lines.append("  assign %s = %s;" % (output, expression))
    end_keys = sorted(ends)
    for index, key in enumerate(end_keys):
        lines.append("  assign o_%d = %s;" % (index, ref(ends[key])))
    lines.append("endmodule")
    with open(os.path.join(args.work, "cone.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # ABC maps onto Yosys's own gates of the spares' functions, each then a spare cell type. A
    # Liberty subset stopped ABC without a message.
    mapped = os.path.join(args.work, "mapped.v")
    script = "read_verilog %s\nsynth -top metal_cone -flatten\nabc -g NAND,NOR,AOI3,OAI3,XNOR\n" \
             "opt_clean -purge\nwrite_verilog -noattr -noexpr %s\n" % (os.path.join(args.work, "cone.v"), mapped)
    with open(os.path.join(args.work, "map.ys"), "w") as handle:
        handle.write(script)
    run = subprocess.run(["yosys", "-q", "-s", os.path.join(args.work, "map.ys")], capture_output=True, text=True)
    with open(os.path.join(args.work, "yosys.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(mapped):
        raise PatchError("mapping run failed, see %s" % os.path.join(args.work, "yosys.log"))

    gate_types = {
        "NOT": ("INVx1", {"A": "A"}),
        "NAND": ("NAND2x1", {"A": "A", "B": "B"}),
        "NOR": ("NOR2x1", {"A": "A", "B": "B"}),
        "AOI3": ("AOI21x1", {"A": "A1", "B": "A2", "C": "B"}),
        "OAI3": ("OAI21x1", {"A": "A1", "B": "A2", "C": "B"}),
        "XNOR": ("XNOR2x2", {"A": "A", "B": "B"}),
    }
    text = open(mapped).read()
    mapped_gates = []
    alias = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        alias[match.group(1)] = match.group(2)
    for match in re.finditer(r"^\s*\\\$_(\w+)_\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        kind, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if kind == "BUF":
            alias[pins["Y"]] = pins["A"]
            continue
        if kind not in gate_types:
            raise PatchError("mapping used gate %s" % kind)
        master, pin_map = gate_types[kind]
        cell_pins = {pin_map[pin]: net for pin, net in pins.items() if pin != "Y"}
        cell_pins["Y"] = pins["Y"]
        mapped_gates.append((name, master + FLAVOUR, cell_pins))
    if not mapped_gates and not alias:
        raise PatchError("the mapping run wrote no logic")
    port_of = {"i%d" % index: net for index, net in enumerate(sorted(inputs))}
    say("copied gates: %d, mapped onto %d spare gates" % (len(gates), len(mapped_gates)))

    class Mapped:
        @staticmethod
        def is_output(master, pin):
            return pin == "Y"

    cone = Mapped()
    cone.cells = {name: (master, pins) for name, master, pins in mapped_gates}
    for name, target in alias.items():
        cone.cells["assign_" + name] = ("ASSIGN", {"A": target, "Y": name})

    # Nets of the mapped logic: its inputs are base nets, its own nets are new, and assigns pass through

    def resolve(net):
        seen = 0
        while net in alias and seen < 64:
            net = alias[net]
            seen += 1
        if net in port_of:
            return port_of[net]
        if net in ("1'b0", "1'h0"):
            raise PatchError("the mapped logic has a constant")
        if net in ("1'b1", "1'h1"):
            raise PatchError("the mapped logic has a constant")
        return "metal_" + re.sub(r"\W+", "_", net).strip("_")

    # Places: each mapped gate goes to the nearest free spare of its type, from the nets it reads,
    # in the order of the logic
    gate_point = {}
    end_point = {}
    for index, key in enumerate(end_keys):
        if key in chosen_flops:
            end_point["o_%d" % index] = places[plain(chosen_flops[key])]
        else:
            end_point["o_%d" % index] = places[plain(base_registers[key])]

    driver_of = {}
    for name, master, pins in mapped_gates:
        for pin, net in pins.items():
            if cone.is_output(master, pin):
                driver_of[net] = name

    def point_of(net):
        net = alias.get(net, net)
        if net in port_of:
            return position_of_net(port_of[net])
        if net in driver_of and driver_of[net] in gate_point:
            return gate_point[driver_of[net]]
        return None

    readers = {}
    for name, master, pins in mapped_gates:
        for pin, net in pins.items():
            if not cone.is_output(master, pin):
                readers.setdefault(alias.get(net, net), []).append(name)
    end_of_net = {}
    for name, (master, pins) in cone.cells.items():
        if master == "ASSIGN" and pins["Y"] in end_point:
            end_of_net.setdefault(pins["A"], []).append(pins["Y"])

    order = []
    placed_names = set()
    while len(order) < len(mapped_gates):
        progress = False
        for name, master, pins in mapped_gates:
            if name in placed_names:
                continue
            ready = all(alias.get(net, net) in port_of or alias.get(net, net) not in driver_of or driver_of[alias.get(net, net)] in placed_names
                        for pin, net in pins.items() if not cone.is_output(master, pin))
            if not ready:
                continue
            output = [net for pin, net in pins.items() if cone.is_output(master, pin)][0]
            points = [point_of(net) for pin, net in pins.items() if not cone.is_output(master, pin)]
            points = [p for p in points if p is not None]
            for end in end_of_net.get(output, []) + ([output] if output in end_point else []):
                points.append(end_point[end])
                points.append(end_point[end])
            point = centre(points) or centre(list(end_point.values()))
            gate_point[name] = point
            order.append(name)
            placed_names.add(name)
            progress = True
        if not progress:
            raise PatchError("the mapped logic has a loop")

    assignment = {}
    stems = {"INVx1": "inv", "NAND2x1": "nand2", "NOR2x1": "nor2", "AOI21x1": "aoi21", "OAI21x1": "oai21",
             "AO21x1": "ao21", "XNOR2x2": "xnor2"}
    cells_by_name = {name: (master, pins) for name, master, pins in mapped_gates}
    for name in order:
        master, pins = cells_by_name[name]
        spare, distance = nearest_spare(stems[master[:-len(FLAVOUR)]], gate_point[name])
        assignment[name] = spare
        gate_point[name] = places[plain(spare)]
        say("gate %s on spare %s, %.1f um from its place" % (master[:-len(FLAVOUR)], plain(spare), distance / 1000.0))

    # The change on the base netlist: spare inputs off their ties, outputs on new nets, flops' D
    commands = []
    new_nets = set()
    for name in order:
        master, pins = cells_by_name[name]
        spare = assignment[name]
        spare_master, spare_pins = base.cells[spare]
        for pin, net in sorted(pins.items()):
            target = resolve(net)
            if cone.is_output(master, pin):
                new_nets.add(target)
                spare_pins[pin] = target
                base.driver[target] = (spare, pin)
                commands.append(("connect", spare, pin, target))
            else:
                base.reconnect(spare, pin, target)
                commands.append(("connect", spare, pin, target))
    for index, key in enumerate(end_keys):
        output = resolve("o_%d" % index)
        if key in chosen_flops:
            flop = chosen_flops[key]
        else:
            flop = base_registers[key]
        base.reconnect(flop, "D", output)
        commands.append(("connect", flop, "D", output))
    for gate, net in moved_ties:
        commands.append(("connect", gate, "A", net))
    for net in new_nets:
        if net not in base.loads:
            raise PatchError("new net %s has no load" % net)

    # Check every register and output against the patched netlist, on the search's state and on a
    # second one that the search never saw
    for seed in (args.seed, args.seed + 1):
        state, base_sources, patched_value, target, output_target = draw(seed)
        final_value = base_value({qn_of(key): MASK ^ state[key] for key in chosen_flops})
        wrong = []
        for key in patched_registers:
            name = chosen_flops.get(key, base_registers.get(key))
            if base.next_state(final_value, name, state[key]) != target[key]:
                wrong.append(key)
        wrong_outputs = [net for net in patched.outputs if not net.startswith("scan_out") and final_value(net) != output_target[net]]
        say("seed %d: %d registers and %d outputs checked, %d and %d mismatching" % (
            seed, len(patched_registers), len(patched.outputs), len(wrong), len(wrong_outputs)))
        if wrong or wrong_outputs:
            raise PatchError("mismatches: %s" % " ".join((wrong + wrong_outputs)[:20]))

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/metal_patch.py\n")
        for net in sorted(new_nets):
            tcl.write("metal_net {%s}\n" % net)
        for _, inst, pin, net in commands:
            tcl.write("metal_connect {%s} %s {%s}\n" % (plain(inst), pin, plain(net)))
    with open(args.names, "w") as names:
        names.write("# Generated by scripts/metal_patch.py: spare flops and the registers they became\n")
        for key, flop in sorted(chosen_flops.items()):
            names.write("%s %s\n" % (plain(flop), key))
    used = {}
    for spare in used_spares:
        used[spares[spare][2]] = used.get(spares[spare][2], 0) + 1
    say("spares used: %s" % ", ".join("%d %s" % (count, master) for master, count in sorted(used.items())))
    say("connections changed: %d, new nets: %d, revision ties moved: %d" % (len(commands), len(new_nets), len(moved_ties)))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print("METAL PATCH FAIL %s" % error)
        sys.exit(1)
