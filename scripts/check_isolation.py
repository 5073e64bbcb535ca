#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, connect, evaluate, read_liberty, read_verilog  # noqa: E402

# engine inputs that are not data: the clock comes from the ICG and the reset from an always-on pwr_seq register;
# scan_en and scan_in are gated like data, since test_mode holds the gating open through shift
NOT_DATA = ["clk", "rst_n"]


def kit_liberty():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set")
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("SIMPLE", "AO", "OA", "INVBUF", "SEQ"):
            found = glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")
            found = [path for path in found if "FAKE" not in path]
            if len(found) != 1:
                raise NetlistError(f"kit liberty {group} {vt}: {len(found)} files")
            paths.extend(found)
    return paths


class Checker:
    def __init__(self, netlist, cells, engine_pattern, clamp_pattern, test_ports):
        self.netlist = netlist
        self.cells = cells
        self.engines = sorted(name for name, instance in netlist.instances.items()
                              if fnmatch.fnmatchcase(name, engine_pattern))
        self.clamp_pattern = clamp_pattern
        self.test_ports = test_ports
        self.cones = {}

    def cell_of(self, instance_name):
        return self.cells[self.netlist.instances[instance_name].cell]

    def driver(self, bit):
        if bit.startswith("1'b"):
            return ("constant", bit)
        drivers = self.netlist.drivers.get(bit, [])
        if len(drivers) != 1:
            return ("none" if not drivers else "several", bit)
        return drivers[0]

    def open_cone(self, bit, limit=64):
        # a clamp-open net comes from clamp registers and test ports through combinational cells only
        if bit in self.cones:
            return self.cones[bit]
        registers = set()
        ports = set()
        gates = []
        problems = []
        stack = [bit]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, pin = self.driver(net)
            if kind == "constant":
                continue
            if kind in ("none", "several"):
                problems.append(f"net {net} has {kind} driver")
                continue
            if kind == "port":
                if pin.split("[")[0] in self.test_ports:
                    ports.add(pin)
                else:
                    problems.append(f"input port {pin}")
                continue
            instance = self.netlist.instances[kind]
            cell = self.cells[instance.cell]
            if kind in self.engines:
                problems.append(f"engine pin {kind}/{pin}")
                continue
            if cell.sequential:
                if fnmatch.fnmatchcase(kind, self.clamp_pattern):
                    registers.add(kind)
                else:
                    problems.append(f"register {kind}")
                continue
            gates.append(kind)
            if len(gates) > limit:
                problems.append("cone too large")
                break
            for pin_name, source in instance.bits.items():
                if cell.directions.get(pin_name.split("[")[0]) == "input":
                    stack.append(source)
        if not registers:
            problems.append("no clamp register")
        cone = (registers, ports, gates, problems)
        self.cones[bit] = cone
        return cone

    def net_value(self, bit, clamp, test, memo):
        # the clamp register state is the value at its D input
        if bit in memo:
            return memo[bit]
        kind, pin = self.driver(bit)
        if kind == "constant":
            value = bit == "1'b1"
        elif kind == "port":
            value = test
        else:
            instance = self.netlist.instances[kind]
            cell = self.cells[instance.cell]
            if cell.sequential:
                if cell.state is None or cell.next_state is None:
                    raise NetlistError(f"clamp register {kind} ({instance.cell}) is not a plain flop")
                inputs = {name: False for name, direction in cell.directions.items() if direction == "input"}
                inputs["D"] = clamp
                state = evaluate(cell.next_state, inputs)
                value = evaluate(cell.functions[pin], {cell.state: state, cell.state_inverse: not state})
            else:
                values = {}
                for pin_name, source in instance.bits.items():
                    if cell.directions.get(pin_name) == "input":
                        values[pin_name] = self.net_value(source, clamp, test, memo)
                value = evaluate(cell.functions[pin], values)
        memo[bit] = value
        return value

    def gate_rows(self, instance_name, output_pin, data_pin):
        instance = self.netlist.instances[instance_name]
        cell = self.cells[instance.cell]
        problems = []
        controls = []
        for pin_name, bit in instance.bits.items():
            if cell.directions.get(pin_name) != "input" or pin_name == data_pin:
                continue
            registers, ports, gates, cone_problems = self.open_cone(bit)
            if cone_problems:
                problems.append(f"{pin_name}: " + ", ".join(cone_problems))
            controls.append((pin_name, bit))
        if not controls:
            problems.append("no clamp input")
        if problems:
            return None, problems
        rows = {}
        for clamp, test, data in itertools.product((False, True), repeat=3):
            memo = {}
            values = {data_pin: data}
            for pin_name, bit in controls:
                values[pin_name] = self.net_value(bit, clamp, test, memo)
            rows[(clamp, test, data)] = evaluate(cell.functions[output_pin], values)
        return rows, []

    @staticmethod
    def isolates(rows):
        faults = []
        if rows[(True, False, False)] or rows[(True, False, True)]:
            faults.append("not 0 while clamped")
        for clamp, test in ((False, False), (False, True), (True, True)):
            if rows[(clamp, test, False)] or not rows[(clamp, test, True)]:
                faults.append(f"does not pass data with clamp {int(clamp)} and test_mode {int(test)}")
        return faults

    def engine_pins(self, engine):
        instance = self.netlist.instances[engine]
        cell = self.cells[instance.cell]
        for pin_name, bit in instance.bits.items():
            yield pin_name, cell.directions[pin_name.split("[")[0]], bit

    def check_output(self, engine, pin_name, bit):
        # A buffer or inverter between the pin and its clamp gate is a VDD cell whose input floats while the engine
        # is off, so each one is a fault. The gate after it is still judged, with the polarity that it receives.
        faults = []
        clamp_gates = []
        between = []
        stack = [(bit, False, [])]
        while stack:
            net, inverted, chain = stack.pop()
            for load, load_pin in self.netlist.loads.get(net, []):
                if load == "port":
                    faults.append(f"reaches top port {load_pin} directly")
                    continue
                if load in self.engines:
                    faults.append(f"reaches {load}/{load_pin} directly")
                    continue
                cell = self.cell_of(load)
                instance = self.netlist.instances[load]
                inputs = [name for name, direction in cell.directions.items() if direction == "input"]
                outputs = [name for name, direction in cell.directions.items() if direction == "output"]
                if cell.sequential or len(outputs) != 1 or outputs[0] not in cell.functions:
                    faults.append(f"reaches {load} ({cell.name}), not a gate")
                    continue
                if len(inputs) == 1:
                    low = evaluate(cell.functions[outputs[0]], {inputs[0]: False})
                    high = evaluate(cell.functions[outputs[0]], {inputs[0]: True})
                    if low == high:
                        faults.append(f"reaches {load} ({cell.name}), a constant cell")
                    elif len(chain) >= 16:
                        faults.append("buffer chain longer than 16 cells")
                    else:
                        stack.append((instance.bits[outputs[0]], inverted != low, chain + [load]))
                        if load not in between:
                            between.append(load)
                    continue
                rows, problems = self.gate_rows(load, outputs[0], load_pin)
                if problems:
                    faults.append(f"reaches {load} ({cell.name}), whose other inputs are not clamp-open nets: "
                                  + "; ".join(problems))
                    continue
                if inverted:
                    rows = {(clamp, test, data): rows[(clamp, test, not data)] for clamp, test, data in rows}
                gate_faults = self.isolates(rows)
                if gate_faults:
                    faults.append(f"reaches {load} ({cell.name}), which " + " and ".join(gate_faults))
                    continue
                if chain:
                    faults.append(f"reaches clamp gate {load} ({cell.name}) through {len(chain)} "
                                  f"{'cell' if len(chain) == 1 else 'cells'} on VDD before it: {', '.join(chain)}")
                clamp_gates.append(load)
        return faults, clamp_gates, between

    def check_input(self, engine, pin_name, bit):
        # buffers and inverters after the gating gate stay on VDD and keep its value
        polarity = False
        net = bit
        for _ in range(16):
            kind, pin = self.driver(net)
            if kind in ("constant", "none", "several", "port"):
                return [f"driven by {kind} {pin}, not a gating gate"], None
            if kind in self.engines:
                return [f"driven by {kind}/{pin} directly"], None
            cell = self.cell_of(kind)
            instance = self.netlist.instances[kind]
            inputs = [name for name, direction in cell.directions.items() if direction == "input"]
            if cell.sequential or pin not in cell.functions:
                return [f"driven by {kind} ({cell.name}), not a gating gate"], None
            if len(inputs) == 1:
                if not evaluate(cell.functions[pin], {inputs[0]: False}) and \
                        evaluate(cell.functions[pin], {inputs[0]: True}):
                    net = instance.bits[inputs[0]]
                    continue
                if evaluate(cell.functions[pin], {inputs[0]: False}) and \
                        not evaluate(cell.functions[pin], {inputs[0]: True}):
                    polarity = not polarity
                    net = instance.bits[inputs[0]]
                    continue
                return [f"driven by {kind} ({cell.name}), a constant cell"], None
            break
        else:
            return ["buffer chain longer than 16 cells"], None
        gate = kind
        data_pins = [name for name in inputs if not self.is_open_net(instance.bits[name])]
        if len(data_pins) != 1:
            return [f"driven by {gate} ({cell.name}) with {len(data_pins)} data inputs, not a gating gate"], None
        rows, problems = self.gate_rows(gate, pin, data_pins[0])
        if problems:
            return [f"driven by {gate} ({cell.name}): " + "; ".join(problems)], None
        if polarity:
            rows = {key: not value for key, value in rows.items()}
        faults = self.isolates(rows)
        if faults:
            return [f"driven by {gate} ({cell.name}), which " + " and ".join(faults)], None
        if pin_name == "scan_en":
            # the false path to the engines' scan_in pins in func and sleep rests on this pin being the port
            # scan_en gated: with the port at 0 the pin is then 0 whatever the clamps do
            source, inverted = self.buffered_source(instance.bits[data_pins[0]])
            if source != ("port", "scan_en") or inverted:
                return [f"gated data is {source[0]} {source[1]}{' inverted' if inverted else ''}, "
                        f"not the port scan_en"], None
        return [], gate

    def buffered_source(self, bit):
        # the driver of a net through buffers and inverters, with whether it arrives inverted
        # On the routed top the scan_en port reaches the last station through about 80 repeaters along the spine.
        inverted = False
        net = bit
        for _ in range(256):
            kind, pin = self.driver(net)
            if kind in ("constant", "none", "several", "port") or kind in self.engines:
                return (kind, pin), inverted
            cell = self.cell_of(kind)
            inputs = [name for name, direction in cell.directions.items() if direction == "input"]
            if cell.sequential or pin not in cell.functions or len(inputs) != 1:
                return (kind, cell.name), inverted
            if not evaluate(cell.functions[pin], {inputs[0]: True}):
                inverted = not inverted
            net = self.netlist.instances[kind].bits[inputs[0]]
        return ("chain", "longer than 256 cells"), inverted

    def is_open_net(self, bit):
        registers, ports, gates, problems = self.open_cone(bit)
        return not problems


