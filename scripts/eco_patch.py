#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional ECO edits from two synthesized netlists
# ============================================================================

# Nets of the frozen synthesis, the patched synthesis and the routed netlist
# are matched by structure: ports, registers (by name), macros and cells that
# the RTL instantiates are the leaves, a gate is its cell family with its
# inputs, and buffers are transparent. Registers and macro pins in or behind
# the changed modules whose function differs are rewired to the patched
# synthesis's logic, built from whatever the routed netlist already has.
# The sweep of the logic left without loads is the layout script's.

import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict

# ============================================================================
# Netlist reader
# ============================================================================

MASK = (1 << 64) - 1
MAX_FANOUT = 8

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdh][0-9a-fA-FxXzZ]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, bus_pins):
        self.instances = {}
        self.ports = {}
        self.buses = {}
        self.bus_pins = bus_pins
        self.read(path)

    def read(self, path):
        with open(path) as file:
            stream = list(tokens(file.read()))
        position = 0
        while position < len(stream):
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                position = self.declaration(stream, position)
            elif word in ("module", "endmodule"):
                position = self.skip(stream, position)
            elif word == "assign":
                raise SystemExit(f"{path}: assign statements are not handled")
            else:
                position = self.instance(stream, position)

    def skip(self, stream, position):
        if stream[position] == "endmodule":
            return position + 1
        while stream[position] != ";":
            position += 1
        return position + 1

    def declaration(self, stream, position):
        kind = stream[position]
        position += 1
        width = None
        if stream[position] == "[":
            width = (int(stream[position + 1]), int(stream[position + 3]))
            position += 5
        while True:
            name = plain(stream[position])
            if width:
                self.buses[name] = width
            if kind != "wire":
                low, high = (min(width), max(width)) if width else (None, None)
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)] if width else [name]
                for bit in bits:
                    self.ports[bit] = kind
            position += 1
            if stream[position] == ";":
                return position + 1
            position += 1

    def reference(self, stream, position):
        name = plain(stream[position])
        position += 1
        if stream[position] == "[":
            name = f"{name}[{stream[position + 1]}]"
            position += 3
        return name, position

    def expression(self, stream, position):
        if stream[position] == ")":
            return [], position
        if stream[position] == "{":
            bits = []
            position += 1
            while stream[position] != "}":
                if stream[position] == ",":
                    position += 1
                    continue
                name, position = self.reference(stream, position)
                bits.append(name)
            return bits, position + 1
        name, position = self.reference(stream, position)
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position
        return [name], position

    def instance(self, stream, position):
        cell = stream[position]
        name = plain(stream[position + 1])
        position += 3
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            pin = stream[position + 1]
            bits, position = self.expression(stream, position + 3)
            position += 1
            if len(bits) == 1 and (cell, pin) not in self.bus_pins:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.instances[name] = (cell, pins)
        return position + 2


# ============================================================================
# Cell library
# ============================================================================

def read_lefs(paths):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    buses = set()
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    if "[" in pin:
                        buses.add((macro, pin.split("[")[0]))
                elif words[0] == "DIRECTION" and macro and pin:
                    target = outputs if words[1] == "OUTPUT" else inputs
                    target[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return outputs, inputs, buses


def read_functions(path):
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                if text == "0":
                    text = "0"
                elif text == "1":
                    text = "-1"
                functions[cell][pin] = compile(text, cell, "eval")
                functions[cell][pin + "#text"] = text
    return functions


def smt_expression(text, operands):
    """A Liberty function, as the evaluator reads it, in SMT-LIB terms."""
    import ast

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Name):
            return operands[node.id]
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        if isinstance(node, ast.UnaryOp):
            if isinstance(node.op, ast.Invert):
                return f"(not {walk(node.operand)})"
            if isinstance(node.op, ast.USub):
                return "true"
        if isinstance(node, ast.BinOp):
            name = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({name} {walk(node.left)} {walk(node.right)})"
        raise ValueError(f"cannot translate {text}")

    return walk(ast.parse(text, mode="eval"))


SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|sdl)")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
ANCHOR_CELL = re.compile(r"^(RM_|corr_sector$|sg13g2_slgcp|sg13g2_lgcp|sg13g2_mux2_2$)")


def register_name(instance):
    return instance.split("$")[0]


# ============================================================================
# Signatures
# ============================================================================

class Signatures:
    def __init__(self, netlist, outputs, renames, rtl_cells):
        self.netlist = netlist
        self.outputs = outputs
        self.renames = renames
        self.rtl_cells = rtl_cells
        self.ids = {}
        self.net_id = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[cell] or pin in outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def anchor(self, name, cell):
        return bool(ANCHOR_CELL.match(cell)) or name in self.rtl_cells

    def register(self, name):
        register = register_name(name)
        for old, new in self.renames:
            register = register.replace(old, new)
        return register

    def intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def of(self, net):
        if net in self.net_id:
            return self.net_id[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.net_id:
                stack.pop()
                continue
            key, pending = self.key(current)
            if pending:
                stack.extend(pending)
                continue
            self.net_id[current] = self.intern(key)
            stack.pop()
        return self.net_id[net]

    def key(self, net):
        if self.netlist.ports.get(net) == "input":
            return ("P", net), []
        if net not in self.driver:
            return ("U", net), []
        name, pin = self.driver[net]
        cell, pins = self.netlist.instances[name]
        if SEQUENTIAL.match(cell):
            return ("R", self.register(name), pin), []
        if self.anchor(name, cell):
            return ("M", name, pin), []
        if TIE.match(cell):
            return ("C", cell[-2:]), []
        inputs = sorted((p, n) for p, n in pins.items() if n != net and p not in self.outputs[cell])
        pending = [n for p, n in inputs if n not in self.net_id]
        if pending:
            return None, pending
        if BUFFER.match(cell):
            return ("B", self.net_id[inputs[0][1]]), []
        family = re.sub(r"_\d+$", "", cell)
        return ("G", family, pin) + tuple((p, self.net_id[n]) for p, n in inputs), []


# ============================================================================
# Placement of the routed layout
# ============================================================================

def read_placement(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)), int(match.group(4)))
    return places


# ============================================================================
# Edits
# ============================================================================

def tcl(name):
    return "{" + name + "}"


