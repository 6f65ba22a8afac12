#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import icarus
import netlist
from icarus import ROOT, CannotRun

CONTROL_OUTPUTS = {
    "pacaya_rpe": ["s_axis_tready", "desc_ready", "m_axis_tvalid", "m_axis_tlast", "sts_valid",
                   "hreadyout", "hresp", "irq"],
    "rpe_slice": ["res_valid"],
}
CLOCK_PERIODS = {"clk": 7.5, "hclk": 10.0}
RESETS = ["rst_n", "hresetn@hclk"]
IDLE_PORTS = {"htrans": 0, "scan_en": 0, "test_mode": 0}
PORT = re.compile(r"^(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|var)\s+)?((?:signed\s+|unsigned\s+)?(?:\[[^\]]*\]\s*)*)"
                  r"([A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)*)$")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)


def closing(text, start):
    depth = 0
    for position in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            return position
    raise CannotRun("unbalanced parentheses in the module header")


def split_top_level(text):
    parts, depth, current = [], 0, ""
    for character in text:
        depth += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(character, 0)
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current.strip())
    return parts


def rtl_header(files, top):
    for path in files:
        text = strip_comments(Path(path).read_text())
        found = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
        if found:
            break
    else:
        raise CannotRun(f"no file defines module {top}")
    imports, parameters, position = [], [], found.end()
    while True:
        while text[position].isspace():
            position += 1
        if text.startswith("import", position):
            end = text.index(";", position)
            imports.append(text[position:end + 1])
            position = end + 1
        elif text[position] == "#":
            start = text.index("(", position)
            end = closing(text, start)
            for item in split_top_level(text[start + 1:end]):
                parameters.append("localparam " + re.sub(r"^\s*(parameter|localparam)\s+", "", item) + ";")
            position = end + 1
        elif text[position] == "(":
            end = closing(text, position)
            items = split_top_level(text[position + 1:end])
            break
        else:
            raise CannotRun(f"cannot read the header of {top} in {path}")
    ports, direction = [], None
    for item in items:
        match = PORT.match(" ".join(item.split()))
        if not match or match.group(4).strip():
            raise CannotRun(f"cannot read the port declaration {item!r} of {top}")
        direction = match.group(1) or direction
        if direction is None:
            raise CannotRun(f"port {match.group(3)} of {top} has no direction")
        ports.append((direction, match.group(2).strip(), match.group(3)))
    return imports, parameters, ports


def netlist_header(modules, top):
    module = modules[top]
    ports = []
    for name in module.ports:
        span = module.ranges.get(name)
        packed = f"[{span[0]}:{span[1]}]" if span else ""
        ports.append((module.directions[name], packed, name))
    return [], [], ports


def write_bench(path, top, header, clocks, resets, idle, outputs, cycles):
    imports, parameters, ports = header
    slowest = max(clocks.values())
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_bench;"]
    lines += [f"  {line}" for line in imports + parameters]
    lines.append("")
    for direction, packed, name in ports:
        kind = "logic" if direction == "input" else "wire"
        declaration = " ".join(part for part in (kind, packed, name) if part)
        lines.append(f"  {declaration};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines += ["", "  int samples = 0;", "  int unknown = 0;", "  bit checking = 1'b0;",
              f"  bit [{len(outputs) - 1}:0] reported = '0;", "", "  task automatic sample();",
              "    if (checking) begin", "      samples++;"]
    for index, name in enumerate(outputs):
        lines += [f"      if ($isunknown({name})) begin",
                  "        unknown++;",
                  f"        if (!reported[{index}]) $display(\"XCHECK unknown {name} at %0.2f ns\", $realtime);",
                  f"        reported[{index}] = 1'b1;",
                  "      end"]
    lines += ["    end", "  endtask", ""]
    for index, (clock, period) in enumerate(clocks.items()):
        lines += ["  initial begin", f"    {clock} = 1'b0;"]
        if index:
            lines.append(f"    #({0.37 * index:.2f});")
        lines += ["    forever begin",
                  f"      #({period / 2});",
                  "      sample();",
                  f"      {clock} = 1'b1;",
                  f"      #({period / 2});",
                  f"      {clock} = 1'b0;",
                  "    end",
                  "  end",
                  ""]
    lines += ["  initial begin", f"    #({4 * slowest + 0.41});"]
    lines += [f"    {name} = 1'b0;" for name, _ in resets]
    lines += [f"    {name} = {value};" for name, value in idle.items()]
    lines += [f"    #({3 * slowest});", "    checking = 1'b1;", f"    #({5 * slowest});"]
    lines += [f"    {name} = 1'b1;" for name, clock in resets if not clock]
    for name, clock in resets:
        if clock:
            lines += [f"    @(posedge {clock});", f"    {name} <= 1'b1;"]
    first = next(iter(clocks))
    lines += [f"    repeat ({cycles}) @(posedge {first});",
              "    $display(\"XCHECK done samples %0d unknown %0d\", samples, unknown);",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def reachable(files, top):
    texts = {path.stem: strip_comments(path.read_text()) for path in files}
    packages = [path for path in files if re.search(r"^\s*package\b", texts[path.stem], re.MULTILINE)]
    used, pending = set(), [top]
    while pending:
        name = pending.pop()
        if name in used or name not in texts:
            continue
        used.add(name)
        pending += [other for other in texts if other != name
                    and re.search(rf"\b{other}\s+(#\s*\(|\w+\s*\()", texts[name])]
    return [path for path in files if path in packages or path.stem in used]


def rtl_files(arguments):
    if arguments.files:
        files = [icarus.existing(path) for path in arguments.files]
    else:
        package = icarus.existing(ROOT / "rtl" / "rpe_pkg.sv")
        files = [package] + sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)
        files = reachable(files, arguments.top)
    for replacement in arguments.replace:
        replacement = icarus.existing(replacement)
        matches = [index for index, path in enumerate(files) if path.name == replacement.name]
        if not matches:
            raise CannotRun(f"{replacement.name} replaces no RTL file")
        files[matches[0]] = replacement
    return files


