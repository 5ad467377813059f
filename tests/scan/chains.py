#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;:\[\]]")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE_CELL = re.compile(r"^sg13g2_tie")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.inputs = set()
        self.instances = []  # (cell, name, {pin: nets})
        self.by_name = {}


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = TOKEN.findall(open(path).read())
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(name_of(tokens[position + 1]))
            modules[module.name] = module
            position = parse_module(module, tokens, position + 2)
    return modules


def parse_module(module, tokens, position):
    while tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        statement = []
        while tokens[position] != ";":
            statement.append(tokens[position])
            position += 1
        position += 1
        parse_statement(module, statement)
    return position + 1


def parse_statement(module, words):
    if not words:
        return
    keyword = words[0]
    if keyword in ("input", "output", "inout", "wire"):
        width = 1
        rest = words[1:]
        if rest and rest[0] == "[":
            width = abs(int(rest[1]) - int(rest[3])) + 1
            rest = rest[5:]
        for word in rest:
            if word == ",":
                continue
            net = name_of(word)
            module.widths[net] = max(width, module.widths.get(net, 1))
            if keyword == "input":
                module.inputs.add(net)
        return
    if keyword == "assign":
        raise SystemExit("assign statements are not handled: " + " ".join(words))
    cell, instance = words[0], name_of(words[1])
    pins = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ".":
            pin = words[position + 1]
            depth = 0
            expression = []
            position += 3
            while depth > 0 or words[position] != ")":
                if words[position] == "(":
                    depth += 1
                if words[position] == ")":
                    depth -= 1
                expression.append(words[position])
                position += 1
            pins[pin] = [name_of(word) for word in expression if word not in ("{", "}", ",")]
        position += 1
    module.instances.append((cell, instance, pins))
    module.by_name[instance] = (cell, pins)


def bits(module, nets):
    expanded = []
    for net in nets:
        width = module.widths.get(net, 1)
        if width > 1 and "[" not in net:
            expanded += [f"{net}[{index}]" for index in range(width - 1, -1, -1)]
        else:
            expanded.append(net)
    return expanded


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.loads = {}
        for module in modules.values():
            drivers = self.drivers[module.name] = {}
            loads = self.loads[module.name] = {}
            for cell, instance, pins in module.instances:
                child = modules.get(cell)
                for pin, nets in pins.items():
                    nets = bits(module, nets)
                    if child is not None:
                        width = child.widths.get(pin, 1)
                        names = [f"{pin}[{index}]" for index in range(width - 1, -1, -1)] if width > 1 else [pin]
                        pairs = zip(names, nets)
                        output = lambda name: name.split("[")[0] not in child.inputs
                    else:
                        pairs = [(pin, nets[0])] if nets else []
                        output = lambda name: name in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO", "Q_N")
                    for name, net in pairs:
                        if output(name):
                            drivers[net] = (cell, instance, name)
                        else:
                            loads.setdefault(net, []).append((cell, instance, name))

    def flops(self, module_name):
        """Scan flops below a module: (all, parked), where a parked flop has its clock on a tie cell."""
        module = self.modules[module_name]
        count = 0
        parked = 0
        for cell, instance, pins in module.instances:
            if SCAN_FLOP.match(cell):
                count += 1
                clock = self.pin_net(module_name, instance, "CLK")
                driver = self.drivers[module_name].get(clock)
                if driver and TIE_CELL.match(driver[0]):
                    parked += 1
            elif cell in self.modules:
                inner, inner_parked = self.flops(cell)
                count += inner
                parked += inner_parked
        return count, parked

    def pin_net(self, module_name, instance, pin):
        module = self.modules[module_name]
        cell, pins = module.by_name[instance]
        base = pin.split("[")[0]
        nets = bits(module, pins.get(base, []))
        if pin == base:
            return nets[0] if nets else None
        width = self.modules[cell].widths[base]
        index = int(pin.split("[")[1].rstrip("]"))
        return nets[width - 1 - index] if len(nets) == width else None

    def trace(self, module_name, net, flops=None):
        """Flops and inversions from a net back to an input port: (count, inverted, port or None, reason)."""
        count = 0
        inverted = 0
        drivers = self.drivers[module_name]
        module = self.modules[module_name]
        while True:
            if net.split("[")[0] in module.inputs:
                return count, inverted, net, ""
            if net not in drivers:
                return count, inverted, None, f"{net} has no driver"
            cell, instance, pin = drivers[net]
            if SCAN_FLOP.match(cell):
                count += 1
                pin = "SCD"
                if flops is not None:
                    flops.append(instance)
            elif PASS_CELL.match(cell):
                pin = "A"
            elif INVERTER.match(cell):
                inverted ^= 1
                pin = "A"
            elif cell in self.modules:
                inner, inner_inverted, port, reason = self.trace(cell, pin)
                count += inner
                inverted ^= inner_inverted
                if port is None:
                    return count, inverted, None, f"in {instance}: {reason}"
                pin = port
            else:
                return count, inverted, None, f"{net} is driven by {cell} {instance}"
            next_net = self.pin_net(module_name, instance, pin)
            if next_net is None:
                return count, inverted, None, f"{instance} has no net on {pin}"
            net = next_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="file for the testbench's expected lengths")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    design = Design(read_netlists(arguments.netlists))
    top = design.modules[arguments.top]
    chains = top.widths["scan_out"]
    lengths = []
    total = 0
    broken = 0
    for index in range(chains):
        length, inverted, port, reason = design.trace(arguments.top, f"scan_out[{index}]")
        if port != f"scan_in[{index}]":
            broken += 1
            reason = reason or f"reaches {port}"
            print(f"chain {index}: broken after {length} flops from scan_out ({reason})")
            length, inverted = -1, 0
        else:
            total += length
            print(f"chain {index}: {length} flops" + (", inverted" if inverted else ""))
        lengths.append((length, inverted))
    # A spare flop waits with its clock tied, so it can hold no chain. Once a fix clocks it, it
    # counts as any other flop and must be on a chain.
    flops, parked = design.flops(arguments.top)
    print(f"scan flops: {flops} in the netlist, {total} on chains, {parked} parked with a tied clock")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as out:
            out.write(f"+chains={chains}\n")
            for index, (length, inverted) in enumerate(lengths):
                out.write(f"+length{index}={length}\n+inverted{index}={inverted}\n")
    if broken or flops - parked != total:
        sys.exit(1)


if __name__ == "__main__":
    main()