def mean(points):
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--module", action="append", default=[], required=True)
    parser.add_argument("--rename", action="append", default=[])
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    random.seed(1)

    outputs, inputs, bus_pins = read_lefs(args.lef)
    renames = [tuple(item.split("=", 1)) for item in args.rename]
    modules = [re.compile(pattern) for pattern in args.module]
    old = Netlist(args.old, bus_pins)
    new = Netlist(args.new, bus_pins)
    routed = Netlist(args.routed, bus_pins)
    places = read_placement(args.def_file)
    routed_loads = defaultdict(list)
    for name, (cell, pins) in routed.instances.items():
        for pin, net in pins.items():
            if pin not in outputs[cell]:
                routed_loads[net].append((name, pin))

    def is_output(cell, pin):
        return pin in outputs[cell] or pin.split("[")[0] in outputs[cell]

    def changed(name):
        return any(pattern.match(name) for pattern in modules)

    # Cells that the RTL instantiates keep their names in both syntheses
    rtl_cells = {name for name, (cell, _) in old.instances.items()
                 if name in new.instances and not name.split(".")[-1].startswith("_")
                 and "$" not in name and not SEQUENTIAL.match(cell)}

    old_sig = Signatures(old, outputs, renames, rtl_cells)
    new_sig = Signatures(new, outputs, [], rtl_cells)
    routed_sig = Signatures(routed, outputs, renames, rtl_cells)
    for netlist, signatures in ((old, old_sig), (new, new_sig), (routed, routed_sig)):
        for net in list(signatures.driver) + [p for p, d in netlist.ports.items() if d == "input"]:
            signatures.of(net)
    shared = SharedKeys(old_sig, new_sig, routed_sig)
    old_key = {net: shared.tables[0][number] for net, number in old_sig.net_id.items()}
    new_key = {net: shared.tables[1][number] for net, number in new_sig.net_id.items()}
    routed_by_key = defaultdict(list)
    for net, number in routed_sig.net_id.items():
        routed_by_key[shared.tables[2][number]].append(net)
    new_driver = {}
    for name, (cell, pins) in new.instances.items():
        if SEQUENTIAL.match(cell) or BUFFER.match(cell) or PHYSICAL.match(cell):
            continue
        for pin, net in pins.items():
            if is_output(cell, pin):
                new_driver.setdefault(new_key[net], (name, pin))

    report = []
    edits = []

    # ------------------------------------------------------------------------
    # Routed nets that carry an old key
    # ------------------------------------------------------------------------

    # Routed nets are matched by their own structure, since the layout's
    # repair resizes gates, removes inverter pairs and moves gate inputs. A
    # clock is taken only from a net that reaches register clock pins.
    def candidates(key, clock):
        found = []
        for net in routed_by_key.get(key, []):
            pins = list(routed_sig.loads.get(net, []))
            if clock:
                pins = [(name, pin) for name, pin in pins
                        if pin == "CLK" and SEQUENTIAL.match(routed.instances[name][0])]
                if not pins:
                    continue
            elif net in routed_sig.driver:
                pins.append(routed_sig.driver[net])
            for name, pin in pins:
                if name in places:
                    found.append((net, places[name]))
            if not pins and routed.ports.get(net) == "input":
                found.append((net, (0, 0)))
        return found

    available_cache = {}

    def available(key):
        if key not in available_cache:
            available_cache[key] = bool(candidates(key, False) or candidates(key, True))
        return available_cache[key]

    # ------------------------------------------------------------------------
    # Pins to rewire
    # ------------------------------------------------------------------------

    cone_cache = {}

    # A register of a changed module that both syntheses map alike holds the
    # same value, so a cone that reads only such registers there is unchanged.
    def steady(name):
        register = register_name(name)
        return register in kept_registers_set and \
            old_registers[register].split("$", 1)[1:] == name.split("$", 1)[1:]

    def touches(net):
        """Whether the new netlist's cone of a net reaches a changed module."""
        if net in cone_cache:
            return cone_cache[net]
        cone_cache[net] = False
        driver = new_sig.driver.get(net)
        result = False
        if driver:
            name, pin = driver
            cell, pins = new.instances[name]
            if changed(name):
                result = not (SEQUENTIAL.match(cell) and steady(name))
            elif not (SEQUENTIAL.match(cell) or new_sig.anchor(name, cell)):
                result = any(touches(n) for p, n in pins.items() if not is_output(cell, p))
        cone_cache[net] = result
        return result

    old_registers = {old_sig.register(n): n for n, (c, _) in old.instances.items() if SEQUENTIAL.match(c)}
    new_registers = {register_name(n): n for n, (c, _) in new.instances.items() if SEQUENTIAL.match(c)}
    kept_registers = sorted(set(old_registers) & set(new_registers))
    kept_registers_set = set(kept_registers)
    register_of = {old_registers[r]: r for r in kept_registers}
    added_registers = sorted(set(new_registers) - set(old_registers))
    removed_registers = sorted(set(old_registers) - set(new_registers))
    report.append(f"registers kept {len(kept_registers)} added {len(added_registers)} "
                  f"removed {len(removed_registers)}")
    for register in added_registers:
        report.append(f"  added register {register}")
    for register in removed_registers:
        report.append(f"  removed register {register}")
    if removed_registers:
        raise SystemExit("removed registers are not handled")

    # A pin whose cone is built differently but computes the same function
    # of the same registers and ports is left alone. Random words over the
    # cones' leaves decide it here; the equivalence check proves the result.
    functions = read_functions(args.liberty)
    leaf_values = {}

    def evaluate(netlist, signatures, keys, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = signatures.driver.get(current)
            value = None
            if netlist.ports.get(current) == "input" or not driver:
                value = leaf_values.setdefault(keys[current], random.getrandbits(64))
            else:
                name, pin = driver
                cell, pins = netlist.instances[name]
                if SEQUENTIAL.match(cell) or signatures.anchor(name, cell):
                    value = leaf_values.setdefault(keys[current], random.getrandbits(64))
                else:
                    operands = {p: n for p, n in pins.items() if not is_output(cell, p)}
                    pending = [n for n in operands.values() if n not in memo]
                    if pending:
                        stack.extend(pending)
                        continue
                    values = {p: memo[n] for p, n in operands.items()}
                    value = eval(functions[cell][pin], {}, values) & MASK
            memo[current] = value
            stack.pop()
        return memo[net]

    def leaves(netlist, signatures, keys, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = signatures.driver.get(current)
            if netlist.ports.get(current) == "input" or not driver:
                found.add(keys[current])
                continue
            name, pin = driver
            cell, pins = netlist.instances[name]
            if SEQUENTIAL.match(cell) or signatures.anchor(name, cell):
                found.add(keys[current])
            else:
                stack.extend(n for p, n in pins.items() if not is_output(cell, p))
        return found

    def smt_cone(netlist, signatures, keys, net, tag, lines, leaf_names):
        """Declares the cone of a net and returns the name of its term."""
        names = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            driver = signatures.driver.get(current)
            leaf = netlist.ports.get(current) == "input" or not driver
            if not leaf:
                name, pin = driver
                cell, pins = netlist.instances[name]
                leaf = bool(SEQUENTIAL.match(cell) or signatures.anchor(name, cell))
            if leaf:
                leaf_name = f"l{keys[current]}"
                if leaf_name not in leaf_names:
                    leaf_names.add(leaf_name)
                    lines.append(f"(declare-const {leaf_name} Bool)")
                names[current] = leaf_name
                stack.pop()
                continue
            operands = {p: n for p, n in pins.items() if not is_output(cell, p)}
            pending = [n for n in operands.values() if n not in names]
            if pending:
                stack.extend(pending)
                continue
            term = smt_expression(functions[cell][pin + "#text"], {p: names[n] for p, n in operands.items()})
            names[current] = f"{tag}{len(names)}"
            lines.append(f"(define-fun {names[current]} () Bool {term})")
            stack.pop()
        return names[net]

    def proved_equal(old_net, new_net):
        lines = []
        leaf_names = set()
        old_term = smt_cone(old, old_sig, old_key, old_net, "o", lines, leaf_names)
        new_term = smt_cone(new, new_sig, new_key, new_net, "n", lines, leaf_names)
        lines.append(f"(assert (not (= {old_term} {new_term})))")
        lines.append("(check-sat)")
        result = subprocess.run(["z3", "-in", "-T:120"], input="\n".join(lines), capture_output=True, text=True)
        verdict = result.stdout.strip()
        if verdict not in ("sat", "unsat"):
            raise SystemExit(f"the solver gave no answer on {old_net} against {new_net}: {verdict} {result.stderr}")
        return verdict == "unsat"

    def same_function(old_net, new_net):
        if leaves(old, old_sig, old_key, old_net) != leaves(new, new_sig, new_key, new_net):
            return False
        for _ in range(8):
            leaf_values.clear()
            if evaluate(old, old_sig, old_key, old_net, {}) != evaluate(new, new_sig, new_key, new_net, {}):
                return False
        return proved_equal(old_net, new_net)

    anchors = [(old_registers[r], new_registers[r]) for r in kept_registers]
    anchors += [(n, n) for n, (c, _) in new.instances.items()
                if n in old.instances and (ANCHOR_CELL.match(c) or n in rtl_cells)]
    rewires = []
    for routed_name, new_name in anchors:
        cell, pins = new.instances[new_name]
        old_pins = old.instances[routed_name][1]
        for pin, net in sorted(pins.items()):
            if is_output(cell, pin):
                continue
            if pin in old_pins and old_key.get(old_pins[pin]) == new_key[net]:
                continue
            if not (changed(new_name) or touches(net)):
                continue
            if pin in old_pins and same_function(old_pins[pin], net):
                continue
            if routed_name not in routed.instances or routed_name not in places:
                raise SystemExit(f"anchor {routed_name} is not in the routed layout")
            rewires.append((routed_name, pin, new_key[net], places[routed_name]))

    # ------------------------------------------------------------------------
    # New logic
    # ------------------------------------------------------------------------

    # Every key that a rewired or added pin needs and the layout lacks gets
    # one cell of the new netlist, with its inputs in turn.
    new_nets = {}
    new_cells = {}
    needed = [key for _, _, key, _ in rewires]
    register_keys = {}
    for register in added_registers:
        cell, pins = new.instances[new_registers[register]]
        register_keys[register] = new_key[pins["Q"]]
        new_nets[new_key[pins["Q"]]] = f"{args.prefix}_reg_{register}"
        needed += [new_key[net] for pin, net in pins.items() if not is_output(cell, pin)]
    while needed:
        key = needed.pop()
        if key in new_nets or available(key):
            continue
        if key not in new_driver:
            described = next(k for k, v in shared.table.items() if v == key)
            raise SystemExit(f"no cell of the new netlist drives key {key}: {described}")
        name, pin = new_driver[key]
        cell, pins = new.instances[name]
        if new_sig.anchor(name, cell) and not TIE.match(cell):
            raise SystemExit(f"anchor {name} would have to be added")
        new_cells[key] = name
        new_nets[key] = f"{args.prefix}_net{len(new_nets)}"
        needed += [new_key[n] for p, n in pins.items() if not is_output(cell, p)]

    # Places: added registers beside the kept registers of their module, and
    # each new cell at the mean of the cells it reads and of those it feeds.
    # An input that the layout has counts at its nearest routed net.
    register_place = {}
    register_neighbour = {}
    for register in added_registers:
        module = register.rsplit(".", 1)[0]
        siblings = [old_registers[r] for r in kept_registers
                    if r.rsplit(".", 1)[0] == module and old_registers[r] in places]
        if not siblings:
            raise SystemExit(f"register {register} has no kept register in its module")
        centre = mean([places[s] for s in siblings])
        clock_net = new.instances[new_registers[register]][1]["CLK"]
        same_clock = [s for s in siblings if new.instances[new_registers[register_of[s]]][1].get("CLK") == clock_net]
        scanned = [s for s in same_clock if routed.instances[s][0].startswith("sg13g2_sdf")]
        neighbour = min(scanned or same_clock or siblings,
                        key=lambda s: abs(places[s][0] - centre[0]) + abs(places[s][1] - centre[1]))
        register_place[register] = places[neighbour]
        register_neighbour[register] = neighbour

    consumers = defaultdict(list)
    for routed_name, pin, key, place in rewires:
        consumers[key].append(("place", place))
    for register in added_registers:
        cell, pins = new.instances[new_registers[register]]
        for pin, net in pins.items():
            if not is_output(cell, pin):
                consumers[new_key[net]].append(("place", register_place[register]))
    for key, name in new_cells.items():
        cell, pins = new.instances[name]
        for pin, net in pins.items():
            if not is_output(cell, pin) and new_key[net] in new_cells:
                consumers[new_key[net]].append(("cell", key))

    def nearest_place(key, place):
        found = candidates(key, False)
        return min((p for _, p in found), key=lambda p: abs(p[0] - place[0]) + abs(p[1] - place[1]))

    cell_place = {register_keys[r]: register_place[r] for r in added_registers}
    for _ in range(40):
        for key, name in new_cells.items():
            cell, pins = new.instances[name]
            local = [cell_place[item] if kind == "cell" else item
                     for kind, item in consumers[key] if kind == "place" or item in cell_place]
            guess = mean(local) if local else None
            for pin, net in pins.items():
                if is_output(cell, pin):
                    continue
                if new_key[net] in cell_place:
                    local.append(cell_place[new_key[net]])
                elif guess and available(new_key[net]):
                    local.append(nearest_place(new_key[net], guess))
            if local:
                cell_place[key] = mean(local)
    for key, name in new_cells.items():
        if key not in cell_place:
            raise SystemExit(f"no place found for new cell {name}")

    # A routed net takes a new load where it stays within the cells' fanout
    # limit, the nearest such net first.
    added_loads = defaultdict(int)

    def load_count(net):
        return len(routed_sig.loads.get(net, [])) + added_loads[net]

    def nearest(found, place):
        def distance(item):
            return abs(item[1][0] - place[0]) + abs(item[1][1] - place[1])
        free = [item for item in found if load_count(item[0]) < MAX_FANOUT]
        net = min(free or found, key=distance)[0]
        added_loads[net] += 1
        return net

    def source(key, place):
        if key in new_nets:
            return new_nets[key]
        found = candidates(key, False)
        if not found:
            raise SystemExit(f"no routed net carries key {key}")
        return nearest(found, place)

    # A clock pin takes the leaf of the clock tree that drives a kept register
    # on the same clock net of the patched synthesis, since the tree's
    # inverters leave no structural match for its leaves.
    def clock_source(new_clock_net, place):
        found = []
        for register in kept_registers:
            new_name = new_registers[register]
            if new.instances[new_name][1].get("CLK") != new_clock_net:
                continue
            routed_name = old_registers[register]
            old_clock = old.instances[routed_name][1].get("CLK")
            if old_clock is None or old_key.get(old_clock) != new_key[new_clock_net]:
                continue
            net = routed.instances[routed_name][1].get("CLK")
            if net and routed_name in places:
                found.append((net, places[routed_name]))
        if not found:
            raise SystemExit(f"no kept register is clocked by {new_clock_net}")
        return nearest(found, place)

    # An added register shares the leaf of the kept register beside it. A full
    # leaf gets a twin: a copy of its driver on the same input, beside the
    # new register, so that both reach the same clock arrival.
    def added_clock(name, register, place):
        neighbour = register_neighbour[register]
        leaf = routed.instances[neighbour][1]["CLK"]
        if load_count(leaf) < MAX_FANOUT:
            added_loads[leaf] += 1
            return [f"eco_connect {tcl(name)} CLK {tcl(leaf)}"]
        driver, driver_pin = routed_sig.driver[leaf]
        cell, pins = routed.instances[driver]
        inputs = [(p, n) for p, n in pins.items() if not is_output(cell, p)]
        if len(inputs) != 1:
            raise SystemExit(f"the leaf {leaf} of {neighbour} is not driven by a buffer or inverter")
        twin = f"{args.prefix}_clock_{register}"
        twin_net = f"{args.prefix}_clock_net_{register}"
        added_loads[inputs[0][1]] += 1
        return [f"eco_add_net {tcl(twin_net)}",
                f"eco_add_cell {tcl(twin)} {cell} {place[0]} {place[1]}",
                f"eco_connect {tcl(twin)} {inputs[0][0]} {tcl(inputs[0][1])}",
                f"eco_connect {tcl(twin)} {driver_pin} {tcl(twin_net)}",
                f"eco_connect {tcl(name)} CLK {tcl(twin_net)}"]

    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------

    made = [f"eco_add_net {tcl(net)}" for net in new_nets.values()]

    # A kept register that the patch renames takes the new synthesis's name
    # once every edit is made, so that sign-off pairs it with its RTL register
    renames_done = []
    for register in kept_registers:
        routed_name = old_registers[register]
        if register_name(routed_name) != register:
            renames_done.append(f"eco_rename {tcl(routed_name)} {tcl(new_registers[register])}")
            report.append(f"  renamed {routed_name} to {new_registers[register]}")

    for key, name in new_cells.items():
        cell, pins = new.instances[name]
        x, y = cell_place[key]
        instance = f"{args.prefix}_{name}"
        edits.append(f"eco_add_cell {tcl(instance)} {cell} {x} {y}")
        for pin, net in sorted(pins.items()):
            if is_output(cell, pin):
                if new_key[net] == key:
                    edits.append(f"eco_connect {tcl(instance)} {pin} {tcl(new_nets[key])}")
            else:
                edits.append(f"eco_connect {tcl(instance)} {pin} {tcl(source(new_key[net], (x, y)))}")
    report.append(f"new logic cells {len(new_cells)}")
    for key, name in new_cells.items():
        report.append(f"  new cell {args.prefix}_{name} {new.instances[name][0]}")

    for routed_name, pin, key, place in rewires:
        if pin == "CLK":
            clock_net = new.instances[new_registers[register_of[routed_name]]][1]["CLK"]
            edits.append(f"eco_connect {tcl(routed_name)} {pin} {tcl(clock_source(clock_net, place))}")
        else:
            edits.append(f"eco_connect {tcl(routed_name)} {pin} {tcl(source(key, place))}")
        report.append(f"  rewired {routed_name}/{pin}")
    report.append(f"rewired pins {len(rewires)}")

    # Added registers become scan flops behind the nearest kept scan flop of
    # their module, where the module has one
    for register in added_registers:
        name = new_registers[register]
        cell, pins = new.instances[name]
        x, y = register_place[register]
        module = register.rsplit(".", 1)[0]
        neighbour = register_neighbour[register]
        scan_parent = neighbour if routed.instances[neighbour][0].startswith("sg13g2_sdf") else None
        master = cell.replace("sg13g2_df", "sg13g2_sdf") if scan_parent else cell
        edits.append(f"eco_add_cell {tcl(name)} {master} {x} {y}")
        for pin, net in sorted(pins.items()):
            if is_output(cell, pin):
                edits.append(f"eco_connect {tcl(name)} {pin} {tcl(new_nets[new_key[net]])}")
            else:
                if pin == "CLK":
                    edits.extend(added_clock(name, register, (x, y)))
                else:
                    edits.append(f"eco_connect {tcl(name)} {pin} {tcl(source(new_key[net], (x, y)))}")
        if scan_parent:
            edits.append(f"eco_stitch {tcl(scan_parent)} {tcl(name)}")
            report.append(f"  {register}: {master}, stitched behind {scan_parent}")
        else:
            report.append(f"  {register}: {master}, on no chain, as the rest of its module")

    with open(args.out, "w") as file:
        file.write("# Generated by scripts/eco_patch.py from the old and new synthesis; not edited.\n")
        file.write("\n".join(made + edits + renames_done) + "\n")
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


class SharedKeys:
    """Maps the interned keys of several netlists onto one table."""

    def __init__(self, *signatures):
        self.table = {}
        self.tables = [self.build(item) for item in signatures]

    def build(self, signatures):
        reverse = {number: key for key, number in signatures.ids.items()}
        cache = {}

        def convert(number):
            if number in cache:
                return cache[number]
            key = reverse[number]
            if key[0] == "B":
                result = convert(key[1])
            elif key[0] == "G":
                result = self.table.setdefault(
                    key[:3] + tuple((pin, convert(child)) for pin, child in key[3:]), len(self.table))
            else:
                result = self.table.setdefault(key, len(self.table))
            cache[number] = result
            return result

        for number in sorted(reverse):
            convert(number)
        return cache


if __name__ == "__main__":
    sys.exit(main())
