#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import icarus
import liberty
import netlist
from icarus import ROOT, CannotRun
from netlist import bit_name

HOLDS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "hresetn": 1}
CHECKERS = "00110101"
HEADER_BITS = 8


class Design:
    def __init__(self, flat, cells):
        self.loads = defaultdict(list)
        self.drivers = {}
        self.opaque = defaultdict(list)
        self.instances = []
        find = flat.nets.find
        for path, cell, pins in flat.cells:
            info = cells.get(cell)
            connections = {}
            for pin, bits in pins.items():
                if info is None:
                    for bit in bits:
                        self.opaque[find(bit)].append(f"{path}/{pin} of {cell}")
                    continue
                if pin not in info.directions:
                    raise CannotRun(f"{path} connects {pin}, which {cell} lacks")
                if len(bits) > 1:
                    raise CannotRun(f"{path}/{pin} connects {len(bits)} bits")
                if not bits:
                    continue
                net = find(bits[0])
                connections[pin] = net
                direction = info.directions[pin]
                if direction == "output":
                    if net in self.drivers:
                        raise CannotRun(f"{bit_name(net)} has two drivers")
                    self.drivers[net] = (len(self.instances), pin)
                elif direction == "input":
                    self.loads[net].append((len(self.instances), pin))
            self.instances.append((path, cell, info, connections))
        self.port_nets = {}
        for name, keys in flat.ports.items():
            direction = flat.top.directions[name]
            for (_, index), key in zip(flat.top.bits(name), keys):
                net = find(key)
                self.port_nets[(name, index)] = net
                if direction == "input":
                    self.drivers.setdefault(net, ("port", name, index))
        self.output_ports = defaultdict(list)
        for (name, index), net in self.port_nets.items():
            if flat.top.directions[name] == "output":
                self.output_ports[net].append((name, index))

    def port_label(self, name, index):
        return name if index is None else f"{name}[{index}]"

    def root(self, net, through_gates=True):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None, f"{bit_name(net)} has no driver"
            if driver[0] == "port":
                return (driver[1], driver[2]), ""
            index, pin = driver
            path, cell, info, connections = self.instances[index]
            if info.kind in ("buffer", "inverter"):
                net = connections.get(info.inputs[0])
            elif info.kind == "clock_gate" and through_gates and pin == info.gate_output:
                net = connections.get(info.gate_clock)
            else:
                return None, f"{bit_name(net)} comes from {path} ({cell})"
            if net is None:
                return None, f"{path} ({cell}) has an open input"
        return None, f"{bit_name(net)} lies on a loop"

    def scan_stops(self, net, parity):
        stops, opaque, frontier, seen = [], [], [(net, parity)], set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, index in self.output_ports.get(net, []):
                stops.append(("port", (name, index), parity))
            opaque += self.opaque.get(net, [])
            for index, pin in self.loads.get(net, []):
                path, cell, info, connections = self.instances[index]
                if info.kind == "scan_flop" and pin == info.scan_in:
                    stops.append(("flop", index, parity))
                elif info.kind in ("buffer", "inverter"):
                    output = connections.get(info.outputs[0])
                    if output is not None:
                        frontier.append((output, parity ^ (info.kind == "inverter")))
        return stops, opaque


def trace(design, index, scan_in, scan_out, scan_enable):
    flops, parity, problems, clocks, visited = [], 0, [], set(), set()
    start = design.port_nets.get((scan_in, index))
    position = design.port_label(scan_in, index)
    outputs = [(start, 0)]
    while True:
        stops, opaque = [], []
        for net, net_parity in outputs:
            found, hidden = design.scan_stops(net, net_parity)
            stops += found
            opaque += hidden
        ports = [stop for stop in stops if stop[0] == "port" and stop[1][0] == scan_out]
        cells = [stop for stop in stops if stop[0] == "flop"]
        if not ports and not cells:
            text = f"breaks after {len(flops)} flops: {position} reaches no scan input and no {scan_out}"
            if opaque:
                text += f" (it enters {', '.join(opaque[:3])})"
            problems.append(text)
            break
        if len(ports) + len(cells) > 1:
            names = [design.port_label(*stop[1]) if stop[0] == "port" else design.instances[stop[1]][0]
                     for stop in ports + cells]
            problems.append(f"forks after {len(flops)} flops at {position}: {', '.join(names[:4])}")
            break
        if ports:
            _, (name, end), parity = ports[0]
            if end != index:
                problems.append(f"ends at {design.port_label(name, end)}")
            break
        _, flop, parity = cells[0]
        if flop in visited:
            problems.append(f"loops back to {design.instances[flop][0]}")
            break
        visited.add(flop)
        flops.append(flop)
        path, cell, info, connections = design.instances[flop]
        clock, why = design.root(connections.get(info.clock))
        if clock is None:
            problems.append(f"the clock of {path} is not a port: {why}")
        else:
            clocks.add(clock)
        enable, why = design.root(connections.get(info.scan_enable), through_gates=False)
        if enable is None or enable[0] != scan_enable:
            problems.append(f"the scan enable of {path} does not come from {scan_enable}: {why or enable[0]}")
        position = path
        outputs = [(connections[pin], parity ^ inverted) for pin, inverted in info.scan_outputs.items() if pin in connections]
    if len(clocks) > 1:
        problems.append(f"mixes the clocks {', '.join(sorted(design.port_label(*clock) for clock in clocks))}")
    return flops, parity, clocks, problems


