#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
import time
import tomllib

import numpy as np

SUPPORT_LIMIT = 24
CHUNK_BITS = 20                 # assignments per slice of the reference evaluation


class Failure(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n|/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


def liberty_tokens(text, path):
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unreadable Liberty text")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "string":
            value = value[1:-1].replace("\\\n", "")
        yield kind, value


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read(), path))

    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "punct" and value == "}":
            stack.pop()
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            index += 1
            continue
        if kind not in ("word", "string"):
            raise Failure(f"{path}: unexpected '{value}' in Liberty")
        name = value
        after = tokens[index + 1][1] if index + 1 < len(tokens) else None

        # A simple attribute holds one token, and some macro files leave out its semicolon.
        if after == ":":
            if index + 2 >= len(tokens) or tokens[index + 2][0] not in ("word", "string"):
                raise Failure(f"{path}: attribute {name} has no value")
            stack[-1].attributes[name] = tokens[index + 2][1]
            index += 3
            if index < len(tokens) and tokens[index] == ("punct", ";"):
                index += 1
            continue

        if after == "(":
            end = index + 2
            arguments = []
            while end < len(tokens) and tokens[end][1] != ")":
                if tokens[end][1] != ",":
                    arguments.append(tokens[end][1])
                end += 1
            if end >= len(tokens):
                raise Failure(f"{path}: unclosed argument list of {name}")
            following = tokens[end + 1][1] if end + 1 < len(tokens) else None
            if following == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(name, arguments)
                index = end + 2 if following == ";" else end + 1
            continue

        raise Failure(f"{path}: unexpected '{name}' in Liberty")

    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")


def parse_function(text, cell):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None or match.end() == position:
            raise Failure(f"cell {cell}: unreadable function '{text}'")
        position = match.end()
        kind = match.lastgroup
        tokens.append((kind, match.group(kind)))

    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def primary():
        nonlocal index
        kind, value = peek()
        if kind == "op" and value == "!":
            index += 1
            node = ("not", primary())
        elif kind == "op" and value == "(":
            index += 1
            node = disjunction()
            if peek() != ("op", ")"):
                raise Failure(f"cell {cell}: unbalanced parentheses in '{text}'")
            index += 1
        elif kind == "name":
            index += 1
            node = ("pin", value)
        elif kind == "const":
            index += 1
            node = ("const", int(value))
        else:
            raise Failure(f"cell {cell}: unexpected '{value}' in '{text}'")
        while peek() == ("op", "'"):
            index += 1
            node = ("not", node)
        return node

    def conjunction():
        nonlocal index
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                index += 1
                node = ("and", node, primary())
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        nonlocal index
        node = conjunction()
        while peek() == ("op", "^"):
            index += 1
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        nonlocal index
        node = exclusive()
        while peek()[0] == "op" and peek()[1] in "+|":
            index += 1
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if index != len(tokens):
        raise Failure(f"cell {cell}: trailing text in function '{text}'")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(child) for child in tree[1:]))


