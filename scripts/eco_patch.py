#!/usr/bin/env python3

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
# signatures with fewer ones or zeros than this are too weak to match
RARE = PATTERNS // 256


class Failure(Exception):
    pass


# pin directions, output functions and the kind of each Liberty cell

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.ff = None
        self.next_state = None
        self.statetable = False

    @property
    def kind(self):
        if self.ff:
            return "flop"
        if self.statetable:
            return "gate"
        if self.outputs and all(function is not None for function in self.outputs.values()):
            return "logic"
        return "macro"


def read_liberty(paths):
    cells = {}
    types = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        cell = None
        group = None
        type_name = None
        depth = 0
        cell_depth = group_depth = type_depth = None
        for line in text.splitlines():
            line = line.strip()
            head = re.match(r"(\w+)\s*\((.*?)\)\s*\{", line)
            if head:
                kind, argument = head.group(1), head.group(2).strip().strip('"')
                if kind == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                    cell_depth = depth + 1
                elif kind == "type" and cell is None:
                    type_name = argument
                    types[type_name] = {}
                    type_depth = depth + 1
                elif cell is not None and kind in ("pin", "bus") and group is None:
                    group = {"name": argument, "bus": kind == "bus"}
                    group_depth = depth + 1
                elif cell is not None and kind == "ff":
                    cell.ff = [name.strip() for name in argument.split(",")]
                elif cell is not None and kind == "statetable":
                    cell.statetable = True
            else:
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if attribute:
                    key, value = attribute.groups()
                    if type_name is not None and key in ("bit_from", "bit_to"):
                        types[type_name][key] = int(value)
                    elif group is not None and key in ("direction", "function", "bus_type"):
                        group[key] = value.strip()
                    elif group is not None and key == "state_function":
                        group["function"] = None
                    elif cell is not None and group is None and key == "next_state":
                        cell.next_state = value.strip()
            depth += line.count("{") - line.count("}")
            if group is not None and depth < group_depth:
                name = group["name"]
                if group["bus"]:
                    bounds = types.get(group.get("bus_type"), {})
                    if "bit_from" not in bounds or "bit_to" not in bounds:
                        raise Failure(f"{path}: bus {name} of {cell.name} has no width")
                    cell.buses[name] = tuple(sorted((bounds["bit_from"], bounds["bit_to"])))
                if group.get("direction") == "input":
                    cell.inputs.append(name)
                elif group.get("direction") == "output":
                    cell.outputs[name] = group.get("function")
                group = None
            if cell is not None and depth < cell_depth:
                cell = None
            if type_name is not None and depth < type_depth:
                type_name = None
    return cells


# Liberty functions

# a tree of ('var', name), ('const', bit), ('not', x), ('and', x, y),
# ('or', x, y) and ('xor', x, y)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = ("not", primary())
        elif token == "(":
            value = expression()
            if take() != ")":
                raise Failure(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("var", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = ("xor", value, product())
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, exclusive())
        return value

    tree = expression()
    if position != len(tokens):
        raise Failure(f"cannot read function '{text}'")
    return tree


def compile_function(text):
    def code(node):
        kind = node[0]
        if kind == "var":
            return f"v[{node[1]!r}]"
        if kind == "const":
            return "M" if node[1] else "0"
        if kind == "not":
            return f"(M ^ {code(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({code(node[1])} {operator} {code(node[2])})"

    return eval(f"lambda v, M: {code(parse_function(text))}")


# structural Verilog: ports, instances and their connections, bit by bit

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]\(\)\{\},;:.#]")


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.instances = {}
        self.escaped = set()


