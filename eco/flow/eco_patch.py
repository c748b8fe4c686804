# ----------------------------------------------------------------------------
# eco_patch.py : functional patch from a new netlist onto a routed one
# ----------------------------------------------------------------------------
# Usage:
#   python3 flow/eco_patch.py --liberty LIB [--liberty LIB ...] --base FINAL.v
#     --base-def FINAL.def --new SYNTH.v --tcl PATCH.tcl --report PATCH.txt
#
# Registers keep their names through the flow, so the two netlists are
# compared register by register. Every net of both is simulated on the same
# random words from the registers, ports and macro outputs, and a net of the
# new netlist whose word equals a net of the routed one is taken from it.
# The patch holds only the gates whose output has no equal there: the
# fan-in cones of the registers that are new or whose next state changed,
# cut at the routed netlist's own logic. The old cones' gates that drive
# nothing afterwards are swept. The patched netlist is simulated again, and
# every register must then have the new netlist's next state.

import argparse
import itertools
import random
import re
import sys
from collections import defaultdict

WORD_BITS = 262144
COUNTED_BITS = 131072
MASK = (1 << WORD_BITS) - 1
SCAN_FLOP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]", text)
    out = []
    for token in tokens:
        out.append({"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")",
                    "0": "0", "1": "MASK"}.get(token, f"v['{token}']"))
    return " ".join(out)


def read_liberty(path, cells):
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        cell = cells.setdefault(name, Cell(name))
        cell.sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
        for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
            tail = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(input|output|inout)", tail)
            if not direction:
                continue
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail.split("pin (")[0].split("bus (")[0])
            pin_name = pin.group(2)
            if direction.group(1) == "input":
                cell.inputs.append(pin_name)
            else:
                cell.outputs[pin_name] = function.group(1) if function else None