def evaluate_tree(tree, values, ones):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return ones.copy() if tree[1] else np.zeros_like(ones)
    if kind == "not":
        return ~evaluate_tree(tree[1], values, ones)
    left = evaluate_tree(tree[1], values, ones)
    right = evaluate_tree(tree[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# CELL LIBRARY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}           # pin: function tree, or None at a source
        self.kind = "combinational"
        self.problem = None


def read_cells(paths, black_boxes):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        libraries = root.find("library")
        if not libraries:
            raise Failure(f"{path}: no library group")
        for library in libraries:
            for group in library.find("cell"):
                cell = describe_cell(group, black_boxes)
                cells.setdefault(cell.name, cell)
    return cells


def describe_cell(group, black_boxes):
    cell = Cell(group.arguments[0])
    pins = group.find("pin") + group.find("bus")
    sequential = bool(group.find("ff") or group.find("latch") or group.find("ff_bank")
                      or group.find("latch_bank") or group.find("statetable"))
    black_box = any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in black_boxes)
    if black_box:
        cell.kind = "black box"
    elif sequential:
        cell.kind = "sequential"

    for pin in pins:
        direction = pin.attributes.get("direction", "").strip('"')
        name = pin.arguments[0]
        if direction == "input":
            cell.inputs.add(name)
        elif direction == "output":
            if cell.kind != "combinational":
                cell.outputs[name] = None
            elif "three_state" in pin.attributes:
                cell.problem = f"three-state output {name}"
            elif "function" not in pin.attributes:
                cell.problem = f"output {name} has no function"
            else:
                cell.outputs[name] = parse_function(pin.attributes["function"], cell.name)
        elif direction == "inout":
            cell.problem = f"inout pin {name}"

    for pin, tree in cell.outputs.items():
        if tree is not None:
            unknown = function_pins(tree) - cell.inputs
            if unknown:
                cell.problem = f"function of {pin} reads {sorted(unknown)}, not inputs"
    return cell


# NETLIST
VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[(){}\[\]:;,.=#])
''', re.VERBOSE | re.DOTALL)


def verilog_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            raise Failure(f"{path}:{line}: unreadable netlist text '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "word", value[1:]
            tokens.append((kind, value, line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def literal_bits(text, where):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if match is None:
        if text.isdigit():
            width, value = 32, int(text)
        else:
            raise Failure(f"{where}: unreadable number {text}")
    else:
        width = int(match.group(1)) if match.group(1) else 32
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise Failure(f"{where}: unknown or floating bits in {text}")
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}              # pin: list of nets, most significant first


class Netlist:
    def __init__(self):
        self.module = None
        self.ranges = {}            # declared vectors: name to (msb, lsb)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []           # (target net, source net)


def parse_netlist(path, top):
    with open(path) as handle:
        tokens = verilog_tokens(handle.read(), path)
    index = 0
    modules = []

    def where():
        line = tokens[min(index, len(tokens) - 1)][2]
        return f"{path}:{line}"

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Failure(f"{path}: unexpected end of netlist")
        token = tokens[index]
        if expected is not None and token[1] != expected:
            raise Failure(f"{where()}: expected '{expected}', found '{token[1]}'")
        index += 1
        return token

    def peek():
        return tokens[index][1] if index < len(tokens) else None

    def expression(netlist):
        kind, value, _ = take()
        if value == "{":
            bits = []
            while True:
                bits += expression(netlist)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if kind == "number":
            return literal_bits(value, where())
        if kind != "word":
            raise Failure(f"{where()}: unexpected '{value}' in a connection")
        if peek() == "[":
            take("[")
            high = int(take()[1])
            if peek() == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{value}[{high}]"]
        return expand(netlist, value)

    def declaration(netlist, kind):
        span = None
        if peek() == "[":
            take("[")
            msb = int(take()[1])
            take(":")
            lsb = int(take()[1])
            take("]")
            span = (msb, lsb)
        while True:
            name = take()[1]
            if span is not None:
                netlist.ranges[name] = span
            if kind == "input":
                netlist.inputs.append(name)
            elif kind == "output":
                netlist.outputs.append(name)
            elif kind == "inout":
                raise Failure(f"{where()}: inout port {name}")
            if peek() == ",":
                take(",")
                continue
            take(";")
            return

    while index < len(tokens):
        take("module")
        netlist = Netlist()
        netlist.module = take()[1]
        if peek() == "#":
            raise Failure(f"{where()}: parameterised module {netlist.module}")
        take("(")
        while peek() != ")":
            take()
        take(")")
        take(";")
        while peek() != "endmodule":
            kind, value, _ = take()
            if value in ("input", "output", "inout", "wire"):
                declaration(netlist, value)
            elif value == "assign":
                targets = expression(netlist)
                take("=")
                sources = expression(netlist)
                take(";")
                if len(targets) != len(sources):
                    raise Failure(f"{where()}: assign of {len(sources)} bits to {len(targets)}")
                netlist.assigns += list(zip(targets, sources))
            elif kind == "word":
                if peek() == "#":
                    raise Failure(f"{where()}: parameters on an instance of {value}")
                instance = Instance(take()[1], value)
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    instance.pins[pin] = [] if peek() == ")" else expression(netlist)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                if instance.name in netlist.instances:
                    raise Failure(f"{where()}: instance {instance.name} appears twice")
                netlist.instances[instance.name] = instance
            else:
                raise Failure(f"{where()}: unexpected '{value}' in module {netlist.module}")
        take("endmodule")
        modules.append(netlist)

    chosen = [module for module in modules if top is None or module.module == top]
    if len(chosen) != 1:
        raise Failure(f"{path}: {len(chosen)} modules match the top {top or '(any)'}; name one with --top")
    return chosen[0]


# CONNECTIVITY
ASSIGN = "(assign)"            # stands for the driver of an assign statement, never an instance name

class Driver:
    def __init__(self, kind, instance=None, pin=None, cell=None, tree=None, inputs=None):
        self.kind = kind            # source, constant, gate or assign
        self.instance = instance
        self.pin = pin
        self.cell = cell
        self.tree = tree
        self.inputs = inputs or {}  # function pin: net


class Graph:
    def __init__(self, netlist, cells):
        self.drivers = {}
        self.loads = {}
        self.flops = {}             # instance: its cell

        def drive(net, driver):
            if net.startswith("1'b"):
                raise Failure(f"constant {net} on the output {driver.pin} of {driver.instance}")
            if net in self.drivers:
                other = self.drivers[net]
                raise Failure(f"net {net} has two drivers, {other.instance}/{other.pin} and "
                              f"{driver.instance}/{driver.pin}")
            self.drivers[net] = driver

        def load(net, instance, pin):
            self.loads.setdefault(net, []).append((instance, pin))

        for port in netlist.inputs:
            for net in expand(netlist, port):
                drive(net, Driver("source", instance=port, pin="input port", cell="port"))
        for port in netlist.outputs:
            for net in expand(netlist, port):
                load(net, port, "output port")

        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise Failure(f"unknown cell {instance.cell} of {instance.name}")
            for pin, nets in instance.pins.items():
                if pin not in cell.inputs and pin not in cell.outputs and nets:
                    raise Failure(f"{instance.name}: cell {cell.name} has no pin {pin}")
            if not cell.outputs and not cell.inputs:
                continue
            if cell.problem:
                raise Failure(f"{instance.name}: cell {cell.name} cannot be modelled ({cell.problem})")
            if cell.kind == "sequential":
                self.flops[instance.name] = cell

            for pin in cell.inputs:
                for net in instance.pins.get(pin, []):
                    load(net, instance.name, pin)

            for pin, tree in cell.outputs.items():
                nets = instance.pins.get(pin, [])
                if cell.kind == "combinational" and len(nets) > 1:
                    raise Failure(f"{instance.name}: {len(nets)} nets on the one-bit pin {pin}")
                for net in nets:
                    if tree is None:
                        drive(net, Driver("source", instance.name, pin, cell.name))
                        continue
                    inputs = {}
                    for name in function_pins(tree):
                        connected = instance.pins.get(name, [])
                        if len(connected) != 1:
                            raise Failure(f"{instance.name}: input {name} of {cell.name} is not "
                                          f"connected to exactly one net")
                        inputs[name] = connected[0]
                    kind = "constant" if not inputs else "gate"
                    drive(net, Driver(kind, instance.name, pin, cell.name, tree, inputs))

        for target, source in netlist.assigns:
            drive(target, Driver("assign", ASSIGN, "=", "assign", ("pin", "A"), {"A": source}))
            load(source, ASSIGN, target)

        for net, driver in self.drivers.items():
            for source in driver.inputs.values():
                if not source.startswith("1'b") and source not in self.drivers:
                    raise Failure(f"net {source} read by {driver.instance} has no driver")

        self._outputs = {}
        for net, driver in self.drivers.items():
            if driver.kind in ("gate", "constant"):
                self._outputs.setdefault(driver.instance, []).append((net, driver))
        self.constant = self.constant_nets()

    def constant_nets(self):
        constant = set()
        pending = [net for net, driver in self.drivers.items() if driver.kind == "constant"]
        for net, driver in self.drivers.items():
            for source in driver.inputs.values():
                if source.startswith("1'b"):
                    pending.append(source)
        constant.update(pending)
        while pending:
            net = pending.pop()
            for output, driver in self.readers(net):
                if output not in constant and all(source in constant for source in driver.inputs.values()):
                    constant.add(output)
                    pending.append(output)
        return constant

    def readers(self, net):
        for instance, pin in self.loads.get(net, []):
            if instance == ASSIGN:
                yield pin, self.drivers[pin]
            else:
                yield from self._outputs.get(instance, [])


def expand(netlist, port):
    if port in netlist.ranges:
        msb, lsb = netlist.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


# TARGETS
def read_targets(path):
    with open(path, "rb") as handle:
        try:
            data = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{path}: {error}")
    variables = data.get("variables", {})
    targets = data.get("target", [])
    if not targets:
        raise Failure(f"{path}: no [[target]] entries")
    names = set()
    for target in targets:
        for key in ("name", "support", "function"):
            if key not in target:
                raise Failure(f"{path}: a target lacks '{key}'")
        if target["name"] in names:
            raise Failure(f"{path}: target {target['name']} appears twice")
        names.add(target["name"])
        for variable in target["support"]:
            if variable not in variables:
                raise Failure(f"{path}: target {target['name']} uses undefined variable {variable}")
    return data.get("prelude", ""), variables, targets


def bind(graph, netlist, name, binding):
    bits = binding if isinstance(binding, list) else [binding]
    nets = []
    for bit in bits:
        if not isinstance(bit, str):
            raise Failure(f"variable {name}: {bit!r} is not a name")
        if bit.startswith("port:"):
            net = bit[5:]
            driver = graph.drivers.get(net)
            if driver is None or driver.pin != "input port":
                raise Failure(f"variable {name}: {net} is not an input port bit")
        else:
            instance = netlist.instances.get(bit.lstrip("\\"))
            if instance is None:
                raise Failure(f"variable {name}: no instance {bit}")
            if instance.name not in graph.flops:
                raise Failure(f"variable {name}: {bit} is a {instance.cell}, not a register")
            connected = instance.pins.get("Q", [])
            if len(connected) != 1:
                raise Failure(f"variable {name}: the Q pin of {bit} is not connected")
            net = connected[0]
        nets.append(net)
    return nets


def reference(prelude, function, variables, widths, count):
    namespace = {"np": np}
    exec(prelude, namespace)
    words = max(1, count // 64)
    packed = np.zeros(words, dtype=np.uint64)
    chunk = min(count, 1 << CHUNK_BITS)
    for start in range(0, count, chunk):
        index = np.arange(start, start + chunk, dtype=np.int64)
        values = {}
        shift = 0
        for variable, width in zip(variables, widths):
            value = np.zeros(chunk, dtype=np.int64)
            for bit in range(width):
                value = (value << 1) | ((index >> (shift + bit)) & 1)
            values[variable] = value
            shift += width
        result = eval(function, namespace, values)
        result = np.broadcast_to(np.asarray(result) != 0, (chunk,))
        bits = np.packbits(result.astype(np.uint8), bitorder="little")
        if chunk < 64:
            bits = np.pad(bits, (0, 8 - len(bits)))
        packed[start // 64:start // 64 + max(1, chunk // 64)] = bits.view("<u8")
    return packed


def variable_vector(position, count):
    words = max(1, count // 64)
    if position < 6:
        pattern = 0
        for bit in range(64):
            if (bit >> position) & 1:
                pattern |= 1 << bit
        return np.full(words, pattern, dtype=np.uint64)
    index = np.arange(words, dtype=np.int64)
    return np.where((index >> (position - 6)) & 1, np.uint64(~0 & (2 ** 64 - 1)), np.uint64(0)).astype(np.uint64)


def cone(graph, nets):
    inside = set(nets)
    pending = list(nets)
    while pending:
        net = pending.pop()
        for output, driver in graph.readers(net):
            if output in inside:
                continue
            if all(source in inside or source in graph.constant for source in driver.inputs.values()):
                inside.add(output)
                pending.append(output)

    # Kahn order over the cone, so every input is ready before its reader
    readers = {net: {output for output, _ in graph.readers(net) if output in inside} for net in inside}
    waiting = {net: len({source for source in graph.drivers[net].inputs.values() if source in inside})
               for net in inside if net not in nets}
    order = list(nets)
    position = 0
    while position < len(order):
        for output in readers[order[position]]:
            waiting[output] -= 1
            if waiting[output] == 0:
                order.append(output)
        position += 1
    if len(order) != len(inside):
        raise Failure(f"combinational loop among {len(inside) - len(order)} nets of the cone")
    return order, readers


def search(graph, order, readers, nets, want, count):
    words = max(1, count // 64)
    ones = np.full(words, np.uint64(2 ** 64 - 1), dtype=np.uint64)
    valid = ones.copy()
    if count < 64:
        valid[0] = np.uint64((1 << count) - 1)
    want = want & valid
    inverse = ~want & valid

    values = {net: variable_vector(position, count) for position, net in enumerate(nets)}
    users = {net: len(readers[net]) for net in order}
    matches = []
    inverted = []
    for net in order:
        if net not in values:
            driver = graph.drivers[net]
            inputs = {}
            for pin, source in driver.inputs.items():
                inputs[pin] = values[source] if source in values else constant_vector(graph, source, ones)
            values[net] = evaluate_tree(driver.tree, inputs, ones)
            for source in set(driver.inputs.values()):
                if source in users:
                    users[source] -= 1
                    if users[source] == 0:
                        del values[source]
        vector = values[net] & valid
        if np.array_equal(vector, want):
            matches.append(net)
        elif np.array_equal(vector, inverse):
            inverted.append(net)
        if users[net] == 0:
            del values[net]
    return matches, inverted


def constant_vector(graph, net, ones):
    if net == "1'b1":
        return ones.copy()
    if net == "1'b0":
        return np.zeros_like(ones)
    driver = graph.drivers[net]
    inputs = {pin: constant_vector(graph, source, ones) for pin, source in driver.inputs.items()}
    return evaluate_tree(driver.tree, inputs, ones)


def describe(graph, net):
    driver = graph.drivers[net]
    return {
        "net": net,
        "driver": driver.instance,
        "pin": driver.pin,
        "cell": driver.cell,
        "loads": len(graph.loads.get(net, [])),
    }


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append",
                        help="repeat for macro Liberty files, which give the black boxes' pin directions")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top")
    parser.add_argument("--black-box", action="append", default=None,
                        help="cell name pattern whose outputs are sources (default RM_IHPSG13_*)")
    parser.add_argument("--support-limit", type=int, default=SUPPORT_LIMIT)
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        cells = read_cells(arguments.liberty, arguments.black_box or ["RM_IHPSG13_*"])
        netlist = parse_netlist(arguments.netlist, arguments.top)
        graph = Graph(netlist, cells)
        prelude, variables, targets = read_targets(arguments.targets)
        read_time = time.monotonic() - started
        print(f"read {len(netlist.instances)} instances, {len(graph.drivers)} driven nets, "
              f"{len(graph.flops)} registers in {read_time:.1f} s")

        results = []
        for target in targets:
            began = time.monotonic()
            nets = []
            widths = []
            support = {}
            for variable in target["support"]:
                bound = bind(graph, netlist, variable, variables[variable])
                nets += bound
                widths.append(len(bound))
                support[variable] = bound
            if len(set(nets)) != len(nets):
                raise Failure(f"target {target['name']}: a net appears twice in the support")
            if len(nets) > arguments.support_limit:
                raise Failure(f"target {target['name']}: support of {len(nets)} bits is over the "
                              f"limit of {arguments.support_limit}")
            count = 1 << len(nets)
            try:
                want = reference(prelude, target["function"], target["support"], widths, count)
            except Exception as error:
                raise Failure(f"target {target['name']}: function failed: {error!r}")
            order, readers = cone(graph, nets)
            matches, inverted = search(graph, order, readers, nets, want, count)
            elapsed = time.monotonic() - began
            required = bool(target.get("required", False))
            results.append({
                "name": target["name"],
                "required": required,
                "support_bits": len(nets),
                "support": support,
                "cone_nets": len(order) - len(nets),
                "matches": [describe(graph, net) for net in matches],
                "inverted": [describe(graph, net) for net in inverted],
                "seconds": round(elapsed, 3),
            })
            found = "MATCH" if matches else ("INVERTED ONLY" if inverted else "NONE")
            print(f"{found:13} {target['name']}: {len(matches)} matches, {len(inverted)} inverted, "
                  f"{len(nets)} support bits, {len(order) - len(nets)} cone nets, {elapsed:.2f} s")
    except (Failure, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    missing = [result["name"] for result in results if result["required"] and not result["matches"]]
    report = {
        "netlist": arguments.netlist,
        "liberty": arguments.liberty,
        "targets": arguments.targets,
        "read_seconds": round(read_time, 3),
        "total_seconds": round(time.monotonic() - started, 3),
        "missing_required": missing,
        "results": results,
    }
    with open(arguments.out, "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")
    if missing:
        print(f"FAIL required targets without a match: {', '.join(missing)}")
        return 1
    print(f"PASS {len(results)} targets, every required one matched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