def read_verilog(path, cells):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    ranges = {}
    position = 0

    def name(token):
        if token.startswith("\\"):
            netlist.escaped.add(token[1:])
            return token[1:]
        return token

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits += expression()
            position += 1
            return bits
        if "'" in token:
            position += 1
            base, digits = token.split("'")[1][0].lower(), token.split("'")[1][1:]
            width = int(token.split("'")[0])
            value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        position += 1
        net = name(token)
        if position < len(tokens) and tokens[position] == "[":
            index = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if index >= low else 1
                return [f"{net}[{bit}]" for bit in range(index, low + step, step)]
            position += 3
            return [f"{net}[{index}]"]
        if net in ranges:
            high, low = ranges[net]
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        return [net]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.name = tokens[position + 1]
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            position += 1
            bounds = None
            if tokens[position] == "[":
                bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    net = name(tokens[position])
                    if bounds:
                        ranges[net] = bounds
                    if token != "wire":
                        if bounds:
                            high, low = bounds
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                netlist.ports[f"{net}[{bit}]"] = token
                        else:
                            netlist.ports[net] = token
                position += 1
            position += 1
            continue
        if token == "assign":
            raise Failure(f"{path}: assign statements are not read")
        master = token
        instance = name(tokens[position + 1])
        position += 2
        if tokens[position] != "(":
            raise Failure(f"{path}: cannot read the instance {instance} of {master}")
        position += 1
        pins = {}
        cell = cells.get(master)
        if cell is None:
            raise Failure(f"{path}: no Liberty cell {master}")
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise Failure(f"{path}: {instance} has a connection by order")
            pin = tokens[position + 1]
            position += 3
            bits = expression() if tokens[position] != ")" else []
            position += 1
            if pin in cell.buses:
                low, high = cell.buses[pin]
                for bit, net in zip(range(high, low - 1, -1), bits):
                    pins[f"{pin}[{bit}]"] = net
            elif bits:
                pins[pin] = bits[0]
        position += 1
        if tokens[position] != ";":
            raise Failure(f"{path}: no ';' after {instance}")
        position += 1
        netlist.instances[instance] = (master, pins)
    return netlist


# simulation over the leaves by name

# A quarter of the patterns each at a density of ones of 1/2, 1/8, 7/8 and
# 1/2, so that decoders of mostly-zero or mostly-one fields switch too.
def leaf_value(seed, name):
    draw = random.Random(f"{seed}:{name}").getrandbits
    part = PATTERNS // 4
    sparse = draw(part) & draw(part) & draw(part)
    dense = draw(part) | draw(part) | draw(part)
    return draw(part) | sparse << part | dense << 2 * part | draw(part) << 3 * part


