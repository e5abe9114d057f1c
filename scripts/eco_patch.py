#!/usr/bin/env python3
# Logic of the pause ECO on the routed base netlist, written as odb commands
#
# The patched RTL gates the window's reads of entry_valid[0..2] with the stall term. We add
# that gating once, move the base readers that play the window's part onto the gated copies,
# and copy the next-state cones of the new and changed registers from the patched netlist
# down to the nets that the base already has. Every choice is judged by simulating both
# netlists from the same random register state, and the result must match the patched
# netlist on every register and output before any command is written.

import argparse
import glob
import random
import re
import sys

WIDTH = 4096
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "fakeram")
PASS_THROUGH = ("BUF", "INV", "HB")


class PatchError(Exception):
    pass


# Liberty functions
def read_functions(paths):
    functions = {}
    for path in paths:
        text = open(path).read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            start = cell_match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            outputs = {}
            pins = list(re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body))
            for index, pin_match in enumerate(pins):
                stop = pins[index + 1].start() if index + 1 < len(pins) else len(body)
                pin_body = body[pin_match.end():stop]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin_match.group(1)] = function.group(1)
            functions[cell_match.group(1)] = outputs
    return functions


def compile_function(expression):
    # A tie-high's function is the constant 1, which must set every draw's bit
    if expression.strip() == "1":
        return compile("-1", expression, "eval")
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', python)
    return compile(python, expression, "eval")


