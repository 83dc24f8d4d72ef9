#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

from layout_data import Unreadable, read_def, read_lef
from simulation import read_log, simulate

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PATTERN_BITS = 64
PERIOD_NS = 10


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def escaped(name):
    return "\\" + name + " "


def port_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# the kit's behavioural models cover the RVT cells only, and the other flavours have the same function
def model_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


class Level:
    def __init__(self, design, cells, blocks):
        self.design = design
        self.cells = cells
        self.blocks = blocks
        self.drivers = {}
        self.inputs = {}
        for net, connections in design.nets.items():
            if net in design.supply_nets:
                continue
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                direction = self.pin_direction(instance, pin)
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.inputs[(instance, pin)] = net
        self.chains = {}

    def master(self, instance):
        return self.design.components[instance]["master"]

    def pin_direction(self, instance, pin):
        master = self.master(instance)
        if master not in self.cells:
            raise Unreadable(f"{self.design.name}: no LEF view of {master}")
        direction = self.cells[master]["pins"].get(pin)
        if direction is None:
            raise Unreadable(f"{self.design.name}: {master} has no pin {pin}")
        return direction

    def port_net(self, port):
        for net, connections in self.design.nets.items():
            if ("PIN", port) in connections:
                return net
        return None

    # a chain is followed back from its scan output, through repeaters, scan flops and the chains of blocks
    def trace(self, chain):
        if chain in self.chains:
            return self.chains[chain]
        flops = []
        inversions = 0
        net = self.port_net(f"scan_out[{chain}]")
        where = f"scan_out[{chain}]"
        seen = set()
        while True:
            if net is None:
                result = f"{where} is not connected"
                break
            if net in seen:
                result = f"the chain runs in a loop through net {net}"
                break
            seen.add(net)
            if ("PIN", f"scan_in[{chain}]") in self.design.nets[net]:
                result = {"flops": len(flops), "inversions": inversions, "members": flops[::-1]}
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                entering = [pin for instance, pin in self.design.nets[net] if instance == "PIN"]
                result = f"net {net} before {where} has {len(drivers)} drivers" + (
                    f" and reaches the port {entering[0]}, not scan_in[{chain}]" if entering else "")
                break
            instance, pin = drivers[0]
            master = self.master(instance)
            pins = self.cells[master]["pins"]
            where = f"{instance}/{pin}"
            if master in self.blocks:
                block_chain = port_bit(pin)[1]
                inner = self.blocks[master].trace(block_chain)
                if isinstance(inner, str):
                    result = f"{instance}: {inner}"
                    break
                flops.extend(f"{instance}/{member}" for member in inner["members"][::-1])
                inversions += inner["inversions"]
                where = f"{instance}/scan_in[{block_chain}]"
                net = self.inputs.get((instance, f"scan_in[{block_chain}]"))
            elif "SI" in pins:
                flops.append(instance)
                inversions += pin == "QN"
                where = f"{instance}/SI"
                net = self.inputs.get((instance, "SI"))
            elif re.match(r"^(INV|CKINV|BUF|HB)", master) and list(pins.values()).count("INPUT") == 1:
                inversions += master.startswith(("INV", "CKINV"))
                data = next(name for name, direction in pins.items() if direction == "INPUT")
                where = f"{instance}/{data}"
                net = self.inputs.get((instance, data))
            else:
                result = f"{where} ({master}) drives the chain, neither a scan flop nor a repeater"
                break
        self.chains[chain] = result
        return result

    def write_module(self, stream, module):
        design = self.design
        ports = signal_ports(design)
        stream.write(f"module {escaped(module)}(\n")
        stream.write(",\n".join(f"  {escaped(port)}" for port in ports))
        stream.write("\n);\n")
        for port in ports:
            direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(design.pins[port]["direction"])
            if direction is None:
                raise Unreadable(f"{design.name}: port {port} has no direction")
            stream.write(f"  {direction} {escaped(port)};\n")

        # a net keeps its name unless a port that it does not reach has that name, as a repair can leave behind
        names = {}
        for net, connections in design.nets.items():
            if net in design.pins and ("PIN", net) not in connections:
                renamed = f"inner_{net}"
                while renamed in design.nets or renamed in design.pins:
                    renamed = f"inner_{renamed}"
                names[net] = renamed
            else:
                names[net] = net

        for net, connections in design.nets.items():
            if net in design.supply_nets:
                continue
            if names[net] not in design.pins:
                stream.write(f"  wire {escaped(names[net])};\n")
            for instance, port in connections:
                if instance != "PIN" or port == names[net]:
                    continue
                if design.pins[port]["direction"] == "INPUT":
                    stream.write(f"  assign {escaped(names[net])} = {escaped(port)};\n")
                else:
                    stream.write(f"  assign {escaped(port)} = {escaped(names[net])};\n")

        pins_of = {}
        for net, connections in design.nets.items():
            if net in design.supply_nets:
                continue
            for instance, pin in connections:
                if instance != "PIN":
                    pins_of.setdefault(instance, []).append((pin, names[net]))

        unused = 0
        for instance, entry in design.components.items():
            master = entry["master"]
            if PHYSICAL_ONLY.match(master):
                continue
            if master in self.blocks:
                connections = [f".{escaped(pin)}({escaped(net)})" for pin, net in sorted(pins_of.get(instance, []))]
                cell = master
            else:
                cell = model_name(master)
                buses = {}
                for pin, net in pins_of.get(instance, []):
                    base, bit = port_bit(pin)
                    buses.setdefault(base, {})[bit] = net
                connections = []
                for base, bits in sorted(buses.items()):
                    if None in bits:
                        connections.append(f".{base}({escaped(bits[None])})")
                        continue
                    width = 1 + max(port_bit(pin)[1] for pin in self.cells[master]["pins"]
                                    if port_bit(pin)[0] == base)
                    parts = []
                    for bit in range(width - 1, -1, -1):
                        if bit in bits:
                            parts.append(escaped(bits[bit]))
                        else:
                            unused += 1
                            stream.write(f"  wire open_{unused};\n")
                            parts.append(f"open_{unused}")
                    connections.append(f".{base}({{{', '.join(parts)}}})")
            stream.write(f"  {cell} {escaped(instance)} (" + ", ".join(connections) + ");\n")
        stream.write("endmodule\n\n")


