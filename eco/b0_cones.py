#!/usr/bin/env python3
# ==============================================================================
# b0_cones.py    Cone comparison and spare patch for the B0 revision
# ==============================================================================
"""Compares the A0 final netlist with the resynthesized B0 netlist and derives
the functional patch that the spare cells implement.

Both netlists are simulated on random register states, ports and macro
outputs, keyed by name, so that a net of either netlist is known by the
function it carries. Endpoints (register inputs, macro inputs, outputs) whose
functions differ are the changed cones. A0 nets are then given the functions
of new B0 nets, one at a time, until every endpoint agrees; the B0 logic behind
each such net, down to functions that A0 already carries, is the patch.

Steps:
  compare   cones, rectification points and the patch as Verilog for Yosys
  plan      the Yosys mapping of the patch, checked against B0, as a plan for
            flow/b0_eco.tcl
  check     a netlist written after the ECO against B0, on fresh patterns
"""

import argparse
import fnmatch
import heapq
import json
import re
import subprocess
import sys
import zlib
from collections import defaultdict

import numpy as np

WORDS = 256   # 16,384 patterns
# Yosys gate -> spare gate kind, with spare pins in the order of the Yosys ports
SPARE_TYPES = {
    "NOT": ("INV", ["A"], "A"),
    "NAND": ("NAND2", ["A", "B"], "AB"),
    "NOR": ("NOR2", ["A", "B"], "AB"),
    "XOR": ("XOR2", ["A", "B"], "AB"),
    "AOI3": ("AOI21", ["A1", "A2", "B"], "ABC"),
    "OAI3": ("OAI21", ["A1", "A2", "B"], "ABC"),
    "AOI4": ("AOI22", ["A1", "A2", "B1", "B2"], "ABCD"),
    "OAI4": ("OAI22", ["A1", "A2", "B1", "B2"], "ABCD"),
}


def fail(message):
    sys.exit(f"b0_cones: {message}")


# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------

def read_liberty(paths):
    """Cell name -> {'outputs': {pin: function}, 'sequential': bool}."""
    cells = {}
    pattern = r"^\s*(cell|pin|function|ff|latch|statetable|clock_gating_integrated_cell)\b"
    for path in paths:
        text = subprocess.run(["grep", "-E", pattern, path], capture_output=True, text=True).stdout
        cell = pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {"outputs": {}, "sequential": False})
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin:
                cells[cell]["outputs"][pin] = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                cells[cell]["sequential"] = True
    return cells