# ============================================================================
# Verilog netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.insts = {}           # name -> (cell, {pin: net})
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens)
                continue
            if tokens[0] == "assign":
                fail(f"{path}: assign statements are not handled")
            self.instance(tokens, path)

    def declare(self, tokens):
        kind = tokens[0]
        if kind == "wire":
            return
        width = None
        rest = tokens[1:]
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            width = (high, low)
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = net_name(token)
            bits = [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)] if width else [name]
            (self.inputs if kind == "input" else self.outputs).extend(bits)

    def instance(self, tokens, path):
        cell, name = tokens[0], net_name(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = net_name(tokens[index + 1])
                depth = 0
                index += 2
                expression = []
                while True:
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(token)
                    index += 1
                nets = self.expression(expression, path)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
            index += 1
        self.insts[name] = (cell, pins)

    @staticmethod
    def expression(tokens, path):
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'[bB]", token):
                nets.extend(f"const{bit}" for bit in token.split("'")[1][1:].replace("_", ""))
                index += 1
                continue
            name = net_name(token)
            if index + 3 < len(tokens) + 1 and index + 1 < len(tokens) and tokens[index + 1] == "[":
                name = f"{name}[{tokens[index + 2]}]"
                index += 4
            else:
                index += 1
            nets.append(name)
        return nets


# ============================================================================
# Simulation
# ============================================================================

class Model:
    """Drivers, loads and combinational evaluation of one netlist."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}          # net -> (inst, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.registers = {}       # inst -> data pin net
        self.compiled = {}
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (cell_name, pins) in netlist.insts.items():
            cell = cells.get(cell_name)
            for pin, net in pins.items():
                if self.is_output(cell_name, pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell.sequential and "D" in pins:
                self.registers[name] = pins["D"]

    def is_output(self, cell_name, pin):
        cell = self.cells.get(cell_name)
        if cell is None:
            fail(f"no Liberty cell {cell_name}")
        return pin in cell.outputs or pin.split("[")[0] in cell.outputs

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.compiled:
            cell = self.cells[cell_name]
            text = cell.outputs.get(pin)
            if cell.sequential or text is None or "IQ" in text or "int_" in text:
                self.compiled[key] = None
            else:
                self.compiled[key] = eval(f"lambda v, MASK: ({liberty_expression(text)}) & MASK")
        return self.compiled[key]

    def simulate(self, sources, constants):
        """Word of every net; sources are keyed by (inst, pin) or ('port', name)."""
        words = {}
        sys.setrecursionlimit(100000)
        order = []
        state = {}
        for start in list(self.driver):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net):
                    continue
                state[net] = 1
                stack.append((net, True))
                inst, pin = self.driver[net]
                if inst == "port":
                    continue
                cell_name, pins = self.netlist.insts[inst]
                if self.function(cell_name, pin) is None:
                    continue
                for input_pin in self.cells[cell_name].inputs:
                    if input_pin in pins and pins[input_pin] in self.driver and not state.get(pins[input_pin]):
                        stack.append((pins[input_pin], False))
        for net in order:
            inst, pin = self.driver[net]
            if inst == "port":
                words[net] = sources[("port", net)]
                continue
            cell_name, pins = self.netlist.insts[inst]
            function = self.function(cell_name, pin)
            if function is None:
                if cell_name in constants:
                    words[net] = constants[cell_name]
                else:
                    words[net] = sources[(inst, pin)]
                continue
            values = {}
            for input_pin in self.cells[cell_name].inputs:
                if input_pin not in pins:
                    continue
                source = pins[input_pin]
                if source.startswith("const"):
                    values[input_pin] = MASK if source == "const1" else 0
                elif source not in words:
                    fail(f"{inst}/{input_pin} reads net {source}, which nothing drives")
                else:
                    values[input_pin] = words[source]
            words[net] = function(values, MASK)
        return words


# ============================================================================
# Placement
# ============================================================================

def read_places(path):
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


# ============================================================================
# Patch
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_clip")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-fanout", type=int, default=8)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    base_netlist = Netlist(args.base)
    new_netlist = Netlist(args.new)
    base = Model(base_netlist, cells)
    new = Model(new_netlist, cells)
    places = read_places(args.base_def)

    # Sources shared by both netlists
    rng = random.Random(args.seed)
    sources = {}
    constants = {"sg13g2_tielo": 0, "sg13g2_tiehi": MASK}

    # An address decode of a 10-bit bus holds on one random word in a
    # thousand, which left three of four changed read-back registers
    # unseen. So every input bus of up to 12 bits counts through its values
    # in the first half of the words, and is random in the second.
    buses = defaultdict(list)
    for port in base_netlist.inputs:
        match = re.match(r"(.*)\[(\d+)\]$", port)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
    for bus, bits in buses.items():
        if len(bits) > 12:
            continue
        for bit in bits:
            period = 1 << (bit - min(bits))
            counted = "".join("1" if (index // period) & 1 else "0" for index in range(COUNTED_BITS))
            sources[("port", f"{bus}[{bit}]")] = (int(counted[::-1], 2) |
                                                 (rng.getrandbits(WORD_BITS - COUNTED_BITS) << COUNTED_BITS))

    def source_words(model):
        for net, (inst, pin) in model.driver.items():
            if inst == "port":
                key = ("port", net)
            else:
                cell_name = model.netlist.insts[inst][0]
                if cell_name in constants or model.function(cell_name, pin) is not None:
                    continue
                key = (inst, pin)
            if key not in sources:
                sources[key] = rng.getrandbits(WORD_BITS)

    source_words(base)
    source_words(new)
    base_words = base.simulate(sources, constants)
    new_words = new.simulate(sources, constants)

    # Registers that are new or whose next state changed
    changed = []
    added = []
    for name, data in sorted(new.registers.items()):
        if name not in base_netlist.insts:
            added.append(name)
        elif base.registers.get(name) is None:
            fail(f"register {name} has no data pin in the routed netlist")
        elif new_words[data] != base_words[base.registers[name]]:
            changed.append(name)
    missing = [name for name in base.registers if name not in new_netlist.insts]
    if missing:
        fail(f"{len(missing)} registers of the routed netlist are not in the new one, first {missing[0]}")

    # Nets of the routed netlist by word. Clock, tie and port-only nets are
    # kept out, so that no data gate is hung on them.
    by_word = defaultdict(list)
    for net, word in base_words.items():
        inst, pin = base.driver[net]
        if inst != "port":
            cell_name = base_netlist.insts[inst][0]
            if cell_name in constants or cell_name.startswith("sg13g2_slgcp"):
                continue
            if cells[cell_name].sequential and pin != "Q":
                continue
        by_word[word].append(net)

    def place_of_driver(net):
        inst, _ = base.driver[net]
        return places.get(inst)

    # A net with room under the fanout limit is taken before a nearer full one.
    def load_count(net):
        return sum(1 for inst, _ in base.loads.get(net, []) if base_netlist.insts[inst][0] != "sg13g2_antennanp")

    added_loads = defaultdict(int)

    def nearest(candidates, anchor):
        def cost(net):
            place = place_of_driver(net)
            gap = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]) if place and anchor else 0
            return (load_count(net) + added_loads[net] >= args.max_fanout, gap)
        chosen = min(candidates, key=cost)
        added_loads[chosen] += 1
        return chosen

    # Cones, cut at equal nets
    copied = {}               # new gate name -> cell, in order of creation
    mapping = {}              # new net -> ("new", net)
    counter = itertools.count()

    def next_net():
        return f"{args.prefix}_net_{next(counter)}"

    connections = {}          # new gate name -> [(pin, net)]
    # A net of the routed netlist is chosen for each pin that it feeds, so
    # that loads spread over equal nets with room.
    def resolve(net, anchor):
        if net in mapping:
            return mapping[net]
        if net.startswith("const"):
            fail(f"the patch would tie a gate input to {net}")
        word = new_words[net]
        if word in by_word:
            return ("base", nearest(by_word[word], anchor))
        inst, pin = new.driver[net]
        if inst == "port":
            fail(f"port {net} has no equal net in the routed netlist")
        cell_name, pins = new_netlist.insts[inst]
        if new.function(cell_name, pin) is None:
            fail(f"net {net} of {inst} ({cell_name}) is not combinational and has no equal")
        mapping[net] = ("new", next_net())
        copied[inst] = cell_name
        pin_nets = {pin: mapping[net][1]}
        for input_pin in cells[cell_name].inputs:
            if input_pin in pins:
                pin_nets[input_pin] = resolve(pins[input_pin], anchor)[1]
        connections[inst] = sorted(pin_nets.items())
        return mapping[net]

    anchors = {}
    for name in changed:
        anchors[name] = places.get(name)
    known = [place for place in anchors.values() if place]
    centre = (sum(p[0] for p in known) // len(known), sum(p[1] for p in known) // len(known)) if known else None
    for name in added:
        mapping[new_netlist.insts[name][1]["Q"]] = ("new", new_netlist.insts[name][1]["Q"])
    # Gates that a net would bring with it
    def copy_cost(net, seen):
        if net in seen or net.startswith("const") or new_words[net] in by_word:
            return 0
        seen.add(net)
        inst, pin = new.driver[net]
        if inst == "port":
            return 1 << 20
        cell_name, pins = new_netlist.insts[inst]
        if new.function(cell_name, pin) is None:
            return 0 if net in mapping else 1 << 20
        return 1 + sum(copy_cost(pins[input_pin], seen) for input_pin in cells[cell_name].inputs if input_pin in pins)

    def cone_nets(net, limit=2000):
        found = []
        work = [net]
        seen = set()
        while work and len(found) < limit:
            current = work.pop()
            if current in seen or current.startswith("const"):
                continue
            seen.add(current)
            found.append(current)
            inst, pin = new.driver[current]
            if inst == "port":
                continue
            cell_name, pins = new_netlist.insts[inst]
            if new.function(cell_name, pin) is None:
                continue
            work.extend(pins[input_pin] for input_pin in cells[cell_name].inputs if input_pin in pins)
        return found

    # A changed register whose new next state is its old one with a term
    # added keeps its old cone. The term is an AND of nets of the new cone,
    # picked one at a time so that each removes the most of what the term
    # would add beyond the new state, and it joins the old data net in an
    # AND-OR gate ahead of the register. The read-back registers gain only
    # the CLIP term, and a copy of their whole cone missed setup by 0.35 ns
    # on placement estimates.
    joins = {}
    added_outputs = {new_netlist.insts[name][1]["Q"] for name in added}
    related = list(dict.fromkeys(net for register in changed + added for net in cone_nets(new.registers[register])))
    for name in changed:
        old_net = base.registers[name]
        old_word = base_words[old_net]
        new_net = new.registers[name]
        new_word = new_words[new_net]
        if old_word & ~new_word & MASK:
            continue
        difference = new_word & ~old_word & MASK
        full = copy_cost(new_net, set())
        pool = []
        for net in related:
            word = new_words[net]
            if word & difference == difference:
                pool.append((copy_cost(net, set()), net))
            if ~word & difference == difference:
                inverse = (word ^ MASK)
                pool.append((0 if inverse in by_word else copy_cost(net, set()) + 1, "!" + net))
        pool = [item for item in pool if item[0] < full]

        def literal(net):
            return (new_words[net[1:]] ^ MASK) if net.startswith("!") else new_words[net]

        # The difference depends on the new registers, so the product holds
        # one of their outputs and at most two other nets, the cheapest that
        # leave nothing beyond the new state. Nets of one value count once.
        cheapest = {}
        for item_cost, net in pool:
            word = literal(net)
            if word not in cheapest or item_cost < cheapest[word][0]:
                cheapest[word] = (item_cost, net)
        pool = sorted(cheapest.values())
        flops = [net for _, net in pool if net in added_outputs]
        best = None
        for flop in flops:
            base_term = literal(flop)
            excess = (base_term & ~new_word & MASK).bit_count()
            if not excess:
                best = (0, [flop])
                break
            useful = []
            for item_cost, net in pool:
                if net == flop:
                    continue
                left = (base_term & literal(net) & ~new_word & MASK).bit_count()
                if left < excess:
                    useful.append((left, item_cost, net))
            useful.sort()
            useful = useful[:150]
            for left, item_cost, net in useful:
                if left == 0 and (best is None or item_cost < best[0]):
                    best = (item_cost, [net, flop])
            for (left_a, cost_a, net_a), (left_b, cost_b, net_b) in itertools.combinations(useful, 2):
                if best and cost_a + cost_b >= best[0]:
                    continue
                if base_term & literal(net_a) & literal(net_b) & ~new_word & MASK:
                    continue
                best = (cost_a + cost_b, [net_a, net_b, flop])
        if not best:
            continue
        cost = best[0] + (1 if len(best[1]) <= 2 else 2)
        if cost < full:
            joins[name] = (cost, best[1])

    # A complemented term comes from a released net of that value, or else
    # an inverter.
    def resolve_literal(net, anchor):
        if not net.startswith("!"):
            return resolve(net, anchor)[1]
        if net in mapping:
            return mapping[net][1]
        inverse = new_words[net[1:]] ^ MASK
        if inverse in by_word:
            return nearest(by_word[inverse], anchor)
        source = resolve(net[1:], anchor)[1]
        output = next_net()
        mapping[net] = ("new", output)
        copied[net] = "sg13g2_inv_1"
        connections[net] = [("A", source), ("Y", output)]
        return output

    data_net = {}
    for name in changed + added:
        anchor = anchors.get(name) or centre
        if name in joins:
            _, terms = joins[name]
            inputs = [resolve_literal(net, anchor) for net in terms]
            output = next_net()
            join_name = f"join:{name}"
            mapping[join_name] = ("new", output)
            if len(inputs) == 1:
                copied[join_name] = "sg13g2_or2_1"
                connections[join_name] = [("A", base.registers[name]), ("B", inputs[0]), ("X", output)]
            elif len(inputs) == 2:
                copied[join_name] = "sg13g2_a21o_1"
                connections[join_name] = [("A1", inputs[0]), ("A2", inputs[1]), ("B1", base.registers[name]),
                                          ("X", output)]
            else:
                product = next_net()
                mapping[join_name + ":and"] = ("new", product)
                copied[join_name + ":and"] = "sg13g2_and3_1"
                connections[join_name + ":and"] = [("A", inputs[0]), ("B", inputs[1]), ("C", inputs[2]),
                                                   ("X", product)]
                copied[join_name] = "sg13g2_or2_1"
                connections[join_name] = [("A", base.registers[name]), ("B", product), ("X", output)]
            data_net[name] = output
        else:
            data_net[name] = resolve(new.registers[name], anchor)[1]
    reset_net = {}
    reset_word = new_words[new_netlist.insts[added[0]][1]["RESET_B"]] if added else None
    reset_nets = sorted(net for net in by_word.get(reset_word, []) if base.driver[net][0] != "port")
    if added and not reset_nets:
        fail("no net of the routed netlist carries the new registers' reset")
    patch_reset = reset_nets[0] if reset_nets else None
    for name in added:
        cell_name, pins = new_netlist.insts[name]
        if cell_name not in SCAN_FLOP:
            fail(f"new register {name} is a {cell_name}, which has no scan twin here")
        reset_net[name] = pins["RESET_B"]

    # Gates copied
    gate_lines = []
    for inst in copied:
        gate_lines.append((copied[inst], connections[inst]))

    # Old cones swept: gates left driving nothing but swept gates or diodes
    redirected = {name: base.registers[name] for name in changed}
    removed = set()
    dead_nets = set()
    for name, net in redirected.items():
        base.loads[net] = [load for load in base.loads[net] if load != (name, "D")]
    work = list(set(redirected.values()))
    output_ports = set(base_netlist.outputs)
    new_nets = {target for kind, target in mapping.values()}
    used_by_patch = {net for pins in connections.values() for _, net in pins} | set(data_net.values())
    used_by_patch -= new_nets
    while work:
        net = work.pop()
        if net in dead_nets or net in output_ports or net in used_by_patch:
            continue
        loads = [load for load in base.loads.get(net, []) if load[0] not in removed]
        if any(base_netlist.insts[inst][0] != "sg13g2_antennanp" for inst, _ in loads):
            continue
        inst, pin = base.driver.get(net, ("port", net))
        if inst == "port":
            continue
        cell_name, pins = base_netlist.insts[inst]
        if base.function(cell_name, pin) is None:
            continue
        outputs = [p for p in pins if base.is_output(cell_name, p)]
        if len(outputs) != 1:
            continue
        dead_nets.add(net)
        removed.add(inst)
        for diode, _ in loads:
            removed.add(diode)
        for input_pin in cells[cell_name].inputs:
            if input_pin in pins:
                work.append(pins[input_pin])
    swept = sorted(removed)

    # Check: the patched netlist has the new next state everywhere
    patched_insts = {name: value for name, value in base_netlist.insts.items() if name not in removed}
    for index, (cell_name, gate_pins) in enumerate(gate_lines):
        patched_insts[f"{args.prefix}_{index}"] = (cell_name, dict(gate_pins))
    for name in changed:
        cell_name, pins = patched_insts[name]
        pins = dict(pins)
        pins["D"] = data_net[name]
        patched_insts[name] = (cell_name, pins)
    for name in added:
        cell_name, pins = new_netlist.insts[name]
        patched_insts[name] = (cell_name, {"D": data_net[name], "Q": pins["Q"],
                                           "RESET_B": patch_reset, "CLK": "clk"})
    patched_netlist = Netlist.__new__(Netlist)
    patched_netlist.inputs = base_netlist.inputs
    patched_netlist.outputs = base_netlist.outputs
    patched_netlist.insts = patched_insts
    patched = Model(patched_netlist, cells)
    patched_words = patched.simulate(sources, constants)
    mismatches = []
    for name, data in new.registers.items():
        if patched_words.get(patched.registers[name]) != new_words[data]:
            mismatches.append(name)
    for port in new_netlist.outputs:
        if port.startswith("scan_out"):
            continue
        if port in new_words and patched_words.get(port) != new_words[port]:
            mismatches.append(port)

    # Report
    with open(args.report, "w") as report:
        report.write(f"routed netlist      {args.base}\nnew netlist         {args.new}\n")
        report.write(f"random words        {WORD_BITS} bits, seed {args.seed}\n")
        report.write(f"registers added     {len(added)}\n")
        for name in added:
            report.write(f"  {name}\n")
        report.write(f"registers changed   {len(changed)}\n")
        for name in changed:
            report.write(f"  {name}\n")
        report.write(f"registers joined    {len(joins)}\n")
        for name, (cost, terms) in joins.items():
            report.write(f"  {name}: old data net ORed with the AND of {', '.join(terms)}, {cost} gates\n")
        report.write(f"gates copied        {len(gate_lines)}\n")
        counts = defaultdict(int)
        for cell_name, _ in gate_lines:
            counts[cell_name] += 1
        for cell_name in sorted(counts):
            report.write(f"  {cell_name:24s} {counts[cell_name]}\n")
        report.write(f"cells swept         {len(swept)}\n")
        for name in swept:
            report.write(f"  {name} {base_netlist.insts[name][0]}\n")
        report.write(f"next-state mismatches after the patch {len(mismatches)}\n")
        for name in mismatches:
            report.write(f"  {name}\n")
    if mismatches:
        fail(f"{len(mismatches)} registers or outputs differ after the patch, see {args.report}")

    # Tcl data for flow/eco_clip.tcl
    def tcl(text):
        return "{" + text + "}"
    # Nets that carry the partition reset and scan enable, for the new
    # flops' reset and scan-enable pins
    def equal_nets(word):
        return sorted(net for net in by_word.get(word, []) if base.driver[net][0] != "port")
    scan_word = sources.get(("port", "scan_en"))

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/eco_patch.py; do not edit.\n")
        out.write(f"# routed netlist {args.base}\n# new netlist {args.new}\n\n")
        new_nets = list(dict.fromkeys(target for kind, target in mapping.values() if kind == "new"))
        out.write("set patch_nets {\n")
        for net in new_nets:
            out.write(f"  {net}\n")
        out.write("}\n\nset patch_gates {\n")
        for index, (cell_name, gate_pins) in enumerate(gate_lines):
            pins = " ".join(f"{pin} {tcl(net)}" for pin, net in gate_pins)
            out.write(f"  {{{args.prefix}_{index} {cell_name} {{{pins}}}}}\n")
        out.write("}\n\nset patch_changed {\n")
        for name in changed:
            out.write(f"  {{{tcl(name)} D {tcl(data_net[name])}}}\n")
        out.write("}\n\nset patch_flops {\n")
        for name in added:
            cell_name, pins = new_netlist.insts[name]
            out.write(f"  {{{tcl(name)} {SCAN_FLOP[cell_name]} {tcl(data_net[name])} {tcl(pins['Q'])}}}\n")
        out.write("}\n\nset patch_equivalents {\n")
        listed = set()
        for pins in connections.values():
            for _, net in pins:
                if net in new_nets or net in listed or net not in base_words:
                    continue
                listed.add(net)
                others = [other for other in by_word[base_words[net]] if other != net and other not in dead_nets]
                if others:
                    out.write(f"  {tcl(net)} {{{' '.join(tcl(other) for other in sorted(others))}}}\n")
        out.write("}\n\nset patch_reset_nets {\n")
        for net in equal_nets(reset_word):
            out.write(f"  {tcl(net)}\n")
        out.write("}\n\nset patch_scan_enable_nets {\n")
        for net in equal_nets(scan_word):
            out.write(f"  {tcl(net)}\n")
        out.write("}\n\nset patch_swept {\n")
        for name in swept:
            out.write(f"  {tcl(name)}\n")
        out.write("}\n")
    print(f"eco_patch: {len(added)} registers added, {len(changed)} changed, {len(gate_lines)} gates copied, "
          f"{len(swept)} cells swept, 0 mismatches")


if __name__ == "__main__":
    main()
