#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_isolation import kit_liberty  # noqa: E402
from netlist import NetlistError, connect, evaluate, read_liberty, read_verilog  # noqa: E402


def escaped(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def port_name(bit):
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


class ShiftValues:
    # the value of a net in shift, from the test ports through gates; None where it depends on a flop or data
    def __init__(self, netlist, cells, ports):
        self.netlist = netlist
        self.cells = cells
        self.ports = ports
        self.memo = {}

    def value(self, net, depth=24):
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'b"):
            return net == "1'b1"
        drivers = self.netlist.drivers.get(net, [])
        result = None
        if len(drivers) == 1 and drivers[0][0] == "port":
            result = True if port_name(drivers[0][1])[0] in self.ports else None
        elif len(drivers) == 1 and depth > 0:
            name, pin = drivers[0]
            instance = self.netlist.instances[name]
            cell = self.cells[instance.cell]
            if not cell.sequential and pin in cell.functions:
                inputs = {input_pin: self.value(bit, depth - 1) for input_pin, bit in instance.bits.items()
                          if cell.directions.get(input_pin) == "input"}
                results = set(evaluate(cell.functions[pin], values) for values in assignments(inputs))
                if len(results) == 1:
                    result = results.pop()
        self.memo[net] = result
        return result

    def passes(self, name, pin):
        # a gate passes its pin in shift when its other inputs hold it open; returns the polarity, or None
        instance = self.netlist.instances[name]
        cell = self.cells[instance.cell]
        outputs = [output for output, direction in cell.directions.items() if direction == "output"]
        if cell.sequential or len(outputs) != 1 or outputs[0] not in cell.functions:
            return None
        others = {input_pin: self.value(bit) for input_pin, bit in instance.bits.items()
                  if cell.directions.get(input_pin) == "input" and input_pin != pin}
        polarities = set()
        for values in assignments(others):
            low = evaluate(cell.functions[outputs[0]], dict(values, **{pin: False}))
            high = evaluate(cell.functions[outputs[0]], dict(values, **{pin: True}))
            polarities.add(None if low == high else low)
        if len(polarities) != 1:
            return None
        return polarities.pop()


def assignments(inputs):
    unknown = [pin for pin, value in inputs.items() if value is None]
    for number in range(1 << len(unknown)):
        values = dict(inputs)
        for position, pin in enumerate(unknown):
            values[pin] = bool(number >> position & 1)
        yield values


def leads_on(netlist, cells, shift, segments, name, scan_out):
    # whether a cell's output reaches a scan stage through cells that pass it in shift: a scan input, a lockup
    # latch, a block's chain or the chain's port. The search has no depth limit, since hold repair strings dozens of
    # buffers on a chain, and stops at the cells it has seen.
    seen = {name}
    frontier = [name]
    while frontier:
        following = []
        for current in frontier:
            instance = netlist.instances[current]
            cell = cells[instance.cell]
            outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
            net = instance.bits[outputs[0]]
            for load, pin in netlist.loads.get(net, []):
                if load == "port":
                    if pin == scan_out:
                        return True
                    continue
                load_cell = cells[netlist.instances[load].cell]
                if netlist.instances[load].cell in segments and pin.startswith("scan_in["):
                    return True
                if load_cell.sequential and pin == "SI":
                    return True
                if load_cell.sequential and pin == "D" and load_cell.name.startswith(("DLL", "DHL")):
                    return True
                if load not in seen and shift.passes(load, pin) is not None:
                    seen.add(load)
                    following.append(load)
        frontier = following
    return False


def read_segments(options):
    segments = {}
    for option in options:
        if "=" not in option:
            raise NetlistError(f"--segment {option}: CELL=FILE expected")
        cell, path = option.split("=", 1)
        chains = {}
        with open(path) as stream:
            header = stream.readline().split()
            if header != ["chain", "length", "inverted"]:
                raise NetlistError(f"{path}: not a scan summary")
            for line in stream:
                chain, length, inverted = line.split()
                chains[int(chain)] = (int(length), inverted == "1")
        segments[cell] = chains
    return segments


def write_block_model(stream, cells, cell_name, chains):
    # a hardened block on the chains: shift registers of its summary's lengths, every other output at 0
    if cell_name not in cells:
        raise NetlistError(f"--segment {cell_name}: no liberty cell of that name")
    cell = cells[cell_name]
    for pin in ("clk", "scan_en", "scan_in", "scan_out"):
        if pin not in cell.directions:
            raise NetlistError(f"{cell_name} has no pin {pin}")
    high, low = cell.buses.get("scan_out") or (0, 0)
    for chain, (length, _) in sorted(chains.items()):
        if chain < min(high, low) or chain > max(high, low):
            raise NetlistError(f"{cell_name}: chain {chain} of the summary has no scan_out bit")
        if length < 1:
            raise NetlistError(f"{cell_name}: chain {chain} of the summary has length {length}")

    ports = []
    for pin, direction in cell.directions.items():
        span = cell.buses.get(pin)
        width = "" if span is None else f"[{span[0]}:{span[1]}] "
        ports.append(f"  {direction} wire {width}{escaped(pin)}")
    stream.write(f"module {escaped(cell_name)} (\n")
    stream.write(",\n".join(ports))
    stream.write("\n);\n")
    for chain, (length, _) in sorted(chains.items()):
        stream.write(f"  reg [{length - 1}:0] chain_{chain};\n")
    for chain, (length, _) in sorted(chains.items()):
        stream.write("\n  always @(posedge clk) begin\n")
        stream.write("    if (scan_en) begin\n")
        if length == 1:
            stream.write(f"      chain_{chain} <= scan_in[{chain}];\n")
        else:
            stream.write(f"      chain_{chain} <= {{chain_{chain}[{length - 2}:0], scan_in[{chain}]}};\n")
        stream.write("    end\n  end\n")
    stream.write("\n")
    for pin, direction in cell.directions.items():
        if direction != "output":
            continue
        span = cell.buses.get(pin)
        bits = [None] if span is None else range(min(span), max(span) + 1)
        for bit in bits:
            target = escaped(pin) if bit is None else f"{escaped(pin)}[{bit}]"
            if pin == "scan_out" and bit in chains:
                length, inverted = chains[bit]
                stream.write(f"  assign {target} = chain_{bit}[{length - 1}] ^ 1'b{int(inverted)};\n")
            else:
                stream.write(f"  assign {target} = 1'b0;\n")
    stream.write("endmodule\n")


def trace_chain(netlist, cells, shift, scan_in, scan_out, segments):
    # buffers, inverters, open gates and lockup latches pass the bit in the same cycle, so only scan flops are stages
    flops = []
    inverted = False
    net = scan_in
    visited = set()
    while True:
        if net == scan_out:
            return flops, inverted
        if net in visited:
            raise NetlistError(f"chain from {scan_in} loops at {net}")
        visited.add(net)
        steps = []
        for load, pin in netlist.loads.get(net, []):
            if load == "port":
                if pin == scan_out:
                    steps.append(("end", None, None))
                continue
            instance = netlist.instances[load]
            cell = cells[instance.cell]
            outputs = [name for name, direction in cell.directions.items() if direction == "output"]
            if instance.cell in segments and pin.startswith("scan_in["):
                steps.append(("segment", load, [f"scan_out[{pin[8:-1]}]"]))
            elif cell.sequential and "SI" in cell.directions and "SE" in cell.directions:
                if pin == "SI":
                    steps.append(("flop", load, outputs))
            elif cell.sequential and len(outputs) == 1 and pin in ("D",) and cell.name.startswith(("DLL", "DHL")):
                steps.append(("latch", load, outputs))
            elif shift.passes(load, pin) is not None:
                steps.append(("buffer", load, outputs))
        # a flop output feeds its own logic too, so the chain takes the strongest step: the port, a scan input,
        # a lockup latch, and only then a buffer, inverter or gate held open in shift that leads on to one of those
        candidates = steps
        steps = []
        for kind in ("end", "segment", "flop", "latch", "buffer"):
            chosen = [step for step in candidates if step[0] == kind]
            if kind == "buffer":
                chosen = [step for step in chosen if leads_on(netlist, cells, shift, segments, step[1], scan_out)]
            if chosen:
                steps = chosen
                break
        if not steps:
            kinds = ", ".join(f"{kind} {name}" for kind, name, _ in candidates) or "nothing"
            raise NetlistError(f"chain from {scan_in}: net {net} leads to {kinds}, none of which reaches a scan stage")
        if len(steps) != 1:
            kinds = ", ".join(f"{kind} {name}" for kind, name, _ in steps)
            raise NetlistError(f"chain from {scan_in}: net {net} leads to {kinds}, not exactly one stage")
        kind, name, outputs = steps[0]
        if kind == "end":
            return flops, inverted
        instance = netlist.instances[name]
        cell = cells[instance.cell]
        output = outputs[0]
        if kind == "segment":
            chain = int(output[9:-1])
            if chain not in segments[instance.cell]:
                raise NetlistError(f"{name}: no chain {chain} in the summary of {instance.cell}")
            length, stage_inverted = segments[instance.cell][chain]
            flops.extend((f"{name}/{chain}/{position}", "", False) for position in range(length))
        elif kind == "flop":
            state = cell.state
            low = evaluate(cell.next_state, {"D": False, "SE": True, "SI": False, "CLK": False})
            high = evaluate(cell.next_state, {"D": False, "SE": True, "SI": True, "CLK": False})
            if low == high:
                raise NetlistError(f"{name} ({cell.name}) does not shift SI")
            stage_inverted = evaluate(cell.functions[output], {state: high, cell.state_inverse: not high}) is False
            flops.append((name, output, stage_inverted))
        elif kind == "latch":
            stage_inverted = False
        else:
            input_pin = [pin_name for pin_name, bit in instance.bits.items() if bit == net][0]
            stage_inverted = shift.passes(name, input_pin)
        if stage_inverted:
            inverted = not inverted
        net = instance.bits[output]


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a stitched netlist and write its bench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="liberty of black boxes and macros")
    parser.add_argument("--segment", action="append", default=[],
                        help="CELL=FILE: the chains of a hardened block, from the scan_summary.tsv of its own run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.netlist):
            raise NetlistError(f"{arguments.netlist} is missing")
        for path in arguments.lib:
            if not os.path.isfile(path):
                raise NetlistError(f"{path} is missing")
        cells = read_liberty(kit_liberty() + arguments.lib)
        segments = read_segments(arguments.segment)
        netlist = connect(read_verilog(arguments.netlist, arguments.top), cells)

        inputs = sorted(set(port_name(bit)[0] for bit in netlist.inputs))
        outputs = sorted(set(port_name(bit)[0] for bit in netlist.outputs))
        for port in ("clk", "scan_en", "scan_in", "scan_out"):
            if port not in inputs + outputs:
                raise NetlistError(f"{arguments.top} has no port {port}")
        scan_inputs = sorted((bit for bit in netlist.inputs if port_name(bit)[0] == "scan_in"),
                             key=lambda bit: port_name(bit)[1])
        shift = ShiftValues(netlist, cells, ("scan_en", "test_mode"))
        chains = []
        for bit in scan_inputs:
            index = port_name(bit)[1]
            scan_out = f"scan_out[{index}]"
            if scan_out not in netlist.outputs:
                raise NetlistError(f"no port {scan_out}")
            flops, inverted = trace_chain(netlist, cells, shift, bit, netlist.find(scan_out), segments)
            if not flops:
                raise NetlistError(f"chain {index} holds no flop")
            chains.append((index, flops, inverted))

        scan_flops = sum(1 for instance in netlist.instances.values()
                         if "SI" in cells[instance.cell].directions and cells[instance.cell].sequential)
        plain_flops = [instance.name for instance in netlist.instances.values()
                       if cells[instance.cell].sequential and cells[instance.cell].state is not None
                       and "SI" not in cells[instance.cell].directions]
        traced = sum(1 for _, flops, _ in chains for flop in flops if flop[1])

        # each chain of each hardened block must lie on exactly one chain of this level
        passes = {}
        for _, flops, _ in chains:
            for name, output, _ in flops:
                if not output and name.endswith("/0"):
                    block = name.rsplit("/", 1)[0]
                    passes[block] = passes.get(block, 0) + 1
        segment_faults = []
        for name, instance in sorted(netlist.instances.items()):
            for chain in sorted(segments.get(instance.cell, {})):
                count = passes.get(f"{name}/{chain}", 0)
                if count != 1:
                    segment_faults.append(f"{name} chain {chain} is on {count} chains")

        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "scan_chains.tsv"), "w") as record:
            record.write("chain\tposition\tflop\tinverted\n")
            for index, flops, _ in chains:
                for position, (name, _, stage_inverted) in enumerate(flops):
                    record.write(f"{index}\t{position}\t{name}\t{int(stage_inverted)}\n")

        with open(os.path.join(arguments.out, "scan_physical.v"), "w") as stream:
            for cell in sorted(netlist.physical):
                stream.write(f"module {cell} ();\nendmodule\n")

        with open(os.path.join(arguments.out, "scan_blocks.v"), "w") as stream:
            for cell_name in sorted(segments):
                write_block_model(stream, cells, cell_name, segments[cell_name])

        with open(os.path.join(arguments.out, "scan_summary.tsv"), "w") as record:
            record.write("chain\tlength\tinverted\n")
            for index, flops, inverted in chains:
                record.write(f"{index}\t{len(flops)}\t{int(inverted)}\n")

        widths = netlist.widths
        with open(os.path.join(arguments.out, "scan_dut.svh"), "w") as stream:
            for port in inputs + outputs:
                span = widths.get(port)
                width = "" if span is None else f"[{span[0]}:{span[1]}] "
                stream.write(f"logic {width}{escaped(port)};\n")
            stream.write(f"{arguments.top} dut (\n")
            stream.write(",\n".join(f"  .{escaped(port)}({escaped(port)})" for port in inputs + outputs))
            stream.write("\n);\n")
            stream.write(f"localparam int CHAINS = {len(chains)};\n")
            stream.write(f"localparam int MAX_LENGTH = {max(len(flops) for _, flops, _ in chains)};\n")
            stream.write("task automatic enter_shift();\n")
            for port in inputs:
                if port == "clk":
                    continue
                if port in ("scan_en", "test_mode") or re.search(r"(rst_n|resetn)$", port):
                    stream.write(f"  {escaped(port)} = '1;\n")
                else:
                    stream.write(f"  {escaped(port)} = '0;\n")
            stream.write("endtask\n")
            stream.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
            for position, (index, flops, _) in enumerate(chains):
                stream.write(f"    {position}: return {len(flops)};\n")
            stream.write("    default: return 0;\n  endcase\nendfunction\n")
            stream.write("function automatic bit chain_inverted(input int chain);\n  case (chain)\n")
            for position, (index, _, inverted) in enumerate(chains):
                stream.write(f"    {position}: return {int(inverted)};\n")
            stream.write("    default: return 0;\n  endcase\nendfunction\n")
            stream.write("function automatic int chain_port(input int chain);\n  case (chain)\n")
            for position, (index, _, _) in enumerate(chains):
                stream.write(f"    {position}: return {index};\n")
            stream.write("    default: return 0;\n  endcase\nendfunction\n")
    except (NetlistError, OSError, KeyError, IndexError) as error:
        print(f"scan_chains: cannot run: {error}")
        return 2

    for index, flops, inverted in chains:
        print(f"chain {index}: {len(flops)} flops, scan_out {'inverted' if inverted else 'upright'}")
    print(f"scan_chains: {traced} of {scan_flops} scan flops on {len(chains)} chains, "
          f"{len(plain_flops)} flops without scan")
    if segments:
        blocks = sum(1 for instance in netlist.instances.values() if instance.cell in segments)
        print(f"scan_chains: {len(passes)} chains of {blocks} hardened blocks on the chains")
    for fault in segment_faults:
        print(f"scan_chains: {fault}")
    if traced != scan_flops:
        print(f"scan_chains: {scan_flops - traced} scan flops on no chain")
    if traced != scan_flops or segment_faults:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