def read_macro_pins(paths):
    """Macro name -> {pin: direction} from LEF."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                macros[macro][pin] = words[1].upper()
    return macros


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    # Tie cells give a constant, which must still be a whole signature.
    expression = re.sub(r"\b0\b", "_zero", re.sub(r"\b1\b", "~_zero", expression))
    return names, compile(expression, text, "eval")


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", number))
        elif other:
            tokens.append(("op", other))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
    else:
        size, rest = text.split("'")
        base, digits = rest[0].lower(), rest[1:].replace("_", "")
        width = int(size)
        value = int(digits.replace("x", "0").replace("z", "0"), {"b": 2, "h": 16, "d": 10}[base])
    return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # names in order
        self.directions = {}       # name -> input/output
        self.ranges = {}           # name -> (msb, lsb)
        self.instances = []        # (type, name, {pin: [bits]})
        self.assigns = []          # ([lhs bits], [rhs bits])

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_verilog(path):
    tokens = tokenize(open(path).read())
    modules = {}
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("eof", "")

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token[1] != expected:
            fail(f"{path}: expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def expression(module):
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if kind == "num":
            take()
            return constant_bits(value)
        take()
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    while position < len(tokens):
        kind, value = take()
        if value != "module":
            continue
        module = Module(take()[1])
        modules[module.name] = module
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                kind, value = take()
                if kind == "id":
                    module.ports.append(value)
            take(")")
        take(";")
        while peek()[1] != "endmodule":
            kind, value = take()
            if value in ("input", "output", "inout", "wire", "reg"):
                span = None
                if peek()[1] == "[":
                    take("[")
                    msb = int(take()[1])
                    take(":")
                    lsb = int(take()[1])
                    take("]")
                    span = (msb, lsb)
                while True:
                    name = take()[1]
                    if span:
                        module.ranges[name] = span
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif value == "assign":
                lhs = expression(module)
                take("=")
                rhs = expression(module)
                take(";")
                module.assigns.append((lhs, rhs))
            elif kind == "id":
                cell, name = value, take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = expression(module) if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
    return modules


# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------

class Netlist:
    """A flat netlist: nets by name, cells with pins on nets."""

    def __init__(self, label):
        self.label = label
        self.cells = {}        # name -> (type, {pin: net})
        self.inputs = []       # input port bits
        self.outputs = []      # output port bits
        self.alias = {}

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and ports win, so that they keep their names.
        keep = {"1'b0", "1'b1"} | set(self.inputs) | set(self.outputs)
        if second in keep and first not in keep:
            first, second = second, first
        self.alias[second] = first


def flatten(modules, top_name, library, macros):
    top = modules.get(top_name) or fail(f"no module {top_name}")
    netlist = Netlist(top_name)
    for port in top.ports:
        bits = top.bits(port)
        (netlist.inputs if top.directions.get(port) == "input" else netlist.outputs).extend(bits)
    pending = []

    def walk(module, prefix, binding):
        def net_of(bit):
            if bit in ("1'b0", "1'b1"):
                return bit
            if bit in binding:
                return binding[bit]
            return prefix + bit

        for lhs, rhs in module.assigns:
            for left, right in zip(reversed(lhs), reversed(rhs)):
                pending.append((net_of(left), net_of(right)))
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                child_binding = {}
                for pin, bits in pins.items():
                    for formal, actual in zip(reversed(child.bits(pin)), reversed(bits)):
                        child_binding[formal] = net_of(actual)
                walk(child, f"{prefix}{name}/", child_binding)
                continue
            if cell not in library and cell not in macros:
                if re.match(r"(DECAP|FILLER|TAPCELL)", cell):
                    continue
                fail(f"{netlist.label}: no view of {cell}")
            flat_pins = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and cell in library:
                    flat_pins[pin] = net_of(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        flat_pins[f"{pin}[{index}]" if len(bits) > 1 else pin] = net_of(bit)
            netlist.cells[prefix + name] = (cell, flat_pins)

    walk(top, "", {})
    for first, second in pending:
        netlist.join(first, second)
    for name, (cell, pins) in netlist.cells.items():
        for pin in pins:
            pins[pin] = netlist.find(pins[pin])
    netlist.inputs = [netlist.find(bit) for bit in netlist.inputs]
    netlist.input_set = set(netlist.inputs)
    netlist.outputs_driven = [(bit, netlist.find(bit)) for bit in netlist.outputs]
    return netlist


def register_name(instance):
    return re.sub(r"\$_.*$", "", instance)


class Model:
    """Simulation view of a flat netlist."""

    def __init__(self, netlist, library, macros):
        self.netlist = netlist
        self.library = library
        self.driver = {}          # net -> (cell, pin)
        self.loads = defaultdict(list)
        self.gates = []           # combinational (name, type, output pin, output net, inputs)
        self.registers = {}       # register name -> (instance, type, D net, QN net or Q net, inverted)
        self.sources = {}         # free variable name -> (net, inverted)
        self.endpoints = {}       # endpoint name -> net
        for bit in netlist.inputs:
            self.sources[f"port:{bit}"] = (bit, False)
        for port, net in netlist.outputs_driven:
            self.endpoints[f"port:{port}"] = net
        for name, (cell, pins) in netlist.cells.items():
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
            if cell in macros:
                for pin, net in pins.items():
                    if macros[cell].get(pin) == "OUTPUT" or macros[cell].get(re.sub(r"\[\d+\]$", "", pin)) == "OUTPUT":
                        self.sources[f"macro:{name}/{pin}"] = (net, False)
                        self.driver[net] = (name, pin)
                    else:
                        self.endpoints[f"macro:{name}/{pin}"] = net
                continue
            view = library[cell]
            if view["sequential"]:
                if cell.startswith("ICG"):
                    for pin in ("ENA", "SE"):
                        if pin in pins:
                            self.endpoints[f"gate:{name}/{pin}"] = pins[pin]
                    if "GCLK" in pins:
                        self.sources[f"gclk:{name}"] = (pins["GCLK"], False)
                        self.driver[pins["GCLK"]] = (name, "GCLK")
                    continue
                output = "QN" if "QN" in pins else "Q"
                register = register_name(name)
                self.registers[register] = (name, cell, pins.get("D"), pins.get(output), output == "QN")
                self.endpoints[f"reg:{register}"] = pins.get("D")
                if pins.get(output):
                    self.sources[f"reg:{register}"] = (pins[output], output == "QN")
                    self.driver[pins[output]] = (name, output)
                continue
            for pin, function in view["outputs"].items():
                if pin not in pins or pins[pin] is None:
                    continue
                names, code = compile_function(function)
                inputs = [pins.get(input_pin) for input_pin in names]
                self.gates.append((name, cell, pin, pins[pin], names, code, inputs))
                self.driver[pins[pin]] = (name, pin)
        self.order_gates()

    def order_gates(self):
        produced = {gate[3]: index for index, gate in enumerate(self.gates)}
        waiting = [0] * len(self.gates)
        users = defaultdict(list)
        for index, gate in enumerate(self.gates):
            for net in set(gate[6]):
                if net in produced:
                    waiting[index] += 1
                    users[produced[net]].append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users[index]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            stuck = [self.gates[index][0] for index, count in enumerate(waiting) if count][:5]
            fail(f"{self.netlist.label}: combinational loop through {', '.join(stuck)}")
        self.gates = [self.gates[index] for index in order]
        self.users = defaultdict(list)
        for index, gate in enumerate(self.gates):
            for net in set(gate[6]):
                self.users[net].append(index)

    def resimulate(self, base, forced):
        """Values that differ from 'base' when nets are forced, over their fan-out only."""
        changed = dict(forced)
        pending = sorted({index for net in forced for index in self.users.get(net, [])})
        heapq.heapify(pending)
        queued = set(pending)
        zero = base["1'b0"]
        while pending:
            index = heapq.heappop(pending)
            name, cell, pin, net, names, code, inputs = self.gates[index]
            if net in forced:
                continue
            scope = {input_name: changed.get(input_net, base.get(input_net, zero)) if input_net else zero
                     for input_name, input_net in zip(names, inputs)}
            scope["_zero"] = zero
            value = eval(code, {}, scope)
            if np.array_equal(value, base.get(net, zero)):
                continue
            changed[net] = value
            for user in self.users.get(net, []):
                if user not in queued:
                    queued.add(user)
                    heapq.heappush(pending, user)
        return changed

    def simulate(self, seed, forced=None, overrides=None):
        """Net -> signature. 'overrides' gives source values by variable name,
        'forced' gives net values that replace their drivers."""
        values = {"1'b0": np.zeros(WORDS, np.uint64), "1'b1": np.full(WORDS, ~np.uint64(0))}
        for variable, (net, inverted) in self.sources.items():
            value = overrides.get(variable) if overrides and variable in overrides else random_value(seed, variable)
            values[net] = ~value if inverted else value
        forced = forced or {}
        values.update(forced)
        zero = values["1'b0"]
        for name, cell, pin, net, names, code, inputs in self.gates:
            if net in forced:
                continue
            scope = {input_name: values.get(input_net, zero) if input_net else zero
                     for input_name, input_net in zip(names, inputs)}
            scope["_zero"] = zero
            values[net] = eval(code, {}, scope)
        return values


def random_value(seed, variable):
    generator = np.random.default_rng([seed, zlib.crc32(variable.encode())])
    return generator.integers(0, 2**64, WORDS, dtype=np.uint64, endpoint=False)


def key(value):
    return value.tobytes()


# ------------------------------------------------------------------------------
# Register correspondence
# ------------------------------------------------------------------------------

def match_unnamed(first, second, seed):
    """Registers that synthesis left unnamed (_123_) are matched by the
    function of their inputs, a few rounds, as they may feed one another."""
    renamed = {}
    for _ in range(4):
        overrides = {f"reg:{new}": random_value(seed, f"reg:{old}") for old, new in renamed.items()}
        first_values = first.simulate(seed)
        second_values = second.simulate(seed, overrides=overrides)
        first_unnamed = {key(first_values.get(first.registers[name][2], first_values["1'b0"])): name
                         for name in first.registers if re.fullmatch(r"_\d+_", name)}
        changed = False
        for name in second.registers:
            if not re.fullmatch(r"_\d+_", name) or name in renamed.values():
                continue
            signature = key(second_values.get(second.registers[name][2], second_values["1'b0"]))
            if signature in first_unnamed and first_unnamed[signature] not in renamed:
                renamed[first_unnamed[signature]] = name
                changed = True
        if not changed:
            break
    return renamed


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def fan_in(model, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        driver = model.driver.get(net)
        if driver and driver[0] in model.netlist.cells:
            cell = model.netlist.cells[driver[0]][0]
            if cell in model.library and not model.library[cell]["sequential"]:
                stack.extend(net for pin, net in model.netlist.cells[driver[0]][1].items() if pin != driver[1])
    return seen


def fan_out(model, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in model.loads.get(net, []):
            cell, pins = model.netlist.cells[name]
            if cell in model.library and not model.library[cell]["sequential"]:
                stack.extend(out for out_pin, out in pins.items() if out_pin in model.library[cell]["outputs"])
    return seen


def reaching(model, endpoints):
    """Net -> set of endpoint names that it reaches combinationally."""
    reach = defaultdict(set)
    for endpoint, net in endpoints.items():
        for found in fan_in(model, [net]):
            reach[found].add(endpoint)
    return reach


def compare(arguments):
    library = read_liberty(arguments.liberty)
    macros = read_macro_pins(arguments.macro_lef)
    first = Model(flatten(parse_verilog(arguments.a0), arguments.top, library, macros), library, macros)
    second = Model(flatten(parse_verilog(arguments.b0), arguments.top, library, macros), library, macros)
    seed = arguments.seed

    renamed = match_unnamed(first, second, seed)
    overrides = {f"reg:{new}": random_value(seed, f"reg:{old}") for old, new in renamed.items()}
    first_values = first.simulate(seed)
    second_values = second.simulate(seed, overrides=overrides)
    zero = first_values["1'b0"]

    def endpoint_name(name):
        for old, new in renamed.items():
            if name == f"reg:{new}":
                return f"reg:{old}"
        return name

    second_endpoints = {endpoint_name(name): net for name, net in second.endpoints.items()}
    new_registers = sorted(name for name in second_endpoints if name.startswith("reg:") and name not in first.endpoints)
    gone_registers = sorted(name for name in first.endpoints if name.startswith("reg:") and name not in second_endpoints
                            and not name.startswith("reg:spare_"))
    if gone_registers:
        fail(f"registers of A0 missing in B0: {', '.join(gone_registers[:10])}")
    inserted = [name for name in first.endpoints
                if name.startswith("port:") and any(fnmatch.fnmatchcase(name[5:], pattern) for pattern in arguments.inserted)]
    common = sorted(set(first.endpoints) & set(second_endpoints) - set(inserted))
    changed = [name for name in common
               if key(first_values.get(first.endpoints[name], zero)) != key(second_values.get(second_endpoints[name], zero))]

    report = open(arguments.report, "w")
    print(f"# Cone comparison, A0 {arguments.a0} against B0 {arguments.b0}", file=report)
    print(f"# {WORDS * 64} random patterns, seed {seed}", file=report)
    print(f"endpoints compared {len(common)}", file=report)
    print(f"unnamed registers matched by function {len(renamed)}", file=report)
    for name in new_registers:
        print(f"new      {name}", file=report)
    for name in changed:
        print(f"changed  {name}", file=report)
    print(f"b0_cones: {len(new_registers)} new registers, {len(changed)} changed endpoints")
    if not changed and not new_registers:
        fail("A0 and B0 agree on every endpoint, so there is nothing to patch")

    # Functions of each side, in both polarities
    first_by_signature = defaultdict(list)
    for net, value in first_values.items():
        if net in first.driver or net in first.netlist.input_set:
            first_by_signature[key(value)].append(net)
    second_signatures = set()
    for net, value in second_values.items():
        second_signatures.add(key(value))
        second_signatures.add(key(~value))

    # Rectification: A0 nets that lose their function take that of a new B0 net.
    changed_first = {name: first.endpoints[name] for name in changed}
    changed_second = {name: second_endpoints[name] for name in changed}
    first_reach = reaching(first, changed_first)
    second_reach = reaching(second, changed_second)
    dead = [net for net in first_reach if net in first.driver and net not in first.netlist.input_set
            and first.driver[net][0] in first.netlist.cells
            and key(first_values[net]) not in second_signatures]
    fresh = defaultdict(list)
    for net, reach in second_reach.items():
        value = second_values.get(net)
        if value is None or key(value) in first_by_signature or key(~value) in first_by_signature:
            continue
        fresh[frozenset(reach)].append(net)

    def mismatches(overlay):
        return {name for name in changed
                if key(overlay.get(first.endpoints[name], first_values.get(first.endpoints[name], zero)))
                != key(second_values.get(second_endpoints[name], zero))}

    print(f"b0_cones: {len(dead)} A0 nets lose their function, {sum(len(v) for v in fresh.values())} B0 nets are new")

    def cone_size(net):
        """B0 gates behind a net down to functions that A0 carries."""
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            value = second_values.get(net)
            if net in seen or value is None:
                continue
            seen.add(net)
            if key(value) in first_by_signature or key(~value) in first_by_signature:
                continue
            driver = second.driver.get(net)
            if driver and driver[0] in second.netlist.cells:
                cell, pins = second.netlist.cells[driver[0]]
                if cell in library and not library[cell]["sequential"]:
                    stack.extend(other for pin, other in pins.items() if pin != driver[1])
        return sum(1 for net in seen if not (key(second_values[net]) in first_by_signature
                                             or key(~second_values[net]) in first_by_signature))

    # Of the pairs that mend the most endpoints, the one whose B0 logic is
    # smallest is taken, an A0 net named by --prefer before any other. Ties
    # go to the first name, so that the plan does not follow string hashing.
    def preferred(net):
        return any(fnmatch.fnmatchcase(net, pattern) for pattern in arguments.prefer)

    forced = {}
    remaining = set(changed)
    targets = []
    for _ in range(64):
        if not remaining:
            break
        best = None
        for net in sorted(dead, key=lambda net: (-len(first_reach[net]), net)):
            if net in forced:
                continue
            reach = frozenset(first_reach[net]) & remaining
            if not reach:
                continue
            for candidate in sorted(set(fresh.get(frozenset(first_reach[net]), []) + fresh.get(reach, []))):
                trial = dict(forced)
                trial[net] = second_values[candidate]
                left = mismatches(first.resimulate(first_values, trial))
                fixed = len(remaining) - len(left)
                if fixed <= 0:
                    continue
                score = (preferred(net), fixed, -cone_size(candidate))
                if best is None or score > best[0]:
                    best = (score, net, candidate, left)
        if best is None:
            fail(f"no A0 net takes a B0 function that mends {sorted(remaining)[:5]}")
        score, net, candidate, left = best
        forced[net] = second_values[candidate]
        targets.append((net, candidate))
        remaining = left
        print(f"b0_cones: {net} takes the function of B0 {candidate} ({-score[2]} gates), {len(left)} endpoints left")

    # Nets behind a rectified net may feed a new register, never a rectified net.
    patched_values = first.simulate(seed, forced=forced)
    behind = fan_out(first, forced)
    available = {"target": defaultdict(list), "flop": defaultdict(list)}
    for net, value in patched_values.items():
        if net not in first.driver and net not in first.netlist.input_set:
            continue
        driver = first.driver.get(net)
        if driver and driver[0] in first.netlist.cells and first.netlist.cells[driver[0]][0].startswith("TIE"):
            continue
        if net not in forced:
            available["flop"][key(value)].append(net)
            if net not in behind:
                available["target"][key(value)].append(net)
    new_register_names = {name[4:] for name in new_registers}

    # Patch: the B0 logic of each target and new register, down to A0 functions.
    inputs = {}
    input_names = {}
    identifiers = {}
    expressions = {}
    lines = []
    copied = set()

    def identifier(net):
        if net not in identifiers:
            identifiers[net] = f"n{len(identifiers)}"
        return identifiers[net]

    def source(kind, name, inverted):
        if (kind, name) not in input_names:
            input_names[(kind, name)] = f"{'qn' if kind == 'flop' else 'in'}_{len(inputs)}"
            inputs[input_names[(kind, name)]] = (kind, name)
        return ("~" if inverted else "") + input_names[(kind, name)]

    def expand(root, context):
        stack = [root]
        while stack:
            net = stack.pop()
            if net in expressions or net in ("1'b0", "1'b1"):
                continue
            driver = second.driver.get(net)
            if driver and driver[0] in second.netlist.cells and register_name(driver[0]) in new_register_names:
                expressions[net] = source("flop", register_name(driver[0]), driver[1] == "Q")
                continue
            value = second_values.get(net)
            candidates = []
            if value is not None:
                candidates = [(other, False) for other in available[context].get(key(value), [])] \
                    + [(other, True) for other in available[context].get(key(~value), [])]
            if candidates:
                expressions[net] = source("a0", *choose(candidates, first))
                continue
            if not driver or driver[0] not in second.netlist.cells:
                fail(f"B0 net {net} has no driver and no A0 twin")
            cell, pins = second.netlist.cells[driver[0]]
            if cell not in library or library[cell]["sequential"]:
                fail(f"B0 net {net} comes from {driver[0]} ({cell}), which A0 lacks")
            copied.add(driver[0])
            function = library[cell]["outputs"][driver[1]]
            expressions[net] = ""
            for pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function):
                stack.append(pins[pin])
            lines.append((net, cell, function, pins))

    outputs = []
    for index, (net, candidate) in enumerate(targets):
        expand(candidate, "target")
        outputs.append((f"out_{index}", "target", net, candidate))
    for index, name in enumerate(new_registers):
        register = name[4:]
        expand(second.registers[register][2], "flop")
        outputs.append((f"d_{index}", "flop", register, second.registers[register][2]))

    def term(net):
        if net in ("1'b0", "1'b1"):
            return net
        return expressions[net] or identifier(net)

    module = ["// Generated by eco/b0_cones.py compare: the B0 patch before mapping", "module b0_patch ("]
    ports = [f"  input  {name}" for name in inputs] + [f"  output {name}" for name, *_ in outputs]
    module.append(",\n".join(ports))
    module.append(");")
    for net, *_ in lines:
        module.append(f"  wire {identifier(net)};")
    for net, cell, function, pins in lines:
        text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: term(pins[match.group(0)]), function)
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        module.append(f"  assign {identifier(net)} = {text};  // {cell}")
    for name, kind, _, net in outputs:
        module.append(f"  assign {name} = {term(net)};")
    module.append("endmodule")
    open(arguments.patch, "w").write("\n".join(module) + "\n")

    state = {
        "a0": arguments.a0, "b0": arguments.b0, "seed": seed, "top": arguments.top,
        "liberty": arguments.liberty, "macro_lef": arguments.macro_lef,
        "renamed": renamed, "changed": changed, "new_registers": [name[4:] for name in new_registers],
        "inputs": inputs, "outputs": outputs, "copied_gates": len(copied),
    }
    json.dump(state, open(arguments.state, "w"), indent=1)
    print(f"targets {len(targets)}", file=report)
    for net, candidate in targets:
        print(f"target   {net} <- B0 {candidate}", file=report)
    print(f"B0 gates copied into the patch {len(copied)}", file=report)
    report.close()
    print(f"b0_cones: {len(targets)} rectified nets, {len(copied)} B0 gates in the patch, {len(inputs)} inputs")


def choose(candidates, model):
    """Of A0 nets that carry one function in either polarity, the one nearest
    its source: the fewest buffers, inverters and repair cells behind it, so
    that the patch reads a request register's own output rather than the
    buffer and inverter after it (155 ps at SS on run 029's A0). The true
    polarity wins a tie. Returns the net and whether it is inverted."""
    def depth(net):
        steps = 0
        while steps < 20:
            driver = model.driver.get(net)
            if not driver or driver[0] not in model.netlist.cells:
                return steps
            cell, pins = model.netlist.cells[driver[0]]
            if not re.match(r"(BUF|HB|INV)", cell):
                return steps
            net = pins.get("A")
            steps += 1
        return steps
    return sorted(candidates, key=lambda item: (depth(item[0]), item[1], len(item[0]), item[0]))[0]


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

def plan(arguments):
    state = json.load(open(arguments.state))
    mapped = json.load(open(arguments.mapped))
    module = mapped["modules"]["b0_patch"]
    port_bits = {}
    for name, port in module["ports"].items():
        port_bits[port["bits"][0]] = name
    bit_net = {}

    def net_of(bit):
        if bit in ("0", "1"):
            return f"const:{bit}"
        if bit in port_bits and port_bits[bit] in state["inputs"]:
            kind, name = state["inputs"][port_bits[bit]]
            return f"{kind}:{name}"
        if bit not in bit_net:
            bit_net[bit] = f"new:{len(bit_net)}"
        return bit_net[bit]

    gates = []
    for name, cell in module["cells"].items():
        kind = cell["type"].strip("$_")
        if kind not in SPARE_TYPES:
            fail(f"the mapped patch holds {cell['type']}, which no spare gate does")
        spare, pins, order = SPARE_TYPES[kind]
        connections = {pin: net_of(cell["connections"][port][0]) for pin, port in zip(pins, order)}
        gates.append((spare, net_of(cell["connections"]["Y"][0]), connections))

    # Outputs, each a gate's net or else a bare input or constant
    plan_lines = ["# Generated by eco/b0_cones.py plan: spare patch of the B0 revision",
                  "# gate KIND OUTPUT PIN=NET ..., target A0_NET NET, flop REGISTER D_NET, nets as kind:name"]
    extra = []
    for name, kind, what, _ in state["outputs"]:
        bit = module["ports"][name]["bits"][0]
        net = net_of(bit)
        if net.startswith("a0:") or net.startswith("flop:") or net.startswith("const:"):
            # A bare connection keeps the patch's drive through two inverters.
            middle = f"new:{len(bit_net) + len(extra)}"
            extra.append(("INV", middle, {"A": net}))
            net = f"new:{len(bit_net) + len(extra)}"
            extra.append(("INV", net, {"A": middle}))
        plan_lines.append(f"{'target' if kind == 'target' else 'flop'} {what} {net}")
    for spare, output, connections in gates + extra:
        pins = " ".join(f"{pin}={net}" for pin, net in connections.items())
        plan_lines.append(f"gate {spare} {output} {pins}")
    open(arguments.plan, "w").write("\n".join(plan_lines) + "\n")
    counts = defaultdict(int)
    for spare, _, _ in gates + extra:
        counts[spare] += 1
    summary = ", ".join(f"{count} {spare}" for spare, count in sorted(counts.items()))
    print(f"b0_cones: plan of {len(gates) + len(extra)} gates ({summary}) and {len(state['new_registers'])} flops")


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(arguments):
    state = json.load(open(arguments.state))
    library = read_liberty(state["liberty"])
    macros = read_macro_pins(state["macro_lef"])
    first = Model(flatten(parse_verilog(arguments.netlist), state["top"], library, macros), library, macros)
    second = Model(flatten(parse_verilog(state["b0"]), state["top"], library, macros), library, macros)
    seed = arguments.seed
    registers = dict(state["renamed"])
    # Record lines of flops: INSTANCE MASTER X Y flop REGISTER D_NET, and of
    # clones: INSTANCE MASTER X Y clone A0_REGISTER D_NET. A clone takes the
    # D net of an A0 register, so it starts from that register's state.
    clones = {}
    for line in open(arguments.record):
        words = line.split()
        if len(words) > 5 and not line.startswith("#") and words[4] == "flop":
            registers[words[0]] = words[5]
        if len(words) > 6 and not line.startswith("#") and words[4] == "clone":
            original = register_name(words[5].replace("\\", ""))
            if f"reg:{original}" not in first.sources:
                fail(f"clone {words[0]} names {original}, which the ECO netlist lacks")
            if first.registers.get(words[0], (None, None, None))[2] != first.registers[original][2]:
                fail(f"clone {words[0]} does not share the D net of {original}")
            clones[words[0]] = original
    overrides = {}
    for first_name, second_name in registers.items():
        overrides[f"reg:{second_name}"] = random_value(seed, f"reg:{first_name}")
    first_values = first.simulate(seed, overrides={f"reg:{clone}": random_value(seed, f"reg:{original}")
                                                   for clone, original in clones.items()})
    second_values = second.simulate(seed, overrides=overrides)
    zero = first_values["1'b0"]
    inverse = {f"reg:{second_name}": f"reg:{first_name}" for first_name, second_name in registers.items()}
    failures = []
    compared = 0
    for name, net in second.endpoints.items():
        if name.startswith("port:") and any(fnmatch.fnmatchcase(name[5:], pattern) for pattern in arguments.inserted):
            continue
        own = inverse.get(name, name)
        if own not in first.endpoints:
            failures.append(f"{name}: no endpoint in the ECO netlist")
            continue
        compared += 1
        if key(first_values.get(first.endpoints[own], zero)) != key(second_values.get(net, zero)):
            failures.append(f"{name} differs")
    print(f"b0_cones: {compared} endpoints compared on {WORDS * 64} fresh patterns, {len(failures)} differ; "
          f"{len(clones)} clones share their register's D net")
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("compare")
    step.add_argument("--a0", required=True, help="A0 final netlist")
    step.add_argument("--b0", required=True, help="B0 synthesized netlist")
    step.add_argument("--top", default="waggan_rake")
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--macro-lef", nargs="+", required=True)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--inserted", nargs="*", default=["scan_out*"], help="output ports that layout adds or rewires")
    step.add_argument("--prefer", nargs="*", default=[], help="A0 nets to rectify before others (patterns)")
    step.add_argument("--report", required=True)
    step.add_argument("--patch", required=True)
    step.add_argument("--state", required=True)
    step = steps.add_parser("plan")
    step.add_argument("--state", required=True)
    step.add_argument("--mapped", required=True)
    step.add_argument("--plan", required=True)
    step = steps.add_parser("check")
    step.add_argument("--state", required=True)
    step.add_argument("--netlist", required=True, help="netlist written after the ECO")
    step.add_argument("--record", required=True, help="spare record of flow/b0_eco.tcl")
    step.add_argument("--seed", type=int, default=7)
    step.add_argument("--inserted", nargs="*", default=["scan_out*"], help="output ports that layout adds or rewires")
    arguments = parser.parse_args()
    {"compare": compare, "plan": plan, "check": check}[arguments.step](arguments)


if __name__ == "__main__":
    main()