# Flat netlists as written by Yosys and OpenROAD
class Netlist:
    def __init__(self, path, functions):
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.functions = functions
        self.code = {}
        text = open(path).read()
        self.outputs = []
        for match in re.finditer(r"^\s*output\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
            high, low, name = match.groups()
            name = name.lstrip("\\")
            if high is None:
                self.outputs.append(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.outputs.append("%s[%d]" % (name, bit))
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.add_cell("assign_" + match.group(1), "ASSIGN", {"A": match.group(2), "Y": match.group(1)})
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\(([^()]*)\)")
        for match in instance.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, net in connection.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    parts = [part.strip() for part in net[1:-1].split(",")]
                    for index, part in enumerate(parts):
                        pins["%s[%d]" % (pin, len(parts) - 1 - index)] = part
                elif net:
                    pins[pin] = net
            self.add_cell(name, master, pins)

    def is_output(self, master, pin):
        if master == "ASSIGN":
            return pin == "Y"
        if master.startswith("fakeram"):
            return pin.startswith("rd_out")
        if master.startswith(("DFF", "SDF")):
            return pin in ("Q", "QN")
        if master.startswith("ICG"):
            return pin == "GCLK"
        return pin in self.functions.get(master, {})

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, dict(pins))
        for pin, net in pins.items():
            if self.is_output(master, pin):
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def reconnect(self, name, pin, net):
        master, pins = self.cells[name]
        old = pins[pin]
        self.loads[old].remove((name, pin))
        pins[pin] = net
        self.loads.setdefault(net, []).append((name, pin))

    def registers(self):
        return {name: cell for name, cell in self.cells.items() if cell[0].startswith(("DFF", "SDF"))}

    def simulate(self, sources):
        values = dict(sources)
        values["1'b0"] = 0
        values["1'b1"] = MASK

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    raise PatchError("net %s has no driver and no value" % current)
                name, pin = source
                master, pins = self.cells[name]
                if master.startswith(SEQUENTIAL):
                    raise PatchError("state output %s of %s has no value" % (current, name))
                inputs = [n for p, n in pins.items() if not self.is_output(master, p)]
                missing = [n for n in inputs if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                v = {p: values[n] for p, n in pins.items() if not self.is_output(master, p)}
                if master == "ASSIGN":
                    values[pins["Y"]] = v["A"]
                else:
                    if master not in self.code:
                        self.code[master] = {o: compile_function(f) for o, f in self.functions[master].items()}
                    for output, code in self.code[master].items():
                        if output in pins:
                            values[pins[output]] = eval(code) & MASK
                stack.pop()
            return values[net]

        return value

    def cone_reaches(self, net, targets):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in targets:
                return True
            if current in seen or current not in self.driver:
                continue
            seen.add(current)
            master, pins = self.cells[self.driver[current][0]]
            if master.startswith(SEQUENTIAL):
                continue
            stack.extend(n for p, n in pins.items() if not self.is_output(master, p))
        return False

    def clock_enable(self, value, clock_net):
        for _ in range(64):
            source = self.driver.get(clock_net)
            if source is None:
                return None
            master, pins = self.cells[source[0]]
            if master.startswith("ICG"):
                return value(pins["ENA"])
            if master.startswith(PASS_THROUGH) or master == "ASSIGN":
                clock_net = pins["A"]
                continue
            raise PatchError("clock net %s is driven by %s" % (clock_net, master))
        raise PatchError("clock net %s has no root" % clock_net)

    def next_state(self, value, name, state):
        master, pins = self.cells[name]
        data = value(pins["D"])
        enable = self.clock_enable(value, pins["CLK"])
        if enable is None:
            return data
        return (data & enable) | (state & ~enable & MASK)


MASK = (1 << WIDTH) - 1


def register_key(name):
    # Yosys appends the flop kind ($_DFF_P_, $_SDFFE_PP0P_, ...), which can change with the logic
    return re.sub(r"\$_\w+_$", "", name.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed base database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="glob of the Liberty files")
    parser.add_argument("--tcl", required=True, help="odb commands to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--names", help="spare flops of the start and the registers they became")
    args = parser.parse_args()

    functions = read_functions(glob.glob(args.liberty))
    base = Netlist(args.base, functions)
    patched = Netlist(args.patched, functions)
    report = open(args.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    # Registers by name. A spare flop that the start's metal fix used takes its register's name from
    # the fix's list, and a free one is no register of the design.
    became = {}
    if args.names:
        for line in open(args.names):
            if line.strip() and not line.startswith("#"):
                spare, key = line.split()
                became[spare] = key
    base_registers = {}
    free_spares = 0
    for name in base.registers():
        plain_name = name.lstrip("\\").replace("\\", "")
        if plain_name in became:
            base_registers[became.pop(plain_name)] = name
        elif plain_name.startswith("spare."):
            free_spares += 1
        else:
            base_registers[register_key(name)] = name
    if became:
        raise PatchError("spare flops of the list missing from the start: %s" % " ".join(sorted(became)))
    if free_spares:
        say("free spare flops left out: %d" % free_spares)
    patched_registers = {register_key(n): n for n in patched.registers()}
    common = sorted(set(base_registers) & set(patched_registers))
    added = sorted(set(patched_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(patched_registers))
    say("registers: base %d, patched %d, common %d" % (len(base_registers), len(patched_registers), len(common)))
    say("new registers: %s" % " ".join(added))
    if removed:
        raise PatchError("registers missing from the patched netlist: %s" % " ".join(removed))

    # Revision ID: each read gate takes the tie that the patched netlist gives it
    moved_ties = []
    base_by_plain = {name.lstrip("\\").replace("\\", ""): name for name in base.cells}
    base_nets = {net.lstrip("\\").replace("\\", ""): net for net in set(base.driver) | set(base.loads)}
    for name, (master, pins) in sorted(patched.cells.items()):
        plain_name = name.lstrip("\\").replace("\\", "")
        if "revision_id" not in plain_name or not plain_name.endswith("read_gate"):
            continue
        if plain_name not in base_by_plain:
            raise PatchError("read gate %s is missing from the start" % plain_name)
        base_name = base_by_plain[plain_name]
        wanted = pins["A"].lstrip("\\").replace("\\", "")
        if base.cells[base_name][1]["A"].lstrip("\\").replace("\\", "") == wanted:
            continue
        if wanted not in base_nets:
            raise PatchError("the start has no net %s" % wanted)
        base.reconnect(base_name, "A", base_nets[wanted])
        moved_ties.append((base_name, base_nets[wanted]))
        say("revision: %s/A to %s" % (plain_name, wanted))

    # One random state for both netlists
    def draw(seed):
        generator = random.Random(seed)
        state = {key: generator.getrandbits(WIDTH) for key in sorted(set(base_registers) | set(patched_registers))}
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
                            key = name + "/" + pin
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

        # Register addresses in most draws, since a random address decodes to a register about once
        # in 1,024 draws, and a cone matched on those draws proved wrong at CTRL (pause-10)
        offsets = [0x000, 0x004, 0x008, 0x00C] + [0x040 + 4 * k for k in range(4)] + [0x080 + 4 * k for k in range(16)]
        for bus in ("s_axi_awaddr", "s_axi_araddr"):
            addresses = [generator.choice(offsets) if generator.random() < 0.75 else generator.getrandbits(12) for _ in range(WIDTH)]
            for bit in range(12):
                ports["%s[%d]" % (bus, bit)] = sum(((address >> bit) & 1) << draw_index for draw_index, address in enumerate(addresses))

        base_sources = sources(base, base_registers)
        patched_value = patched.simulate(sources(patched, patched_registers))
        target = {key: patched.next_state(patched_value, patched_registers[key], state[key]) for key in patched_registers}
        outputs = {net: patched_value(net) for net in patched.outputs}
        return state, base_sources, patched_value, target, outputs

    state, base_sources, patched_value, target, output_target = draw(args.seed)

    def base_value(extra=None):
        values = dict(base_sources)
        values.update(extra or {})
        return base.simulate(values)

    value = base_value()
    changed = [key for key in common if base.next_state(value, base_registers[key], state[key]) != target[key]]

    # Registers that read a new register change too, whether or not the draw shows it
    new_outputs = set()
    for key in added:
        new_outputs.update(net for pin, net in patched.cells[patched_registers[key]][1].items() if pin in ("Q", "QN"))
    for key in common:
        if key not in changed and patched.cone_reaches(patched.cells[patched_registers[key]][1]["D"], new_outputs):
            changed.append(key)
    changed.sort()
    say("registers whose next state changes: %d" % len(changed))

    def state_of(fragment):
        keys = [key for key in state if fragment == key]
        if len(keys) != 1:
            raise PatchError("no single register %s" % fragment)
        return state[keys[0]]

    # Gating of the window's valid bits
    pause_seen = state_of("gemv_datapath.selector.pause_seen")
    block_open = state_of("gemv_datapath.selector.block_open")
    index_low = state_of("gemv_datapath.selector.entry_index[0]")
    stall = [pause_seen & ~block_open & MASK, pause_seen & ((~block_open & MASK) | index_low), pause_seen]
    valid = [state_of("gemv_datapath.selector.entry_valid[%d]" % k) for k in range(3)]
    gated = [valid[k] & ~stall[k] & MASK for k in range(3)]

    signatures = {}
    for net in sorted(set(base.driver) | set(base.loads)):
        try:
            signatures[net] = value(net)
        except PatchError:
            pass

    candidates = []
    for k in range(3):
        for net, signature in sorted(signatures.items()):
            if signature not in (valid[k], MASK ^ valid[k]):
                continue
            inverted = signature != valid[k]
            for name, pin in sorted(base.loads.get(net, [])):
                if pin in ("SI", "SE"):
                    continue
                candidates.append((name, pin, net, k, inverted))
    say("readers of entry_valid[0..2]: %d" % len(candidates))

    gate_values = {}
    for k in range(3):
        gate_values["eco_valid_gated_%d" % k] = gated[k]
        gate_values["eco_valid_gated_n_%d" % k] = MASK ^ gated[k]

    def mismatches(selection, keys):
        for index in selection:
            name, pin, net, k, inverted = candidates[index]
            base.reconnect(name, pin, ("eco_valid_gated_n_%d" if inverted else "eco_valid_gated_%d") % k)
        trial = base_value(gate_values)
        count = 0
        failing = []
        for key in keys:
            difference = base.next_state(trial, base_registers[key], state[key]) ^ target[key]
            if difference:
                count += bin(difference).count("1")
                failing.append(key)
        for index in selection:
            name, pin, net, k, inverted = candidates[index]
            base.reconnect(name, pin, net)
        return count, failing

    # Greedy choice of the readers to move, judged on the changed registers
    selection = set()
    best, _ = mismatches(selection, changed)
    say("mismatching bits before moving readers: %d" % best)
    improved = True
    while improved and best:
        improved = False
        for index in range(len(candidates)):
            trial = selection ^ {index}
            count, _ = mismatches(trial, changed)
            if count < best:
                best = count
                selection = trial
                improved = True
        if not improved and best:
            for first in range(len(candidates)):
                for second in range(first + 1, len(candidates)):
                    trial = selection ^ {first, second}
                    count, _ = mismatches(trial, changed)
                    if count < best:
                        best = count
                        selection = trial
                        improved = True
                        break
                if improved:
                    break
    say("mismatching bits after moving readers: %d" % best)
    _, leftover = mismatches(selection, changed)
    moved = [candidates[index] for index in sorted(selection)]
    for name, pin, net, k, inverted in moved:
        say("move %s/%s from %s to the gated entry_valid[%d]%s" % (name, pin, net, k, " (inverted)" if inverted else ""))
        base.reconnect(name, pin, ("eco_valid_gated_n_%d" if inverted else "eco_valid_gated_%d") % k)

    # A register that reads a new register in the patched netlist, but whose base cone does not reach
    # the gating, takes a copied cone too
    gating = set(gate_values)
    for key in changed:
        if key in leftover:
            continue
        reads_new = patched.cone_reaches(patched.cells[patched_registers[key]][1]["D"], new_outputs)
        if reads_new and not base.cone_reaches(base.cells[base_registers[key]][1]["D"], gating):
            leftover.append(key)
    say("registers left to their copied cones: %s" % " ".join(leftover))

    # New cells are built as a list of (name, master, pins) and added to the base netlist
    new_cells = []
    new_nets = set()
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return "eco_%s_%d" % (prefix, counter[0])

    added_names = set()

    def add(master, pins, name=None):
        name = name or fresh("cell")
        for pin, net in pins.items():
            if base.is_output(master, pin):
                new_nets.add(net)
        base.add_cell(name, master, pins)
        new_cells.append((name, master, pins))
        added_names.add(name)
        return name

    # New registers: scan flops with a QN output, as in the base. The two flops of the stall term
    # start the selector loop beside the valid bits, so they take the valid bits' drive (SDFHx4).
    # At SDFHx1 the clock-to-output of pause_seen alone cost the loop 16 ps (release-2).
    stall_flops = {"gemv_datapath.selector.pause_seen", "gemv_datapath.selector.block_open"}
    flop_names = {}
    for key in added:
        name = patched_registers[key].lstrip("\\")
        stem = "eco_" + re.sub(r"\W+", "_", key).strip("_")
        flop_names[key] = name
        flop_master = "SDFHx4_ASAP7_75t_L" if key in stall_flops else "SDFHx1_ASAP7_75t_L"
        add(flop_master, {"D": stem + "_d", "SI": "1'b0", "SE": "1'b0", "CLK": "1'b0", "QN": stem + "_qn"}, name)

    def qn_of(key):
        if key in flop_names:
            return base.cells[flop_names[key]][1]["QN"]
        return base.cells[base_registers[key]][1]["QN"]

    # A signature that is nearly constant also fits nets of another function (an address decode is
    # true for one address in 1,024), so such nets are copied rather than matched. A base net that
    # matches the wanted net on the search's state must also match it on the checking draws below,
    # which the search does not see.
    def find_net(signature, wanted, inverted=False):
        ones = bin(signature).count("1")
        if ones < WIDTH // 50 or ones > WIDTH - WIDTH // 50:
            return None
        for net, candidate in signatures.items():
            if candidate == signature and holds_on_checks(net, wanted, inverted):
                return net
        return None

    # Gating cells: gated = valid and not stall. Every input comes straight from a flop, and
    # entry_index[0] and the valid bits each pass one gate before the base's logic, which keeps
    # the stall term to one level of the loop (pause-5 lost 79 ps at SS through three).
    pause_seen_n = qn_of("gemv_datapath.selector.pause_seen")
    block_open_n = qn_of("gemv_datapath.selector.block_open")
    index_low_n = qn_of("gemv_datapath.selector.entry_index[0]")
    valid_n = [qn_of("gemv_datapath.selector.entry_valid[%d]" % k) for k in range(3)]
    add("INVx4_ASAP7_75t_L", {"A": pause_seen_n, "Y": "eco_pause_seen"})
    polarities = [{inverted for _, _, _, kk, inverted in moved if kk == k} for k in range(3)]
    if True in polarities[0]:
        add("AO21x2_ASAP7_75t_L", {"A1": "eco_pause_seen", "A2": block_open_n, "B": valid_n[0], "Y": "eco_valid_gated_n_0"})
    if False in polarities[0]:
        add("AOI21x1_ASAP7_75t_L", {"A1": "eco_pause_seen", "A2": block_open_n, "B": valid_n[0], "Y": "eco_valid_gated_0"})
    if polarities[1]:
        add("AOI21x1_ASAP7_75t_L", {"A1": "eco_pause_seen", "A2": block_open_n, "B": valid_n[1], "Y": "eco_word_1_kept"})
    if True in polarities[1]:
        add("OAI21x1_ASAP7_75t_L", {"A1": pause_seen_n, "A2": index_low_n, "B": "eco_word_1_kept", "Y": "eco_valid_gated_n_1"})
    if False in polarities[1]:
        add("OA21x2_ASAP7_75t_L", {"A1": pause_seen_n, "A2": index_low_n, "B": "eco_word_1_kept", "Y": "eco_valid_gated_1"})
    if True in polarities[2]:
        add("OR2x2_ASAP7_75t_L", {"A": valid_n[2], "B": "eco_pause_seen", "Y": "eco_valid_gated_n_2"})
    if False in polarities[2]:
        add("NOR2x1_ASAP7_75t_L", {"A": valid_n[2], "B": "eco_pause_seen", "Y": "eco_valid_gated_2"})

    # A reader that the base fed from a buffer of a valid bit gets a buffer of the gated bit, so that
    # each gate drives no more than the valid flop did. In release-2 one AO21 drove all nine readers
    # of entry_valid[0] and took 53 ps at SS at the head of the loop.
    reader_net = {}
    buffered = {}
    for name, pin, net, k, inverted in moved:
        gated_net = ("eco_valid_gated_n_%d" if inverted else "eco_valid_gated_%d") % k
        reader_net[(name, pin)] = gated_net
        driver = base.driver.get(net)
        if driver is None or not base.cells[driver[0]][0].startswith("BUF"):
            continue
        if net not in buffered:
            buffered[net] = fresh("net")
            add("BUFx2_ASAP7_75t_L", {"A": gated_net, "Y": buffered[net]})
        base.reconnect(name, pin, buffered[net])
        reader_net[(name, pin)] = buffered[net]
    say("gated bits buffered for %d readers, as in the base" % sum(1 for key in reader_net if reader_net[key] in buffered.values()))

    # Cones of the new registers' next state, copied down to nets that the base has
    def refresh_signatures(extra):
        nonlocal value
        value = base_value(extra)
        signatures.clear()
        for net in sorted(set(base.driver) | set(base.loads)):
            try:
                signatures[net] = value(net)
            except PatchError:
                pass

    refresh_signatures({qn_of(key): MASK ^ state[key] for key in flop_names})

    # Eight draws that the search does not see. One random state cannot tell every logic net from
    # one that differs on a rare input: on metal-6 the copied cone of block_open took a base net that
    # matched on the search's state and on the check's second one, and sign-off's equiv check failed
    # on that register. The metal patch had failed the same way at s_axi_rdata[12] (metal-4).
    checks = []
    for seed in range(args.seed + 100, args.seed + 108):
        check_state, check_sources, check_patched, _, _ = draw(seed)
        check_sources = dict(check_sources)
        check_sources.update({qn_of(key): MASK ^ check_state[key] for key in flop_names})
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

    copied = {}

    # A base net that a copied cone reads is buffered once, so that the cone's gates load the base
    # net with one input. The cones read nets inside the selector loop, and in release-2 their
    # gates slowed the loop's own paths by up to 50 ps at SS.
    shielded = {}

    def shield(found):
        if found in new_nets:
            return found
        if found not in shielded:
            output = fresh("net")
            add("BUFx2_ASAP7_75t_L", {"A": found, "Y": output})
            signatures[output] = signatures[found]
            shielded[found] = output
        return shielded[found]

    def copy_net(net):
        if net in copied:
            return copied[net]
        signature = patched_value(net)
        found = find_net(signature, net)
        if found is not None:
            copied[net] = shield(found)
            return copied[net]
        inverse = find_net(MASK ^ signature, net, True)
        if inverse is not None:
            output = fresh("net")
            add("INVx1_ASAP7_75t_L", {"A": inverse, "Y": output})
            signatures[output] = signature
            copied[net] = output
            return output
        name, pin = patched.driver[net]
        master, pins = patched.cells[name]
        if master.startswith(SEQUENTIAL):
            raise PatchError("cone reaches state %s that the base lacks" % name)
        mapped = {}
        for other_pin, other_net in pins.items():
            if patched.is_output(master, other_pin):
                continue
            mapped[other_pin] = copy_net(other_net)
        output = fresh("net")
        mapped[pin] = output
        for other_pin in pins:
            if patched.is_output(master, other_pin) and other_pin != pin:
                raise PatchError("cell %s has more than one output" % name)
        add(master, mapped)
        signatures[output] = signature
        copied[net] = output
        return output

    reconnected = []
    for key in added + leftover:
        patched_pins = patched.cells[patched_registers[key]][1]
        data = copy_net(patched_pins["D"])
        if key in leftover:
            base_name = base_registers[key]
            base.reconnect(base_name, "D", data)
            reconnected.append((base_name, data))
            say("reconnect %s/D to a copied cone" % base_name)
            continue
        name = flop_names[key]
        base.reconnect(name, "D", data)
        enable = patched.clock_enable(patched_value, patched_pins["CLK"])
        if enable is not None:
            raise PatchError("new register %s has a clock gate" % key)
    # Clock of each new flop, a clock port in the patched netlist
    domains = {}
    for key, name in flop_names.items():
        clock = patched.cells[patched_registers[key]][1]["CLK"]
        if clock not in ("clk", "axi_clk"):
            raise PatchError("new register %s is clocked by %s" % (key, clock))
        domains[name] = clock
        say("new flop %s on %s" % (name, clock))

    # Check every register and output against the patched netlist, on the search's state, on the
    # checking draws and on nine draws that neither the search nor the matching saw
    for seed in [args.seed, args.seed + 1] + list(range(args.seed + 100, args.seed + 108)) + list(range(args.seed + 200, args.seed + 208)):
        state, base_sources, patched_value, target, output_target = draw(seed)
        flop_state = {qn_of(key): MASK ^ state[key] for key in flop_names}
        final_value = base_value(flop_state)
        wrong = []
        for key in patched_registers:
            name = flop_names.get(key, base_registers.get(key))
            if base.next_state(final_value, name, state[key]) != target[key]:
                wrong.append(key)
        wrong_outputs = [net for net in patched.outputs if not net.startswith("scan_out") and final_value(net) != output_target[net]]
        say("seed %d: %d registers and %d outputs checked, %d and %d mismatching" % (
            seed, len(patched_registers), len(patched.outputs), len(wrong), len(wrong_outputs)))
        if wrong or wrong_outputs:
            raise PatchError("mismatches: %s" % " ".join((wrong + wrong_outputs)[:20]))

    # Dead logic: base cells whose outputs no longer reach anything
    port_nets = set(base.outputs)
    removed_cells = []
    sweeping = True
    while sweeping:
        sweeping = False
        for name, (master, pins) in list(base.cells.items()):
            if master == "ASSIGN" or master.startswith(SEQUENTIAL) or name in added_names:
                continue
            plain_name = name.lstrip("\\").replace("\\", "")
            if plain_name.startswith("spare.") or "revision_id" in plain_name:
                continue
            outputs = [net for pin, net in pins.items() if base.is_output(master, pin)]
            if not outputs or any(base.loads.get(net) or net in port_nets for net in outputs):
                continue
            for pin, net in pins.items():
                if not base.is_output(master, pin):
                    base.loads[net].remove((name, pin))
                else:
                    del base.driver[net]
            del base.cells[name]
            removed_cells.append(name)
            sweeping = True
    say("dead cells swept: %d" % len(removed_cells))

    # odb commands
    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/eco_patch.py\n")
        for net in sorted(new_nets):
            tcl.write("eco_net {%s}\n" % net)
        for name, master, pins in new_cells:
            tcl.write("eco_cell {%s} %s\n" % (name, master))
        for name, master, _ in new_cells:
            for pin, net in sorted(base.cells[name][1].items()):
                if name in flop_names.values() and pin in ("CLK", "SI", "SE"):
                    continue
                tcl.write("eco_connect {%s} %s {%s}\n" % (name, pin, net))
        for name, pin, net, k, inverted in moved:
            tcl.write("eco_connect {%s} %s {%s}\n" % (name, pin, reader_net[(name, pin)]))
        for base_name, data in reconnected:
            tcl.write("eco_connect {%s} D {%s}\n" % (base_name, data))
        for gate, net in moved_ties:
            tcl.write("eco_connect {%s} A {%s}\n" % (gate.lstrip("\\"), net.lstrip("\\")))
        for name, domain in domains.items():
            tcl.write("eco_flop {%s} %s\n" % (name, domain))
        for name in removed_cells:
            tcl.write("eco_remove {%s}\n" % name)
    say("cells added: %d, readers moved: %d, cells removed: %d" % (len(new_cells), len(moved), len(removed_cells)))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print("ECO PATCH FAIL %s" % error)
        sys.exit(1)