def main():
    parser = argparse.ArgumentParser(description="clamps and gating on every engine pin of a top netlist")
    parser.add_argument("--netlist", default=os.environ.get("TOP_NETLIST"),
                        help="flat top netlist (default: $TOP_NETLIST)")
    parser.add_argument("--engine-lib", default=os.environ.get("TOP_ENGINE_LIB"),
                        help="engine liberty with its pin directions (default: $TOP_ENGINE_LIB)")
    parser.add_argument("--top", default="ldpc_top")
    parser.add_argument("--engines", default="u_engine_*", help="engine instance names")
    parser.add_argument("--count", type=int, default=8, help="engines expected")
    parser.add_argument("--clamp-registers", default="u_station_*clamp*", help="clamp register instance names")
    parser.add_argument("--test-port", action="append", default=None, help="ports that may hold a clamp open")
    arguments = parser.parse_args()

    try:
        if not arguments.netlist:
            raise NetlistError("no netlist: set TOP_NETLIST or give --netlist")
        if not arguments.engine_lib:
            raise NetlistError("no engine liberty: set TOP_ENGINE_LIB or give --engine-lib")
        for path in (arguments.netlist, arguments.engine_lib):
            if not os.path.isfile(path):
                raise NetlistError(f"{path} is missing")
        cells = read_liberty(kit_liberty() + [arguments.engine_lib])
        netlist = connect(read_verilog(arguments.netlist, arguments.top), cells)
        checker = Checker(netlist, cells, arguments.engines, arguments.clamp_registers,
                          arguments.test_port or ["test_mode"])
        if len(checker.engines) != arguments.count:
            raise NetlistError(f"{len(checker.engines)} instances match {arguments.engines}, "
                               f"{arguments.count} expected")
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_isolation: cannot run: {error}")
        print("ISOLATION FAIL")
        return 2

    print(f"netlist {arguments.netlist}")
    failures = []
    buffered_pins = 0
    buffers = set()
    for engine in checker.engines:
        counts = {"output": 0, "buffered": 0, "input": 0, "other": 0, "unloaded": 0}
        registers = set()
        for pin_name, direction, bit in checker.engine_pins(engine):
            if direction == "output":
                faults, gates, between = checker.check_output(engine, pin_name, bit)
                if between:
                    counts["buffered"] += 1
                    buffered_pins += 1
                    buffers.update(between)
                if not faults and not gates:
                    counts["unloaded"] += 1
                elif not faults:
                    counts["output"] += 1
                for gate in gates:
                    gate_instance = netlist.instances[gate]
                    for gate_pin, gate_bit in gate_instance.bits.items():
                        if cells[gate_instance.cell].directions.get(gate_pin) != "input":
                            continue
                        if checker.is_open_net(gate_bit):
                            registers |= checker.open_cone(gate_bit)[0]
            elif any(fnmatch.fnmatchcase(pin_name, pattern) for pattern in NOT_DATA):
                counts["other"] += 1
                continue
            else:
                faults, gate = checker.check_input(engine, pin_name, bit)
                if not faults:
                    counts["input"] += 1
            for fault in faults:
                failures.append(f"{engine}/{pin_name}: {fault}")
        print(f"{engine}: {counts['output']} outputs clamped at the pin, {counts['buffered']} behind buffers, "
              f"{counts['unloaded']} outputs unloaded, {counts['input']} data inputs gated, "
              f"{counts['other']} other inputs not gated ({', '.join(NOT_DATA)}); "
              f"clamp registers {', '.join(sorted(registers)) or 'none'}")
    if buffers:
        print(f"{len(buffers)} buffers and inverters on VDD between {buffered_pins} engine output pins and their "
              f"clamp gates")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        pins = {failure.split(": ", 1)[0] for failure in failures}
        print(f"ISOLATION FAIL ({len(failures)} faults on {len(pins)} pins)")
        return 1
    print("ISOLATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
