#!/usr/bin/env python3
"""Cones of a functional ECO, from the resynthesized netlist, as a Tcl plan for flow/eco/netlist.tcl.

The plan names each gate of the new netlist that lies in the fan-in of a changed register or of a changed output
port, back to register outputs, ports and constants, and says how its pins join the routed database: by a new net,
by the net of a register pin of the same name, by the net behind a port, or by a tie cell.
"""

import argparse
import fnmatch
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")


def lef_pins(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = None
        pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, top):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.alias = {}
        text = open(path).read()
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
        if not match:
            sys.exit(f"eco_cone: no module {top} in {path}")
        self.parse(list(tokens(match.group(1))))

    def parse(self, items):
        position = items.index(";") + 1
        while position < len(items):
            word = items[position]
            end = items.index(";", position)
            statement = items[position:end]
            position = end + 1
            if word in ("input", "output", "inout", "wire", "reg"):
                self.declare(statement)
            elif word == "assign":
                equal = statement.index("=")
                left = self.bits(statement[1:equal])
                right = self.bits(statement[equal + 1:])
                if len(left) != len(right):
                    sys.exit(f"eco_cone: assign of unequal widths: {' '.join(statement)}")
                for a, b in zip(left, right):
                    self.alias.setdefault(a, []).append(b)
                    self.alias.setdefault(b, []).append(a)
            else:
                self.instance(statement)

    def declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        low, high = 0, 0
        vector = False
        if rest and rest[0] == "[":
            close = rest.index("]")
            high, low = int(rest[1]), int(rest[3])
            vector = True
            rest = rest[close + 1:]
        for name in [word for word in rest if word != ","]:
            self.widths[name] = (min(low, high), max(low, high)) if vector else None
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind

    def bits(self, expression):
        if not expression:
            return []
        if expression[0] == "{":
            parts = []
            depth = 0
            current = []
            for word in expression[1:-1]:
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                if word == "," and depth == 0:
                    parts.append(current)
                    current = []
                else:
                    current.append(word)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        word = expression[0]
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", word)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        if len(expression) >= 4 and expression[1] == "[":
            if expression[3] == ":":
                high, low = int(expression[2]), int(expression[4])
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            return [f"{word}[{expression[2]}]"]
        width = self.widths.get(word)
        if width:
            return [f"{word}[{index}]" for index in range(width[1], width[0] - 1, -1)]
        return [word]

    def instance(self, statement):
        master, name = statement[0], statement[1]
        if statement[2] == "#":
            sys.exit(f"eco_cone: parameterized instance {name}")
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 2
                cursor = start
                while True:
                    if statement[cursor] == "(":
                        depth += 1
                    elif statement[cursor] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                pins[pin] = self.bits(statement[start + 1:cursor])
                position = cursor + 1
            else:
                position += 1
        self.cells[name] = (master, pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start-registers", required=True, help="register names of the start database, one a line")
    parser.add_argument("--new", action="append", default=[], help="units whose registers may be new")
    parser.add_argument("--changed", action="append", default=[], help="registers whose next state changes")
    parser.add_argument("--port", action="append", default=[], help="output ports whose drivers change")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    directions = lef_pins(options.lef)
    netlist = Netlist(options.netlist, options.top)
    # the database escapes the brackets of instance names
    start_registers = set(line.strip().replace("\\[", "[").replace("\\]", "]")
                          for line in open(options.start_registers) if line.strip())

    # one name for each group of nets that assigns join
    canonical = {}
    for bit in list(netlist.alias):
        if bit in canonical:
            continue
        group = []
        stack = [bit]
        while stack:
            item = stack.pop()
            if item in canonical:
                continue
            canonical[item] = None
            group.append(item)
            stack.extend(netlist.alias.get(item, []))
        constants = [item for item in group if item.startswith("1'b")]
        ports = [item for item in group if item.split("[")[0] in netlist.ports]
        head = (constants or ports or sorted(group))[0]
        for item in group:
            canonical[item] = head

    def net_of(bit):
        return canonical.get(bit, bit)

    def is_port(bit):
        return any(item.split("[")[0] in netlist.ports for item in netlist.alias.get(bit, [])) \
            or bit.split("[")[0] in netlist.ports

    def port_name(bit):
        for item in [bit] + netlist.alias.get(bit, []):
            if item.split("[")[0] in netlist.ports:
                return item
        return None

    # drivers
    driver = {}
    for name, (master, pins) in netlist.cells.items():
        if master not in directions:
            sys.exit(f"eco_cone: no LEF for {master} ({name})")
        for pin, bits in pins.items():
            direction = directions[master].get(pin, directions[master].get(f"{pin}[0]"))
            if direction is None:
                sys.exit(f"eco_cone: {master} has no pin {pin}")
            if direction == "OUTPUT":
                for position, bit in enumerate(bits):
                    driver[net_of(bit)] = (name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]")

    # registers and blocks bound the cones; their names match between the netlists
    registers = {name for name, (master, _) in netlist.cells.items()
                 if SEQUENTIAL.match(master) or not re.search(r"_ASAP7_75t_[A-Z]+$", master)}
    # registers of the new netlist that the start lacks are new only inside the patch's units; elsewhere they are
    # registers that synthesis named by number, which no cone may reach
    unmatched = sorted(name for name in registers if name not in start_registers)
    new_registers = [name for name in unmatched if any(fnmatch.fnmatchcase(name, pattern) for pattern in options.new)]
    outside = set(unmatched) - set(new_registers)
    changed = sorted(name for name in registers if name in start_registers
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in options.changed))
    for name in new_registers:
        if not SEQUENTIAL.match(netlist.cells[name][0]):
            sys.exit(f"eco_cone: new instance {name} of {netlist.cells[name][0]} is no register")
    ports = sorted(port for port in (bit for name in netlist.ports for bit in netlist.bits([name]))
                   if any(fnmatch.fnmatchcase(port, pattern) for pattern in options.port))
    for port in ports:
        if netlist.ports[port.split("[")[0]] != "output":
            sys.exit(f"eco_cone: {port} is no output")

    # the cones, back to registers, ports and constants
    gates = {}
    references = {}

    # synthesis's buffers are left out of the copies, and their loads take the buffer's input
    def unbuffered(net):
        while net in driver and netlist.cells[driver[net][0]][0].startswith("BUFx"):
            net = net_of(netlist.cells[driver[net][0]][1]["A"][0])
        return net

    def reference(bit):
        net = net_of(bit)
        if net.startswith("1'b"):
            return ("const", net[-1])
        if is_port(net):
            return ("port", port_name(net))
        net = unbuffered(net)
        if net.startswith("1'b"):
            return ("const", net[-1])
        if is_port(net):
            return ("port", port_name(net))
        if net in driver and driver[net][0] in registers:
            if driver[net][0] in outside:
                sys.exit(f"eco_cone: a cone reaches {driver[net][0]}, which the start database lacks")
            return ("reg", driver[net][0], driver[net][1])
        if net not in driver:
            sys.exit(f"eco_cone: net {net} has no driver")
        return ("net", net)

    def trace(bit):
        stack = [bit]
        while stack:
            ref = reference(stack.pop())
            if ref[0] != "net" or ref[1] in references:
                continue
            references[ref[1]] = ref
            gate = driver[ref[1]][0]
            if gate in gates:
                continue
            gates[gate] = netlist.cells[gate]
            master, pins = gates[gate]
            for pin, bits in pins.items():
                if directions[master][pin] == "INPUT":
                    stack.extend(bits)

    endpoints = []
    shares = {}
    for name in changed + new_registers:
        master, pins = netlist.cells[name]
        before = len(gates)
        for pin, bits in pins.items():
            if directions[master].get(pin) == "INPUT" and pin not in ("CLK",):
                for bit in bits:
                    trace(bit)
                    endpoints.append((name, pin, reference(bit)))
        unit = name.split(".")[0]
        shares[unit] = shares.get(unit, 0) + len(gates) - before
    for port in ports:
        net = unbuffered(net_of(port))
        if net.startswith("1'b"):
            endpoints.append(("", port, ("const", net[-1])))
            continue
        if net not in driver:
            sys.exit(f"eco_cone: output {port} has no driver")
        gate, pin = driver[net]
        if gate in registers:
            endpoints.append(("", port, ("reg", gate, pin)))
            continue
        references[net] = ("net", net)
        gates[gate] = netlist.cells[gate]
        master, pins = gates[gate]
        for input_pin, bits in pins.items():
            if directions[master][input_pin] == "INPUT":
                for bit in bits:
                    trace(bit)
        endpoints.append(("", port, ("net", net)))
    shares["ports"] = len(gates) - sum(shares.values())

    def tcl(ref):
        return "{" + " ".join(ref) + "}"

    numbers = {net: index for index, net in enumerate(sorted(references))}
    with open(options.out, "w") as plan:
        plan.write("# written by scripts/eco_cone.py from %s\n" % options.netlist)
        plan.write("set eco_new_registers {\n")
        for name in new_registers:
            master, pins = netlist.cells[name]
            clock = net_of(pins["CLK"][0]) if pins.get("CLK") else "none"
            plan.write("    {%s %s %s}\n" % (name, master, clock))
        plan.write("}\nset eco_changed_registers {\n")
        for name in changed:
            plan.write("    {%s}\n" % name)
        plan.write("}\nset eco_gates {\n")
        for index, gate in enumerate(sorted(gates)):
            master, pins = gates[gate]
            connections = []
            for pin, bits in sorted(pins.items()):
                if not bits:
                    connections.append("{%s {open}}" % pin)
                    continue
                if len(bits) != 1:
                    sys.exit(f"eco_cone: gate {gate} pin {pin} is {len(bits)} bits wide")
                if directions[master][pin] == "OUTPUT":
                    net = net_of(bits[0])
                    ref = ("net", f"eco_net_{numbers[net]}") if net in numbers else ("open",)
                else:
                    ref = reference(bits[0])
                    if ref[0] == "net":
                        ref = ("net", f"eco_net_{numbers[ref[1]]}")
                connections.append("{%s %s}" % (pin, tcl(ref)))
            outputs = " ".join(pin for pin in sorted(pins) if directions[master][pin] == "OUTPUT")
            plan.write("    {eco_cell_%d %s {%s} {%s} {%s}}\n" % (index, master, gate, " ".join(connections), outputs))
        plan.write("}\nset eco_endpoints {\n")
        for name, pin, ref in endpoints:
            if ref[0] == "net":
                ref = ("net", f"eco_net_{numbers[ref[1]]}")
            plan.write("    {{%s} {%s} %s}\n" % (name, pin, tcl(ref)))
        plan.write("}\n")
    print(f"eco_cone: {len(new_registers)} new registers, {len(changed)} changed registers, {len(ports)} ports, "
          f"{len(gates)} gates in their cones; {len(outside)} registers outside the patch's units named otherwise "
          f"than in the start and reached by no cone")
    print("eco_cone: gates first reached from " + ", ".join(f"{unit} {count}" for unit, count in sorted(shares.items())))


if __name__ == "__main__":
    main()