# a netlist with the signature of every net in functional mode
class Design:

    def __init__(self, netlist, cells, seed, hold):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.signature = {}
        self.flops = {}
        self.gates = {}
        self.macros = {}
        for instance, (master, pins) in netlist.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.outputs:
                    if net in self.driver:
                        raise Failure(f"{net} has several drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            kind = cell.kind
            if kind == "flop":
                self.flops[instance] = master
            elif kind == "gate":
                self.gates[instance] = master
            elif kind == "macro":
                self.macros[instance] = master
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        self.simulate(seed, hold)

    def simulate(self, seed, hold):
        values = self.signature
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                values[port] = hold[port] if port in hold else leaf_value(seed, port)
        for net in ("1'b0", "1'b1"):
            values[net] = MASK if net.endswith("1") else 0
        pending = []
        for instance, (master, pins) in self.netlist.instances.items():
            cell = self.cells[master]
            if cell.kind == "flop":
                state = leaf_value(seed, instance)
                for pin, net in pins.items():
                    if pin in cell.outputs:
                        values[net] = state ^ (MASK if flop_inverts(cell, pin) else 0)
            elif cell.kind in ("gate", "macro"):
                for pin, net in pins.items():
                    if pin.split("[")[0] in cell.outputs:
                        values[net] = leaf_value(seed, f"{instance}/{pin}")
            else:
                pending.append(instance)

        # logic in order of its inputs
        waiting = defaultdict(list)
        missing = {}
        ready = []
        for instance in pending:
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            inputs = [pins.get(pin) for pin in cell.inputs]
            count = 0
            for net in inputs:
                if net is not None and net not in values:
                    if net not in self.driver:
                        values[net] = 0
                        continue
                    waiting[net].append(instance)
                    count += 1
            missing[instance] = count
            if not count:
                ready.append(instance)
        functions = {}
        while ready:
            instance = ready.pop()
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            inputs = {pin: values[pins[pin]] if pin in pins else 0 for pin in cell.inputs}
            for pin, text in cell.outputs.items():
                if pin not in pins:
                    continue
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(text)
                net = pins[pin]
                values[net] = functions[key](inputs, MASK) & MASK
                for load in waiting.pop(net, []):
                    missing[load] -= 1
                    if not missing[load]:
                        ready.append(load)
        stuck = [instance for instance, count in missing.items() if count]
        if stuck:
            raise Failure(f"a loop or an undriven input holds {len(stuck)} cells, first {stuck[0]}")


# groups of inputs that can be swapped without changing an output
def symmetric_classes(cell):
    count = len(cell.inputs)
    rows = 1 << count
    mask = (1 << rows) - 1
    columns = []
    for index in range(count):
        column = 0
        for row in range(rows):
            if row >> index & 1:
                column |= 1 << row
        columns.append(column)
    functions = [compile_function(text) for text in cell.outputs.values()]

    def table(order):
        values = {cell.inputs[index]: columns[position] for position, index in enumerate(order)}
        return [function(values, mask) & mask for function in functions]

    plain = table(range(count))
    groups = []
    for index in range(count):
        for group in groups:
            order = list(range(count))
            order[index], order[group[0]] = order[group[0]], order[index]
            if table(order) == plain:
                group.append(index)
                break
        else:
            groups.append([index])
    return groups


# whether the output pin gives the complement of the last D
def flop_inverts(cell, pin):
    function = cell.outputs[pin]
    state = cell.ff[0]
    values = {"D": MASK, "SE": 0, "SI": 0, state: 0}
    stored = compile_function(cell.next_state)(values, MASK)
    output = compile_function(function)({state: stored, cell.ff[1]: MASK ^ stored}, MASK)
    return output != MASK


# Nets whose signatures agree but whose functions may still differ in
# patterns that the simulation did not draw are compared by the SAT solver,
# as clauses of both cones over the shared leaves.

class Miter:
    def __init__(self, hold):
        self.count = 1
        self.clauses = [[1]]
        self.leaves = {}
        self.hold = hold
        self.literals = {}
        self.trees = {}

    def variable(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.variable()
        return self.leaves[key]

    def tree(self, node, inputs):
        kind = node[0]
        if kind == "var":
            return inputs[node[1]]
        if kind == "const":
            return 1 if node[1] else -1
        if kind == "not":
            return -self.tree(node[1], inputs)
        first = self.tree(node[1], inputs)
        second = self.tree(node[2], inputs)
        out = self.variable()
        if kind == "and":
            self.clauses += [[-out, first], [-out, second], [out, -first, -second]]
        elif kind == "or":
            self.clauses += [[out, -first], [out, -second], [-out, first, second]]
        else:
            self.clauses += [[-out, first, second], [-out, -first, -second], [out, -first, second], [out, first, -second]]
        return out

    def net(self, design, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.literals:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if current in ("1'b0", "1'b1"):
                literal = 1 if current.endswith("1") else -1
            elif driver is None:
                literal = -1
            elif driver[0] is None:
                port = driver[1]
                literal = (1 if self.hold[port] else -1) if port in self.hold else self.leaf(("port", port))
            else:
                instance, pin = driver
                master, pins = design.netlist.instances[instance]
                cell = design.cells[master]
                if cell.kind == "flop":
                    literal = self.leaf(("register", instance))
                    if flop_inverts(cell, pin):
                        literal = -literal
                elif cell.kind != "logic":
                    literal = self.leaf(("output", f"{instance}/{pin}"))
                else:
                    waiting = [pins[name] for name in cell.inputs if name in pins and (tag, pins[name]) not in self.literals]
                    if waiting:
                        stack += waiting
                        continue
                    inputs = {name: self.literals[(tag, pins[name])] if name in pins else -1 for name in cell.inputs}
                    key = cell.outputs[pin]
                    if key not in self.trees:
                        self.trees[key] = parse_function(key)
                    literal = self.tree(self.trees[key], inputs)
            self.literals[(tag, current)] = literal
            stack.pop()
        return self.literals[(tag, net)]

    # for each pair of literals, whether some leaf values set them apart;
    # an answer other than unsat counts as a difference
    def differ(self, pairs, timeout):
        goals = []
        for first, second in pairs:
            out = self.variable()
            self.clauses += [[-out, first, second], [-out, -first, -second], [out, -first, second], [out, first, -second]]
            goals.append(out)

        def name(literal):
            return f"v{literal}" if literal > 0 else f"(not v{-literal})"

        lines = [f"(set-option :timeout {timeout})"]
        lines += [f"(declare-const v{index} Bool)" for index in range(1, self.count + 1)]
        lines += [f"(assert (or {' '.join(name(literal) for literal in clause)}))" if len(clause) > 1
                  else f"(assert {name(clause[0])})" for clause in self.clauses]
        lines += [f"(check-sat-assuming (v{goal}))" for goal in goals]
        try:
            result = subprocess.run(["z3", "-smt2", "-in"], input="\n".join(lines) + "\n", capture_output=True, text=True)
        except OSError as error:
            raise Failure(f"cannot run the SAT solver z3: {error}")
        answers = result.stdout.split()
        if len(answers) != len(goals):
            raise Failure(f"the SAT solver answered {len(answers)} of {len(goals)} checks: {result.stderr.strip()[:200]}")
        return [answer != "unsat" for answer in answers]


# ends whose input function is compared: registers' D, clock gates' enable,
# macro inputs and output ports

def ends(design, skip_ports):
    found = {}
    for instance, (master, pins) in design.netlist.instances.items():
        cell = design.cells[master]
        if cell.kind == "flop":
            found[instance] = pins.get("D")
        elif cell.kind == "gate":
            found[instance] = pins.get("ENA")
        elif cell.kind == "macro":
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.inputs and pin != "clk":
                    found[f"{instance}/{pin}"] = net
    for port, direction in design.netlist.ports.items():
        if direction == "output" and not any(re.fullmatch(pattern, port) for pattern in skip_ports):
            found[port] = port
    return found


def end_pin(design, key):
    if key in design.netlist.ports:
        return None, key
    if "/" in key:
        return key.split("/", 1)
    master = design.netlist.instances[key][0]
    return key, "ENA" if design.cells[master].kind == "gate" else "D"


# the clock gate or port at the root of a clock net, through buffers
def clock_source(design, net):
    while True:
        driver = design.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance is None:
            return pin
        master = design.netlist.instances[instance][0]
        if design.cells[master].kind == "gate":
            return instance
        cell = design.cells[master]
        if len(cell.inputs) != 1:
            return None
        net = design.netlist.instances[instance][1].get(cell.inputs[0])


class Patch:
    def __init__(self, start, revised, prefix, lvt_suffix, scan_twin, informative, barred):
        self.start = start
        self.barred = barred
        self.matches = {}
        self.revised = revised
        self.prefix = prefix
        self.lvt_suffix = lvt_suffix
        self.scan_twin = scan_twin
        self.informative = informative
        self.cells = []
        self.flops = []
        self.nets = []
        self.connections = []
        self.moves = []
        self.removed = []
        self.realized = {}
        self.copied = {}
        self.inverters = {}
        self.by_signature = defaultdict(list)
        clock_nets = self.clock_nets(start)
        for net, value in start.signature.items():
            if net in clock_nets or net.startswith("1'b"):
                continue
            self.by_signature[value].append(net)
        for value, nets in self.by_signature.items():
            nets.sort(key=self.preference)

        # start gates by their function and the roots of their inputs, for
        # nets whose signature is too weak to match alone
        self.gates = {}
        self.symmetry = {}
        for instance, (master, pins) in start.netlist.instances.items():
            cell = start.cells[master]
            if cell.kind != "logic":
                continue
            for pin, function in cell.outputs.items():
                if pin in pins:
                    key = self.gate_key(cell, pin, [self.root(pins.get(name)) for name in cell.inputs])
                    self.gates.setdefault(key, pins[pin])

    # function and inputs of a gate output, inputs that the function treats
    # alike in the order of their nets
    def gate_key(self, cell, pin, inputs):
        if cell.name not in self.symmetry:
            self.symmetry[cell.name] = symmetric_classes(cell)
        ordered = []
        for group in self.symmetry[cell.name]:
            ordered.append(tuple(sorted(str(inputs[index]) for index in group)))
        return (cell.outputs[pin], pin, tuple(cell.inputs), tuple(ordered))

    # input net and inversion of a buffer or inverter that drives the net
    def repeater(self, net):
        driver = self.start.driver.get(net)
        if driver is None or driver[0] is None:
            return None
        master, pins = self.start.netlist.instances[driver[0]]
        cell = self.start.cells[master]
        if cell.kind != "logic" or len(cell.inputs) != 1:
            return None
        function = cell.outputs.get(driver[1], "").replace(" ", "").strip("()")
        if function == cell.inputs[0]:
            return pins.get(cell.inputs[0]), False
        if function == "!" + cell.inputs[0]:
            return pins.get(cell.inputs[0]), True
        return None

    # the net that buffers and inverter pairs repeat
    def root(self, net):
        while net is not None:
            step = self.repeater(net)
            if step is None:
                return net
            source, inverted = step
            if not inverted:
                net = source
                continue
            second = self.repeater(source)
            if second is None or not second[1]:
                return net
            net = second[0]
        return net

    @staticmethod
    def clock_nets(design):
        found = set()
        for instance, (master, pins) in design.netlist.instances.items():
            cell = design.cells[master]
            if cell.kind in ("flop", "gate", "macro"):
                for pin in ("CLK", "clk"):
                    if pin in pins:
                        net = pins[pin]
                        while net not in found:
                            found.add(net)
                            driver = design.driver.get(net)
                            if driver is None or driver[0] is None:
                                break
                            driver_master, driver_pins = design.netlist.instances[driver[0]]
                            driver_cell = design.cells[driver_master]
                            if driver_cell.kind != "logic" or len(driver_cell.inputs) != 1:
                                break
                            net = driver_pins.get(driver_cell.inputs[0])
        return found

    # nets driven by logic come before buffered copies and hold chains
    def preference(self, net):
        driver = self.start.driver.get(net)
        repeated = 0
        if driver is not None and driver[0] is not None:
            master = self.start.netlist.instances[driver[0]][0]
            repeated = int(bool(re.match(r"(BUF|HB|INV)", master)))
        return (repeated, len(self.start.loads.get(net, [])), net)

    # a start net with the same signature, and whether it is inverted
    def match(self, net):
        value = self.revised.signature.get(net)
        if value is None or net in self.barred:
            return None
        ones = bin(value).count("1")
        if not self.informative(ones):
            return None
        if value in self.by_signature:
            return self.by_signature[value][0], False
        complement = MASK ^ value
        if complement in self.by_signature:
            return self.by_signature[complement][0], True
        return None

    def new_name(self, name):
        return f"{self.prefix}{name}"

    def lvt(self, master):
        name = re.sub(r"_ASAP7_75t_\w+$", self.lvt_suffix, master)
        if name not in self.start.cells:
            raise Failure(f"no Liberty cell {name} for {master}")
        return name

    def inverter(self, net):
        if net not in self.inverters:
            name = self.new_name(f"inv_{len(self.inverters)}")
            output = self.new_name(f"inv_{len(self.inverters)}_out")
            self.cells.append((name, self.lvt("INVx1_ASAP7_75t_L")))
            self.nets.append(output)
            self.connections += [(name, "A", net), (name, "Y", output)]
            self.inverters[net] = output
        return self.inverters[net]

    # a start net, new or existing, that carries the revised net's value
    def realize(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.realized:
                stack.pop()
                continue
            matched = self.match(current)
            if matched is not None:
                start_net, inverted = matched
                self.matches[current] = matched
                self.realized[current] = self.inverter(start_net) if inverted else start_net
                stack.pop()
                continue
            driver = self.revised.driver.get(current)
            if driver is None:
                raise Failure(f"revised net {current} has no driver")
            instance, pin = driver
            if instance is None:
                if current not in self.start.netlist.ports:
                    raise Failure(f"revised port {current} is not in the start netlist")
                self.realized[current] = current
                stack.pop()
                continue
            master, pins = self.revised.netlist.instances[instance]
            cell = self.revised.cells[master]
            if cell.kind == "flop":
                self.copy_flop(instance)
                continue
            if cell.kind != "logic":
                raise Failure(f"revised net {current} comes from {master} {instance}, which the start lacks")
            inputs = [pins[name] for name in cell.inputs if name in pins]
            waiting = [input_net for input_net in inputs if input_net not in self.realized]
            if waiting:
                stack += waiting
                continue
            if not self.same_gate(instance):
                self.copy_cell(instance)
            stack.pop()
        return self.realized[net]

    # whether a start gate of the same function on the same inputs already
    # gives every output of the revised gate
    def same_gate(self, instance):
        master, pins = self.revised.netlist.instances[instance]
        cell = self.revised.cells[master]
        inputs = [self.root(self.realized.get(pins.get(name))) for name in cell.inputs]
        found = {}
        for pin in cell.outputs:
            if pin not in pins:
                continue
            start_net = self.gates.get(self.gate_key(cell, pin, inputs))
            if start_net is None or self.start.signature.get(start_net) != self.revised.signature.get(pins[pin]):
                return False
            found[pins[pin]] = start_net
        self.realized.update(found)
        return bool(found)

    def copy_cell(self, instance):
        master, pins = self.revised.netlist.instances[instance]
        cell = self.revised.cells[master]
        name = self.new_name(instance)
        self.cells.append((name, self.lvt(master)))
        for pin, net in pins.items():
            if pin in cell.outputs:
                output = self.new_name(net)
                self.nets.append(output)
                self.connections.append((name, pin, output))
                self.realized[net] = output
        for pin in cell.inputs:
            if pin in pins:
                self.connections.append((name, pin, self.realized[pins[pin]]))
        self.copied[instance] = name

    # a new register, whose D input is taken up once its output is known
    def copy_flop(self, instance):
        master, pins = self.revised.netlist.instances[instance]
        cell = self.revised.cells[master]
        if instance in self.start.netlist.instances:
            raise Failure(f"register {instance} is in both netlists but its output did not match")
        twin = self.scan_twin(master)
        source = clock_source(self.revised, pins.get("CLK"))
        if source is None:
            raise Failure(f"new register {instance} has no clock gate or clock port at the root of its clock")
        if source not in self.start.netlist.instances and source not in self.start.netlist.ports:
            raise Failure(f"new register {instance} is clocked by {source}, which the start lacks")
        self.flops.append((instance, twin, source))
        for pin, net in pins.items():
            if pin in cell.outputs:
                output = self.new_name(net)
                self.nets.append(output)
                self.connections.append((instance, pin, output))
                self.realized[net] = output
        self.copied[instance] = instance

    def drive(self, key, start_pin, revised_net):
        instance, pin = start_pin
        if instance is None:
            raise Failure(f"output port {key} changes, and the change takes register and macro inputs only")
        self.moves.append((instance, pin, self.realize(revised_net)))

    # start cells left without loads by the moves, removed in turn
    def sweep(self):
        loads = {net: len(entries) for net, entries in self.start.loads.items()}
        for instance, pin, net in self.moves:
            loads[self.start.netlist.instances[instance][1][pin]] -= 1
        for instance, pin, net in self.connections:
            loads[net] = loads.get(net, 0) + 1
        for instance, pin, net in self.moves:
            loads[net] = loads.get(net, 0) + 1
        pending = [self.start.driver.get(net) for net, count in loads.items() if count == 0 and net in self.start.driver]
        removed = set()
        while pending:
            driver = pending.pop()
            if driver is None or driver[0] is None or driver[0] in removed:
                continue
            instance = driver[0]
            master, pins = self.start.netlist.instances[instance]
            cell = self.start.cells[master]
            if cell.kind != "logic":
                continue
            outputs = [net for pin, net in pins.items() if pin in cell.outputs]
            if any(loads.get(net, 0) for net in outputs) or any(net in self.start.netlist.ports for net in outputs):
                continue
            if not any(net in self.touched_nets for net in outputs):
                continue
            removed.add(instance)
            self.removed.append(instance)
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is None:
                    continue
                loads[net] -= 1
                self.touched_nets.add(net)
                if loads[net] == 0:
                    pending.append(self.start.driver.get(net))


def main():
    parser = argparse.ArgumentParser(description="database edits that take a revised netlist onto a routed one")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revised RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, once each")
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1, held in functional mode")
    parser.add_argument("--skip-port", action="append", default=[], help="output ports not compared, a regular expression")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--sat-timeout", type=int, default=20000, help="ms for each check of the SAT solver")
    parser.add_argument("--edits", required=True, help="Tcl file of database edits")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        hold = {}
        for entry in args.hold:
            port, _, value = entry.partition("=")
            if value not in ("0", "1"):
                raise Failure(f"'{entry}' is not PORT=0 or PORT=1")
            hold[port] = MASK if value == "1" else 0
        args.held = hold
        start = Design(read_verilog(args.start, cells), cells, args.seed, hold)
        revised = Design(read_verilog(args.revised, cells), cells, args.seed, hold)
        summary = patch(start, revised, cells, args)
    except Failure as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1
    print(summary, end="")
    return 0


def scan_twin_of(cells):
    def twin(master):
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_\w+$", master)
        if not match:
            raise Failure(f"no scan twin for {master}")
        name = f"SDFHx{match.group(1)}_ASAP7_75t_L"
        if name not in cells:
            raise Failure(f"no Liberty cell {name}")
        return name
    return twin


def patch(start, revised, cells, args):
    if set(start.netlist.ports) != set(revised.netlist.ports):
        extra = sorted(set(start.netlist.ports) ^ set(revised.netlist.ports))
        raise Failure(f"the ports differ, first {extra[0]}")
    for kind in ("gates", "macros"):
        new = sorted(set(getattr(revised, kind)) - set(getattr(start, kind)))
        if new:
            raise Failure(f"the revised netlist has {kind} that the start lacks, first {new[0]}")
    for instance in sorted(set(start.flops) & set(revised.flops)):
        old = clock_source(start, start.netlist.instances[instance][1].get("CLK"))
        new = clock_source(revised, revised.netlist.instances[instance][1].get("CLK"))
        if old != new:
            raise Failure(f"register {instance} moves from the clock of {old} to that of {new}")
    informative = lambda ones: RARE <= ones <= PATTERNS - RARE
    hold = {port: int(value == MASK) for port, value in args.held.items()}

    # nets of the revised netlist that new registers reach
    new_flops = [instance for instance in revised.flops if instance not in start.flops]
    reached = set()
    pending = [net for instance in new_flops for pin, net in revised.netlist.instances[instance][1].items()
               if pin in revised.cells[revised.netlist.instances[instance][0]].outputs]
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for instance, pin in revised.loads.get(net, []):
            if instance is None:
                continue
            master, pins = revised.netlist.instances[instance]
            cell = revised.cells[master]
            if cell.kind == "logic":
                pending += [pins[name] for name in cell.outputs if name in pins]

    # Ends whose signature differs change. Those that a new register reaches
    # but whose signature agrees go to the SAT solver, since a new register
    # read under a rare condition (a register address, say) may not show in
    # the signature. Weak ends that no new register reaches are taken as
    # unchanged: their cones are often too deep for the solver, and the
    # equivalence check of the result covers them.
    start_ends = ends(start, args.skip_port)
    revised_ends = ends(revised, args.skip_port)
    changed = []
    kept_alone = sorted(set(start_ends) - set(revised_ends))
    doubtful = []
    for key, net in sorted(revised_ends.items()):
        if key not in start_ends:
            continue
        old = start.signature.get(start_ends[key], 0) if start_ends[key] else 0
        new = revised.signature.get(net, 0) if net else 0
        if old != new:
            changed.append(key)
        elif net in reached:
            doubtful.append(key)
    miter = Miter(hold)
    pairs = [(miter.net(start, "start", start_ends[key] or "1'b0"), miter.net(revised, "revised", revised_ends[key] or "1'b0"))
             for key in doubtful]
    proved = len(doubtful)
    for key, differs in zip(doubtful, miter.differ(pairs, args.sat_timeout) if pairs else []):
        if differs:
            changed.append(key)
            proved -= 1

    # The patch is built, and every signature match that it rests on is
    # checked by the SAT solver. A match that fails is barred and the patch
    # is built again.
    barred = set()
    for attempt in range(1, 6):
        work = Patch(start, revised, args.prefix, "_ASAP7_75t_L", scan_twin_of(cells), informative, barred)
        added = build(work, start, revised, changed)
        miter = Miter(hold)
        used = sorted(work.matches.items())
        pairs = [(miter.net(revised, "revised", net), miter.net(start, "start", start_net) * (-1 if inverted else 1))
                 for net, (start_net, inverted) in used]
        wrong = [net for (net, _), differs in zip(used, miter.differ(pairs, args.sat_timeout) if pairs else []) if differs]
        print(f"eco_patch: attempt {attempt}, {len(used)} matches checked, {len(wrong)} barred", file=sys.stderr)
        if not wrong:
            break
        barred.update(wrong)
    else:
        raise Failure(f"signature matches still fail after {attempt} attempts")

    write_edits(args.edits, work)
    lines = [
        f"ends_changed {len(changed)}",
        f"ends_kept_by_sat {proved}",
        f"matches_checked_by_sat {len(used)}",
        f"matches_barred {len(barred)}",
        f"registers_added {len(added)}",
        f"cells_added {len(work.cells) + len(work.flops)}",
        f"cells_removed {len(work.removed)}",
        f"loads_moved {len(work.moves)}",
        f"nets_added {len(work.nets)}",
        f"nets_changed {len(set(net for _, _, net in work.moves) | set(net for _, _, net in work.connections))}",
    ]
    lines += [f"changed {key}" for key in changed]
    lines += [f"added {instance}" for instance in added]
    lines += [f"start_only {key}" for key in kept_alone]
    text = "\n".join(lines) + "\n"
    with open(args.summary, "w") as handle:
        handle.write(text)
    return text


# new logic for the changed ends and every new register, and the start
# cells that the moves leave without loads
def build(work, start, revised, changed):
    for key in changed:
        work.drive(key, end_pin(start, key), revised_ends_of(revised, key))

    # new registers and what they drive follow from the changed ends; any
    # new register that nothing reached is taken up here
    for instance in sorted(revised.flops):
        if instance not in start.flops and instance not in work.copied:
            work.copy_flop(instance)
    added = []
    done = set()
    while True:
        pending = [entry for entry in work.flops if entry[0] not in done]
        if not pending:
            break
        for instance, master, source in pending:
            done.add(instance)
            added.append(instance)
            d_net = revised.netlist.instances[instance][1].get("D")
            work.connections.append((instance, "D", work.realize(d_net)))

    work.touched_nets = set(start.netlist.instances[instance][1][pin] for instance, pin, _ in work.moves)
    work.sweep()
    return added


def revised_ends_of(design, key):
    if key in design.netlist.ports:
        return key
    if "/" in key:
        instance, pin = key.split("/", 1)
        return design.netlist.instances[instance][1].get(pin)
    master, pins = design.netlist.instances[key]
    return pins.get("ENA" if design.cells[master].kind == "gate" else "D")


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise Failure(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def write_edits(path, work):
    def odb_name(name, design=None):
        # the database keeps escaped names with their brackets escaped
        escaped = name in work.start.netlist.escaped or name in work.revised.netlist.escaped
        if escaped and "[" in name:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name

    lines = ["# cells"]
    lines += [f"eco_cell {tcl_word(odb_name(name))} {master}" for name, master in work.cells]
    lines.append("")
    lines.append("# registers, each with the clock gate or port at the root of its clock")
    lines += [f"eco_register {tcl_word(odb_name(name))} {master} {tcl_word(odb_name(source))}"
              for name, master, source in work.flops]
    lines.append("")
    lines.append("# nets")
    lines += [f"eco_net {tcl_word(odb_name(net))}" for net in work.nets]
    lines.append("")
    lines.append("# pins of the new cells")
    lines += [f"eco_connect {tcl_word(odb_name(name))} {pin} {tcl_word(odb_name(net))}" for name, pin, net in work.connections]
    lines.append("")
    lines.append("# loads that move to new drivers")
    for instance, pin, net in work.moves:
        lines.append(f"eco_connect {tcl_word(odb_name(instance))} {pin} {tcl_word(odb_name(net))}")
    lines.append("")
    lines.append("# start cells left without loads")
    lines += [f"eco_remove {tcl_word(odb_name(instance))}" for instance in work.removed]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