def signal_ports(design):
    return sorted(port for port, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND"))


def write_bench(stream, level, chains, patterns, cycles, clocks, settings):
    design = level.design
    module = "scan_shift_bench"
    inputs = [port for port in signal_ports(design) if design.pins[port]["direction"] == "INPUT"]
    outputs = [port for port in signal_ports(design) if design.pins[port]["direction"] == "OUTPUT"]
    stream.write(f"module {module};\n")
    for port in inputs + outputs:
        kind = "reg" if port in inputs else "wire"
        stream.write(f"  {kind} {escaped('bench_' + port)};\n")
    stream.write(f"  {escaped(design.name)} dut (" +
                 ", ".join(f".{escaped(port)}({escaped('bench_' + port)})" for port in inputs + outputs) + ");\n")
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        stream.write(f"  reg [{cycles - 1}:0] pattern_{chain} = {cycles}'b{bits};\n")
    stream.write("  integer cycle;\n  initial begin\n")
    for port in inputs:
        value = 0 if port in clocks else settings.get(port, 0)
        stream.write(f"    {escaped('bench_' + port)} = 1'b{value};\n")
    stream.write(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin\n")
    for chain in chains:
        stream.write(f"      {escaped(f'bench_scan_in[{chain}]')} = pattern_{chain}[cycle];\n")
    half = PERIOD_NS // 2
    stream.write(f"      #{half};\n")
    for clock in clocks:
        stream.write(f"      {escaped('bench_' + clock)} = 1'b1;\n")
    stream.write(f"      #{half};\n")
    for clock in clocks:
        stream.write(f"      {escaped('bench_' + clock)} = 1'b0;\n")
    stream.write("      #0;\n")
    stream.write('      $display("SHIFT %0d ' + " ".join("%b" for _ in chains) + '", cycle, ' +
                 ", ".join(escaped(f"bench_scan_out[{chain}]") for chain in chains) + ");\n")
    stream.write("    end\n    $display(\"SHIFT DONE\");\n    $finish;\n  end\nendmodule\n")
    return module


def measure(pattern, observed):
    cycles = len(pattern)
    for delay in range(cycles - PATTERN_BITS + 1):
        for polarity in (0, 1):
            if all(observed[delay + index] == str(pattern[index] ^ polarity) for index in range(cycles - delay)):
                return delay + 1, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a placed level.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="placed DEF of a block that the level instantiates")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and block LEF files")
    parser.add_argument("--models", required=True, help="folder of the kit's behavioural cell models")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--clock", action="append", required=True, help="clock port, pulsed every cycle")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE", help="constant input")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top} and {files} for the top module and the file list")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    report = Report()
    try:
        cells = read_lef(arguments.lef)
        blocks = {}
        for text in arguments.block:
            master, _, path = text.partition("=")
            blocks[master] = Level(read_def(path), cells, {})
        level = Level(read_def(arguments.def_file), cells, blocks)
        models = sorted(Path(arguments.models).glob("asap7sc7p5t_*.v"))
        if not models:
            raise Unreadable(f"no cell models in {arguments.models}")
        for path in arguments.model:
            if not Path(path).is_file():
                raise Unreadable(f"no macro model {path}")
        settings = {}
        for text in arguments.set:
            port, _, value = text.partition("=")
            if port not in level.design.pins or value not in ("0", "1"):
                raise Unreadable(f"cannot set {text}")
            settings[port] = int(value)
        for clock in arguments.clock:
            if clock not in level.design.pins:
                raise Unreadable(f"no clock port {clock}")

        # expected lengths and polarity from the netlist
        chains = list(range(arguments.chains))
        expected = {}
        for chain in chains:
            for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                if port not in level.design.pins:
                    raise Unreadable(f"{level.design.name} has no port {port}")
            traced = level.trace(chain)
            if isinstance(traced, str):
                report.item(f"chain{chain}/netlist", False, traced)
            else:
                expected[chain] = traced
                report.item(f"chain{chain}/netlist", True,
                            f"{traced['flops']} flops, {traced['inversions'] % 2 and 'inverted' or 'same polarity'}")
        flops = sum(1 for entry in level.design.components.values() if "SI" in cells.get(entry["master"], {"pins": {}})["pins"])
        for block in blocks.values():
            inside = sum(1 for entry in block.design.components.values() if "SI" in cells[entry["master"]]["pins"])
            flops += inside * sum(1 for entry in level.design.components.values() if entry["master"] == block.design.name)
        members = [member for traced in expected.values() for member in traced["members"]]
        plain = sorted({entry["master"] for block in [level] + list(blocks.values())
                        for entry in block.design.components.values() if entry["master"].startswith("DFF")})
        if len(expected) == len(chains):
            good = len(members) == flops and len(set(members)) == len(members) and not plain
            report.item("chains/flops", good, f"{len(set(members))} of {flops} scan flops on the chains"
                        + (f", {len(members) - len(set(members))} twice" if len(set(members)) != len(members) else "")
                        + (f", flops without a scan twin ({', '.join(plain)})" if plain else ""))
        longest = max([traced["flops"] for traced in expected.values()], default=0)
        if len(expected) < len(chains):
            longest = max(longest, flops)
        cycles = longest + PATTERN_BITS + 8

        # netlist, bench and file list
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        netlist = work / "netlist.v"
        with netlist.open("w") as stream:
            stream.write("`timescale 1ns/1ps\n")
            for name, block in blocks.items():
                block.write_module(stream, name)
            level.write_module(stream, level.design.name)
        generator = random.Random(arguments.seed)
        patterns = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
        bench = work / "bench.v"
        with bench.open("w") as stream:
            stream.write("`timescale 1ns/1ps\n")
            top = write_bench(stream, level, chains, patterns, cycles, arguments.clock, settings)
        files = work / "files.f"
        files.write_text("".join(f"{Path(path).resolve()}\n" for path in [bench, netlist] + arguments.model) +
                         "".join(f"-v {path.resolve()}\n" for path in models))
    except Unreadable as error:
        print(f"FAIL read: {error}")
        print(f"{report.passed} passed, {report.failed + 1} failed")
        return 2

    # shift
    log = work / "simulation.log"
    print(f"shifting {cycles} cycles through {len(chains)} chains, log {log}")
    code = simulate(arguments.simulator, top, files, log, arguments.timeout)
    output = read_log(log)
    observed = {chain: [] for chain in chains}
    for line in output.splitlines():
        words = line.split()
        if len(words) == len(chains) + 2 and words[0] == "SHIFT" and words[1] == str(len(observed[0])):
            for chain, value in zip(chains, words[2:]):
                observed[chain].append(value)
    if code != 0 or "SHIFT DONE" not in output or len(observed[0]) != cycles:
        print(f"FAIL simulation: exit {code}, {len(observed[0])} of {cycles} cycles seen, see {log}")
        print(f"{report.passed} passed, {report.failed + 1} failed")
        return 2

    for chain in chains:
        found = measure(patterns[chain], observed[chain])
        if found is None:
            unknown = observed[chain][-PATTERN_BITS:].count("x") + observed[chain][-PATTERN_BITS:].count("z")
            report.item(f"chain{chain}/shift", False,
                        f"scan_out[{chain}] never repeats the pattern shifted into scan_in[{chain}]"
                        f" ({unknown} of its last {PATTERN_BITS} values unknown)")
            continue
        length, polarity = found
        detail = f"{length} cycles, {'inverted' if polarity else 'same polarity'}"
        if chain in expected:
            want = expected[chain]
            good = length == want["flops"] and polarity == want["inversions"] % 2
            if not good:
                detail += f", the netlist gives {want['flops']} flops, {want['inversions'] % 2 and 'inverted' or 'same polarity'}"
        else:
            good = False
        report.item(f"chain{chain}/shift", good, detail)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
