#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_isolation import kit_liberty  # noqa: E402
from netlist import NetlistError, connect, read_liberty, read_verilog  # noqa: E402


def escaped(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def kit_models(output, thresholds):
    # The kit ships Verilog for RVT only. The other thresholds have the same function, so each model is given again
    # under the other suffix in a copy outside the repository.
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set")
    sources = sorted(glob.glob(f"{flow_home}/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        raise NetlistError(f"kit verilog: {len(sources)} RVT files, 5 expected")
    with open(output, "w") as stream:
        for suffix in thresholds:
            for source in sources:
                with open(source) as kit:
                    text = kit.read()
                if suffix != "R":
                    text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} ")
                    text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{suffix}(")
                    text = re.sub(r"^primitive .*?^endprimitive\s*$", "", text, flags=re.S | re.M)
                stream.write(text)
                stream.write("\n")


# nets of each kit flop family that the power-up forces: data, clock, asynchronous controls held inactive
# Icarus merges a flop's timing-check clock with its CLK pin, so a flop is clocked through the net on that pin. A
# latch has an inverted clock of its own, which is pulsed open and shut.
POWER_UP_NETS = {
    "DFFHQN": ("int_fwire_d", None, []),
    "SDFH": ("int_fwire_d", None, []),
    "DFFASRHQN": ("int_fwire_d", None, ["int_fwire_s", "int_fwire_r"]),
    "DLL": ("delayed_D", "int_fwire_clk", []),
}


def power_up_nets(cell):
    family = re.sub(r"x\d+_ASAP7_75t_\w+$", "", cell)
    if family not in POWER_UP_NETS:
        raise NetlistError(f"no power-up nets for cell {cell}")
    return POWER_UP_NETS[family]


def write_power_up(stream, netlist, instances, seed):
    # Clock nets inside the top are pulsed once. The flops on a clock port take their value at its first rising
    # edge, so the data stays forced until just after it.
    stream.write("task automatic power_up_flops();\n")
    if seed is None:
        stream.write("endtask\n")
        return 0
    generator = random.Random(seed)
    ones = 0
    clocks = []
    ports = []
    forces = []
    releases = []
    for name, cell in instances.items():
        data, clock, controls = power_up_nets(cell)
        value = generator.getrandbits(1)
        ones += value
        path = f"dut.{escaped(name)}"
        forces.append(f"  force {path}.{data} = 1'b{value};\n")
        releases.append(f"  release {path}.{data};\n")
        for control in controls:
            forces.append(f"  force {path}.{control} = 1'b0;\n")
            releases.append(f"  release {path}.{control};\n")
        if clock is not None:
            clock_path = f"{path}.{clock}"
        else:
            net = netlist.instances[name].pins["CLK"][0]
            if net in netlist.inputs:
                if net not in ports:
                    ports.append(net)
                continue
            clock_path = f"dut.{escaped(net)}"
        if clock_path not in clocks:
            clocks.append(clock_path)
    stream.writelines(forces)
    for level in ["0", "1", "0"]:
        for clock_path in clocks:
            stream.write(f"  force {clock_path} = 1'b{level};\n")
        stream.write("  #1;\n")
    for clock_path in clocks:
        stream.write(f"  release {clock_path};\n")
    for port in ports:
        stream.write(f"  @(posedge dut.{escaped(port)});\n")
    stream.write("  #1;\n")
    stream.writelines(releases)
    stream.write("endtask\n")
    return ones


def main():
    parser = argparse.ArgumentParser(description="kit models and the always-on flop list for the four-state runs")
    parser.add_argument("--netlist", help="flat top netlist; without it the flop list is empty")
    parser.add_argument("--engine-lib", default=os.environ.get("TOP_ENGINE_LIB"))
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--top", default="ldpc_top")
    parser.add_argument("--engines", default="u_engine_")
    parser.add_argument("--seed", type=int, help="power-up values of the always-on flops; without it they start unknown")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        thresholds = ["R", "L", "SL"]
        flops = []
        flop_cells = {}
        if arguments.netlist:
            if not arguments.engine_lib or not os.path.isfile(arguments.engine_lib):
                raise NetlistError(f"engine liberty '{arguments.engine_lib}' is missing")
            if not os.path.isfile(arguments.netlist):
                raise NetlistError(f"{arguments.netlist} is missing")
            cells = read_liberty(kit_liberty() + [arguments.engine_lib])
            netlist = connect(read_verilog(arguments.netlist, arguments.top), cells)
            for instance in netlist.instances.values():
                cell = cells[instance.cell]
                if not cell.sequential or instance.name.startswith(arguments.engines):
                    continue
                outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
                if cell.name.startswith("ICG"):
                    continue
                for pin in outputs:
                    flops.append((instance.name, pin))
                    flop_cells[instance.name] = instance.cell
            if not flops:
                raise NetlistError("no always-on flop in the netlist")
        kit_models(os.path.join(arguments.out, "kit_cells.v"), thresholds)
        if arguments.netlist:
            with open(os.path.join(arguments.out, "kit_cells.v"), "a") as stream:
                for cell in sorted(netlist.physical):
                    stream.write(f"module {cell} ();\nendmodule\n")

        with open(os.path.join(arguments.out, "xsim_flops.svh"), "w") as stream:
            stream.write(f"localparam int FLOP_COUNT = {len(flops)};\n")
            if flops:
                stream.write("wire [FLOP_COUNT-1:0] flop_q;\n")
                for index, (name, pin) in enumerate(flops):
                    stream.write(f"assign flop_q[{index}] = dut.{escaped(name)}.{pin};\n")
                stream.write("function automatic string flop_name(input int index);\n  case (index)\n")
                for index, (name, pin) in enumerate(flops):
                    stream.write(f"    {index}: return \"{name}/{pin}\";\n")
                stream.write("    default: return \"?\";\n  endcase\nendfunction\n")
            else:
                stream.write("wire [0:0] flop_q = 1'b0;\n")
                stream.write("function automatic string flop_name(input int index);\n  return \"?\";\nendfunction\n")
            ones = write_power_up(stream, netlist if arguments.netlist else None, flop_cells, arguments.seed)
    except (NetlistError, OSError) as error:
        print(f"xsim_prepare: cannot run: {error}")
        return 2
    if arguments.seed is None:
        print(f"xsim_prepare: {len(flops)} always-on flop outputs")
    else:
        print(f"xsim_prepare: {len(flops)} always-on flop outputs, power-up values from seed {arguments.seed}, "
              f"{ones} at 1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