def check(arguments):
    top = arguments.top
    outputs = arguments.output or CONTROL_OUTPUTS.get(top)
    if not outputs:
        raise CannotRun(f"no control outputs are known for {top}; name them with --output")
    folder = top + ("_netlist" if arguments.netlist else "")
    work = Path(arguments.work or ROOT / "build" / "checks" / "reset_xcheck" / folder).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # sources and the top's ports
    if arguments.netlist:
        try:
            modules = netlist.read_netlists(arguments.netlist)
            netlist.find_top(modules, top)
        except netlist.NetlistError as error:
            raise CannotRun(str(error))
        header = netlist_header(modules, top)
        cells = {instance.cell for module in modules.values() for instance in module.instances} - modules.keys()
        macros = {cell for cell in cells if not cell.startswith("sg13g2_")}
        if unknown := sorted(cell for cell in macros if not cell.startswith("RM_IHPSG13_")):
            raise CannotRun(f"no model for {', '.join(unknown)}")
        design = [Path(path) for path in arguments.netlist]
        models = icarus.delayed_models(icarus.cell_models() + icarus.sram_models(macros), work)
    else:
        files = rtl_files(arguments)
        header = rtl_header(files, top)
        macros = set()
        for path in files:
            macros |= set(re.findall(r"\b(RM_IHPSG13_\w+)\s+\w+\s*\(", strip_comments(path.read_text())))
        design = files
        models = icarus.sram_models(macros) + icarus.cell_models()

    inputs = {name for direction, _, name in header[2] if direction == "input"}
    ports = inputs | {name for direction, _, name in header[2] if direction == "output"}
    if missing := [name for name in outputs if name not in ports]:
        raise CannotRun(f"{top} has no output {', '.join(missing)}")
    periods = dict(CLOCK_PERIODS)
    for item in arguments.clock:
        name, _, period = item.partition("=")
        periods[name] = float(period)
    clocks = {name: period for name, period in periods.items() if name in inputs}
    if not clocks:
        raise CannotRun(f"{top} has none of the clocks {', '.join(periods)}")
    resets = []
    for item in arguments.reset or RESETS:
        name, _, clock = item.partition("@")
        if name in inputs:
            if clock and clock not in clocks:
                raise CannotRun(f"reset {name} is released on {clock}, which is not a clock of {top}")
            resets.append((name, clock))
    if not resets:
        raise CannotRun(f"{top} has none of the resets {', '.join(arguments.reset or RESETS)}")
    idle = {name: value for name, value in IDLE_PORTS.items() if name in inputs}
    idle.update({name: 0 for name in inputs if name.endswith("valid")})
    for item in arguments.idle:
        name, _, value = item.partition("=")
        if name not in inputs:
            raise CannotRun(f"{top} has no input {name}")
        idle[name] = int(value, 0)

    # build and run
    bench = work / "reset_xcheck_bench.sv"
    write_bench(bench, top, header, clocks, resets, idle, outputs, arguments.cycles)
    icarus.compile_bench(design + [bench] + models, "reset_xcheck_bench", work / "bench.vvp", work / "compile.log",
                         defines=["FUNCTIONAL"], timeout=arguments.timeout)
    output = icarus.run_bench(work / "bench.vvp", work / "run.log", timeout=arguments.timeout, work=work)
    summary = re.search(r"^XCHECK done samples (\d+) unknown (\d+)$", output, re.MULTILINE)
    if not summary:
        raise CannotRun(f"the simulation ended without its summary; see {work / 'run.log'}")
    samples, unknown = int(summary.group(1)), int(summary.group(2))
    if samples == 0:
        raise CannotRun("no sample was taken")
    source = "netlist" if arguments.netlist else "RTL"
    held = ", ".join(f"{name}={value}" for name, value in sorted(idle.items()))
    print(f"reset_xcheck: {top} from {source}, clocks {', '.join(clocks)}, resets {', '.join(name for name, _ in resets)}")
    print(f"reset_xcheck: held {held}; every other input is unknown")
    print(f"reset_xcheck: {len(outputs)} output{'s' if len(outputs) > 1 else ''} over {samples} clock edges "
          f"({', '.join(outputs)})")
    for line in re.findall(r"^XCHECK unknown .*$", output, re.MULTILINE):
        print(f"reset_xcheck: {line[len('XCHECK '):]}")
    if unknown:
        print(f"reset_xcheck: FAIL, {unknown} unknown samples")
        return 1
    print("reset_xcheck: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs in Icarus Verilog.")
    parser.add_argument("--top", default="pacaya_rpe")
    parser.add_argument("--files", nargs="+", help="RTL files in compile order (default: rtl/rpe_pkg.sv, then rtl/*.sv)")
    parser.add_argument("--replace", nargs="+", default=[], help="files that take the place of the RTL files of the same name")
    parser.add_argument("--netlist", nargs="+", help="gate-level netlists to simulate instead of the RTL")
    parser.add_argument("--output", action="append", help="control output to check (default: per top)")
    parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD_NS")
    parser.add_argument("--reset", action="append", help="active-low reset, NAME or NAME@CLOCK for a synchronous release")
    parser.add_argument("--idle", action="append", default=[], help="NAME=VALUE held from reset on")
    parser.add_argument("--cycles", type=int, default=200, help="cycles of the first clock after the release")
    parser.add_argument("--work", help="build folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and run")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CannotRun as error:
        print(f"reset_xcheck: CANNOT RUN, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