def due_clocks(top, arguments):
    due = {}
    if top == "pacaya_rpe":
        text = icarus.existing(ROOT / "rtl" / "rpe_pkg.sv").read_text()
        sizes = dict((name, int(value)) for name, value in re.findall(r"localparam int (\w+) = (\d+);", text))
        if "TOP_CLK_CHAINS" not in sizes or "TOP_HCLK_CHAINS" not in sizes:
            raise CannotRun("rtl/rpe_pkg.sv gives no TOP_CLK_CHAINS or TOP_HCLK_CHAINS")
        first = sizes["TOP_CLK_CHAINS"]
        due = {number: "hclk" for number in range(first, first + sizes["TOP_HCLK_CHAINS"])}
        due["other"] = "clk"
    elif top == "rpe_slice":
        due["other"] = "clk"
    for item in arguments.expect:
        chain, _, clock = item.partition("=")
        due[chain if chain == "other" else int(chain)] = clock
    return due


def pattern(index, length):
    header = format(index % (1 << HEADER_BITS), f"0{HEADER_BITS}b")
    run = max(8, length)
    return [int(bit) for bit in header + CHECKERS + "1" * run + "0" * run]


def write_bench(path, module, clocks, holds, scan_in, scan_out, width, cycles, stimulus, period):
    lines = ["`timescale 1ns/1ps", "module scan_flush_bench;", ""]
    for name in module.ports:
        span = module.ranges.get(name)
        packed = f" [{span[0]}:{span[1]}]" if span else ""
        if name == scan_in:
            lines.append(f"  reg{packed} {name};")
        elif module.directions[name] == "input":
            lines.append(f"  reg{packed} {name} = {holds.get(name, 0)};")
        else:
            lines.append(f"  wire{packed} {name};")
    lines.append(f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in module.ports))
    lines.append("  );")
    lines += ["", "  initial begin", f"    $readmemb(\"{stimulus}\", stimulus);", f"    {scan_in} = stimulus[0];",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              f"      #({period / 2});",
              f"      $display(\"S %b\", {scan_out});"]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append(f"      #({period / 2});")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [f"      if (cycle + 1 < {cycles}) {scan_in} = stimulus[cycle + 1];",
              "    end", "    $display(\"FLUSH done\");", "    $finish;", "  end", "", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def check(arguments):
    scan_in, scan_out, scan_enable = arguments.scan_in, arguments.scan_out, arguments.scan_enable
    work = Path(arguments.work or ROOT / "build" / "checks" / "scan_flush").resolve()
    work.mkdir(parents=True, exist_ok=True)

    # netlist and cells
    try:
        cells = liberty.read_liberty(arguments.liberty or icarus.cell_liberty())
    except liberty.LibertyError as error:
        raise CannotRun(str(error))
    try:
        modules = netlist.read_netlists(arguments.netlist)
        top = netlist.find_top(modules, arguments.top)
        flat = netlist.flatten(modules, top)
    except netlist.NetlistError as error:
        raise CannotRun(str(error))
    module = modules[top]
    for name, direction in ((scan_in, "input"), (scan_out, "output"), (scan_enable, "input")):
        if module.directions.get(name) != direction:
            raise CannotRun(f"{top} has no {direction} {name}")
    chains = module.width(scan_in)
    if module.width(scan_out) != chains:
        raise CannotRun(f"{scan_in} has {chains} bits and {scan_out} {module.width(scan_out)}")
    design = Design(flat, cells)
    # a scalar scan_in is chain 0
    numbers = {index: 0 if index is None else index for _, index in module.bits(scan_in)}

    # trace
    due = due_clocks(top, arguments)
    results, failures, on_chain = {}, [], set()
    for index, number in sorted(numbers.items(), key=lambda item: item[1]):
        flops, parity, clocks, problems = trace(design, index, scan_in, scan_out, scan_enable)
        clock = due.get(number, due.get("other"))
        if clock and flops and {name for name, _ in clocks} != {clock}:
            names = ", ".join(sorted(design.port_label(*found) for found in clocks)) or "no clock"
            problems.append(f"shifts on {names}, where {clock} is due")
        results[index] = (len(flops), parity, clocks, problems)
        on_chain.update(flops)
        failures += [f"chain {number} {problem}" for problem in problems]
    # spare flops stay off the chains until an ECO uses them
    spare = re.compile(r"(^|[./])spare_\d+_")
    scan_flops, spare_flops = [], []
    for number, (name, _, info, _) in enumerate(design.instances):
        if info and info.kind == "scan_flop":
            (spare_flops if spare.search(name) else scan_flops).append(number)
    other_flops = [number for number, (_, _, info, _) in enumerate(design.instances) if info and info.kind == "flop"]
    if off := [design.instances[number][0] for number in scan_flops if number not in on_chain]:
        failures.append(f"{len(off)} scan flops are on no chain, such as {', '.join(off[:3])}")
    if on := [design.instances[number][0] for number in spare_flops if number in on_chain]:
        failures.append(f"{len(on)} spare flops are on a chain, such as {', '.join(on[:3])}")
    print(f"scan_flush: {top}, {chains} chains, {len(on_chain)} of {len(scan_flops)} scan flops on them, "
          f"{len(other_flops)} flops without scan, {len(spare_flops)} spare flops off the chains")

    # flush every chain at once
    clock_ports = sorted({clock[0] for _, _, clocks, _ in results.values() for clock in clocks})
    if not clock_ports:
        raise CannotRun("no chain has a clock port")
    holds = {name: value for name, value in HOLDS.items() if name in module.directions}
    for item in arguments.hold:
        name, _, value = item.partition("=")
        if module.directions.get(name) != "input":
            raise CannotRun(f"{top} has no input {name}")
        holds[name] = int(value, 0)
    longest = max(length for length, _, _, _ in results.values())
    patterns = {index: pattern(number, longest) for index, number in numbers.items()}
    cycles = longest + len(next(iter(patterns.values()))) + 1
    order = [index for _, index in module.bits(scan_in)]
    stimulus = work / "stimulus.mem"
    with open(stimulus, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(patterns[index][cycle]) if cycle < len(patterns[index]) else "0"
                                 for index in order) + "\n")
    bench = work / "scan_flush_bench.sv"
    write_bench(bench, module, clock_ports, holds, scan_in, scan_out, chains, cycles, stimulus, arguments.period)
    cells_used = {cell for _, cell, _ in flat.cells}
    macros = {cell for cell in cells_used if cell not in cells}
    if unknown := sorted(cell for cell in macros if not cell.startswith("RM_IHPSG13_")):
        raise CannotRun(f"no model for {', '.join(unknown)}")
    models = icarus.delayed_models(icarus.cell_models() + icarus.sram_models(macros), work)
    sources = [Path(path).resolve() for path in arguments.netlist]
    icarus.compile_bench(sources + [bench] + models, "scan_flush_bench", work / "bench.vvp", work / "compile.log",
                         defines=["FUNCTIONAL"], timeout=arguments.timeout)
    output = icarus.run_bench(work / "bench.vvp", work / "run.log", timeout=arguments.timeout, work=work)
    samples = re.findall(r"^S ([01xzXZ]+)$", output, re.MULTILINE)
    if "FLUSH done" not in output or len(samples) != cycles:
        raise CannotRun(f"the simulation gave {len(samples)} of {cycles} samples; see {work / 'run.log'}")
    out_order = [index for _, index in module.bits(scan_out)]

    # compare
    for index, number in sorted(numbers.items(), key=lambda item: item[1]):
        length, parity, clocks, problems = results[index]
        column = out_order.index(index)
        seen = [sample[column].lower() for sample in samples]
        known = next((cycle for cycle, value in enumerate(seen) if value in "01"), None)
        clock_names = ", ".join(sorted(design.port_label(*clock) for clock in clocks)) or "no clock"
        label = f"chain {number}: {length} flops on {clock_names}"
        if problems:
            arrival = "never" if known is None else f"after {known} cycles"
            print(f"scan_flush: {label}, data arrived {arrival}, FAIL")
            continue
        # the flops start unknown, so nothing known may leave before the pattern
        expected = ["x"] * length + [str(bit ^ parity) for bit in patterns[index]]
        wrong = next((cycle for cycle, bit in enumerate(expected)
                      if (bit == "x" and seen[cycle] in "01") or (bit != "x" and seen[cycle] != bit)), None)
        if wrong is not None:
            failures.append(f"chain {number} shows {seen[wrong]} at cycle {wrong} where {expected[wrong]} was due "
                            f"(first known value after {known} cycles, traced length {length})")
            print(f"scan_flush: {label}, FAIL")
        else:
            inverted = ", inverted" if parity else ""
            print(f"scan_flush: {label}, pattern arrived after exactly {length} cycles{inverted}")
    for failure in failures:
        print(f"scan_flush: {failure}")
    if failures:
        print(f"scan_flush: FAIL, {len(failures)} problem{'s' if len(failures) > 1 else ''}")
        return 1
    print(f"scan_flush: PASS, {chains} chains flushed in {cycles} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through each.")
    parser.add_argument("netlist", nargs="+", help="gate-level netlists: the top's, and any hardened block's")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--liberty", help="Liberty of the standard cells (default: the kit's typical corner)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE held during the shift")
    parser.add_argument("--expect", action="append", default=[],
                        help="CHAIN=CLOCK or other=CLOCK, the clock a chain must shift on (default: per top)")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--work", help="build folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CannotRun as error:
        print(f"scan_flush: CANNOT RUN, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
