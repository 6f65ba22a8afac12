#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TOP = "pacaya_rpe"
SLICE = "rpe_slice"
INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
GATHER_ENABLE = "u_seq.u_gather_gate.u_gate/GATE"
PLATFORM = "ihp-sg13g2"

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MODES = {
    "func": ("constraints/pacaya_rpe.sdc", "constraints/rpe_slice.sdc"),
    "shift": ("constraints/pacaya_rpe_shift.sdc", "constraints/rpe_slice_shift.sdc"),
}

# share of loaded nets, in percent, that may go without parasitics
UNANNOTATED_PERCENT = 0.1
# slack below which the res_valid paths are noted as thin
THIN_SLACK = 0.1


class Unreadable(Exception):
    pass


def liberty(corner):
    cells, sram = CORNERS[corner]
    flow = os.environ["FLOW_HOME"]
    pdk = os.environ["PDK_ROOT"]
    return [
        f"{flow}/platforms/{PLATFORM}/lib/sg13g2_stdcell_{cells}.lib",
        f"{pdk}/{PLATFORM}/libs.ref/sg13g2_sram/lib/{SRAM}_{sram}.lib",
    ]


def corner_files(values, what):
    files = {}
    for value in values or []:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            raise Unreadable(f"{what} takes CORNER=FILE with CORNER one of {', '.join(CORNERS)}: {value}")
        files[corner] = Path(path).resolve()
    return files


def run_folder(folder, name):
    """Netlist and SPEF of one level, from a signoff output folder or an ORFS results folder."""
    folder = Path(folder).resolve()
    if (folder / "layout" / "final.v").exists() or (folder / "report.json").exists():
        spef = {corner: folder / "parasitics" / f"{CORNERS[corner][0]}.spef" for corner in CORNERS}
        return folder / "layout" / "final.v", spef
    base = folder / "results" / PLATFORM / name / "base"
    if base.is_dir():
        folder = base
    # ORFS extracts once, so its SPEF stands for every corner
    return folder / "6_final.v", {corner: folder / "6_final.spef" for corner in CORNERS}


def sdc_facts(path):
    """Clock ports, period, uncertainties and port delays of the slice's SDC for one mode."""
    text = Path(path).read_text()
    facts = {"clocks": [], "period": None, "uncertainty": {}, "delays": []}
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        found = re.match(r"create_clock\s.*-period\s+([\d.]+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if found:
            facts["period"] = float(found.group(1))
            facts["clocks"] += found.group(2).split()
            continue
        found = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)", line)
        if found:
            facts["uncertainty"][found.group(1)] = float(found.group(2))
            continue
        found = re.match(r"set_(input|output)_delay\s.*-(max|min)\s+([-\d.]+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if found:
            direction, side, delay, ports = found.groups()
            facts["delays"].append((direction, side, float(delay), ports.split()))
    if facts["period"] is None or set(facts["uncertainty"]) != {"setup", "hold"} or not facts["delays"]:
        raise Unreadable(f"cannot read the clock, uncertainties and port delays of {path}")
    return facts


def budget(facts, direction, port, side):
    """The last delay that the SDC sets on the port, as the timer keeps it."""
    found = None
    for kind, which, delay, patterns in facts["delays"]:
        if kind == direction and which == side and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            found = delay
    return found


def check_inputs(settings, corners, modes):
    needed = [settings.get("top_netlist"), settings.get("slice_netlist")]
    for corner in corners:
        needed += liberty(corner)
        needed += [settings["top_spef"].get(corner), settings["slice_spef"].get(corner)]
    for mode in modes:
        needed += [ROOT / MODES[mode][0]]
    for path in needed:
        if path is None:
            raise Unreadable("name both netlists and a SPEF of each level for every corner (see --help)")
        if not Path(path).is_file():
            raise Unreadable(f"missing {path}")


def placed_views(level, odb, folder):
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / f"{level}.v"
    spef = folder / f"{level}.spef"
    environment = dict(os.environ, PLACED_ODB=str(odb), PLACED_NETLIST=str(netlist), PLACED_SPEF=str(spef))
    with open(folder / f"{level}.log", "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(HERE / "placed_views.tcl")], env=environment, stdout=log,
                                stderr=subprocess.STDOUT, cwd=folder).returncode
    if status or not netlist.exists() or not spef.exists():
        raise Unreadable(f"cannot write the placed views of {odb} (see {folder / (level + '.log')})")
    return netlist, spef


def session(settings, mode, corner, folder, script=HERE / "flat_sta.tcl"):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "facts.tsv").unlink(missing_ok=True)
    top_sdc, _ = MODES[mode]
    environment = dict(
        os.environ,
        FLAT_LIBERTY=" ".join(liberty(corner)),
        FLAT_NETLISTS=f"{settings['slice_netlist']} {settings['top_netlist']}",
        FLAT_TOP=TOP,
        FLAT_SLICE=SLICE,
        FLAT_INSTANCES=" ".join(INSTANCES),
        FLAT_MACROS=SRAM,
        FLAT_SPEF_TOP=str(settings["top_spef"].get(corner, "")),
        FLAT_SPEF_SLICE=str(settings["slice_spef"].get(corner, "")),
        FLAT_SDC=top_sdc,
        FLAT_ROOT=str(ROOT),
        FLAT_OUT=str(folder),
        FLAT_IDEAL="1" if settings["ideal"] else "0",
        FLAT_SLICE_CLOCK="clk",
        FLAT_SLICE_CLOCK_PORTS=" ".join(settings["slice_sdc"][mode]["clocks"]),
        FLAT_GATHER_ENABLE=GATHER_ENABLE,
        TMPDIR="/tmp",
    )
    with open(folder / "sta.log", "w") as log:
        subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                       env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=folder)
    return folder


def read_facts(folder):
    rows = []
    path = folder / "facts.tsv"
    if path.exists():
        rows = [line.rstrip("\n").split("\t") for line in path.open()]
    if not rows or rows[-1] != ["end"]:
        log = (folder / "sta.log").read_text(errors="replace") if (folder / "sta.log").exists() else ""
        errors = [line for line in log.splitlines() if line.startswith("Error")]
        raise Unreadable((errors[0] + "; " if errors else "") + f"the session stopped early (see {folder / 'sta.log'})")
    return rows


def warnings(folder):
    """Warnings of the session's three steps: linking, parasitics and constraints."""
    text = (folder / "sta.log").read_text(errors="replace")
    found = {}
    for step, marker in (("link", "FLAT linked"), ("parasitics", "FLAT annotated"), ("constraints", "FLAT constrained")):
        head, _, text = text.partition(marker)
        found[step] = [line for line in head.splitlines() if re.search(r"\b(Warning|Error)\b", line)]
    return found


def judge(settings, mode, corner, folder, lines, gathered):
    """Adds one line per check and the res_valid rows of the functional mode; returns False on a miss."""
    label = f"{mode} {corner}"
    passed = True

    def check(name, ok, text):
        nonlocal passed
        lines.append(f"{'PASS' if ok else 'FAIL'}  {name:<28} {text}")
        passed = passed and ok

    try:
        rows = read_facts(folder)
    except Unreadable as problem:
        check(f"session {label}", False, str(problem))
        return False
    table = {}
    for row in rows:
        table.setdefault(row[0], []).append(row[1:])

    warned = warnings(folder)
    unlinked = table.get("unlinked", []) + [[name, "not an rpe_slice"] for (name,) in table.get("missing", [])]
    check(f"link {label}", not warned["link"] and not unlinked,
          "; ".join(warned["link"][:3] + [" ".join(row) for row in unlinked[:3]]) or
          f"{TOP} with {len(INSTANCES)} {SLICE} instances")

    loaded, bare = (int(value) for value in table["annotation"][0])
    share = 100.0 * bare / max(loaded, 1)
    source = "estimated" if settings["estimate"] else "extracted"
    check(f"parasitics {label}", share <= UNANNOTATED_PERCENT and not warned["parasitics"],
          f"{bare} of {loaded} driven nets without {source} parasitics ({share:.3f}%, at most {UNANNOTATED_PERCENT}%)"
          + (f", first {table['unannotated'][0][0]}" if bare else "")
          + "".join(f"; {line}" for line in warned["parasitics"][:3]))

    added = [" ".join(row) for row in table.get("derate_added", [])]
    references = [f"{clock} from {pin}" for clock, pin in table.get("reference", [])]
    if not settings["ideal"] and not references:
        warned["constraints"].append("the port delays count from the ideal clock edge, although clocks are propagated")
    check(f"constraints {label}", not warned["constraints"],
          "; ".join(warned["constraints"][:3]) or
          f"{MODES[mode][0]} read; derates {'added: ' + ', '.join(added) if added else 'from the SDC'}; "
          f"port delays count {', '.join(references) if references else 'from ideal clocks'}")

    for side, word in (("max", "setup"), ("min", "hold")):
        worst = next(row for row in table["worst"] if row[0] == side)
        count, total = next(row[1:] for row in table["violations"] if row[0] == side)
        if worst[1] == "none":
            check(f"{word} {label}", False, "no constrained path")
            continue
        role, slack, start, end = worst[1:]
        check(f"{word} {label}", float(slack) >= 0.0,
              f"worst {float(slack):+.3f} ns ({role}) {start} -> {end}; {count} failing endpoints, TNS {float(total):.3f} ns")

    facts = settings["slice_sdc"][mode]
    means = {row[0]: row[1:] for row in table["mean"]}
    pins = table.get("pin", [])
    with open(folder / "budgets.tsv", "w") as out:
        out.write("instance\tport\tdirection\tstate\tbudget_max\tmargin_max\tbudget_min\tmargin_min\tpin\n")
        for instance in INSTANCES:
            mean, count = means.get(instance, ["none", "0"])
            if mean == "none":
                check(f"budgets {label} {instance}", False, "no register of the slice is clocked")
                continue
            mean = float(mean)
            worst = {"max": (None, ""), "min": (None, "")}
            faults = []
            states = {}
            for row in pins:
                if row[0] != instance:
                    continue
                port, direction, state = row[1:4]
                states[state] = states.get(state, 0) + 1
                if state in ("unconnected", "undriven"):
                    faults.append(f"{port} {state}")
                if state != "timed":
                    out.write(f"{instance}\t{port}\t{direction}\t{state}\t\t\t\t\t{row[4] if len(row) > 4 else ''}\n")
                    continue
                where, late, early = row[4:7]
                limit_max = budget(facts, direction, port, "max")
                limit_min = budget(facts, direction, port, "min")
                if limit_max is None or limit_min is None:
                    faults.append(f"{port} has no budget")
                    continue
                # With M the mean clock arrival at this slice's registers, an input must reach the slice's first
                # cells between M + min and M + max. An output is held to the top's required time at the slice's
                # driver, over the top's loads and with the clock uncertainty given back, since the slice's own
                # check takes it: the top may use at most max of the next cycle and ask no hold beyond M - min.
                margins = {}
                if direction == "input":
                    if late:
                        margins["max"] = mean + limit_max - float(late)
                    if early:
                        margins["min"] = float(early) - (mean + limit_min)
                else:
                    if late:
                        used = facts["period"] + mean - facts["uncertainty"]["setup"] - float(late)
                        margins["max"] = limit_max - used
                    if early:
                        used = mean + facts["uncertainty"]["hold"] - float(early)
                        margins["min"] = used - limit_min
                shown = {side: f"{margin:.4f}" for side, margin in margins.items()}
                out.write(f"{instance}\t{port}\t{direction}\ttimed\t{limit_max}\t{shown.get('max', '')}\t"
                          f"{limit_min}\t{shown.get('min', '')}\t{where}\n")
                for side, margin in margins.items():
                    if worst[side][0] is None or margin < worst[side][0]:
                        worst[side] = (margin, f"{port} ({direction})")
            missed = [side for side in worst if worst[side][0] is not None and worst[side][0] < 0]
            text = ", ".join(f"worst {side} margin {worst[side][0]:+.3f} ns at {worst[side][1]}"
                             for side in worst if worst[side][0] is not None)
            counted = ", ".join(f"{number} {state}" for state, number in sorted(states.items()))
            check(f"budgets {label} {instance}", not missed and not faults and "timed" in states,
                  f"mean clock {mean:.3f} ns over {count} registers; {text}; {counted}"
                  + (f"; {'; '.join(faults[:3])}" if faults else ""))

    if mode != "func":
        return passed
    paths = {(row[0], row[1]): row[2:] for row in table.get("gather", [])}
    for instance in INSTANCES:
        found = {side: paths.get((instance, side), ["none"]) for side in ("max", "min")}
        missing = [side for side in found if found[side][0] == "none" or not found[side][2]]
        if missing:
            check(f"res_valid {label} {instance}", False,
                  f"no {' or '.join(missing)} path from {instance}/res_valid to {GATHER_ENABLE}")
            continue
        parts = []
        thin = []
        ok = True
        for side in ("max", "min"):
            role, slack, leaves, arrives, clock, margin, start = found[side]
            gathered.append([corner, instance, role, slack, means.get(instance, ["none"])[0], leaves, arrives, clock,
                             margin, start])
            slack = float(slack)
            ok = ok and slack >= 0.0
            if 0.0 <= slack < THIN_SLACK:
                thin.append(role)
            parts.append(f"{role} {slack:+.3f} ns (res_valid {float(leaves):.3f}, enable {float(arrives):.3f}, "
                         f"gate clock {float(clock):.3f} ns)")
        check(f"res_valid {label} {instance}", ok,
              ", ".join(parts) + (f"; {' and '.join(thin)} under {THIN_SLACK} ns" if thin else ""))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Flat timing of pacaya_rpe with its four rpe_slice instances.")
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-spef", action="append", metavar="CORNER=FILE")
    parser.add_argument("--slice-spef", action="append", metavar="CORNER=FILE")
    parser.add_argument("--top-run", help="signoff output folder or ORFS results folder of the top")
    parser.add_argument("--slice-run", help="signoff output folder or ORFS results folder of the slice")
    parser.add_argument("--work", help="ORFS work folder holding NAME/results/ihp-sg13g2/NAME/base for both levels")
    parser.add_argument("--estimate", action="store_true",
                        help="time the placed databases (3_place.odb) with estimated parasitics")
    parser.add_argument("--top-odb")
    parser.add_argument("--slice-odb")
    parser.add_argument("--ideal-clocks", action="store_true", help="keep clocks ideal, for databases without a tree")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--out", default=str(ROOT / "build" / "flat_sta" / "run"))
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    lines = []
    try:
        settings = {"estimate": arguments.estimate, "ideal": arguments.ideal_clocks, "top_spef": {}, "slice_spef": {}}
        settings["slice_sdc"] = {mode: sdc_facts(ROOT / MODES[mode][1]) for mode in arguments.modes}

        if arguments.estimate:
            work = Path(arguments.work or ROOT / "build" / "flow").resolve()
            top_odb = Path(arguments.top_odb or work / TOP / "results" / PLATFORM / TOP / "base" / "3_place.odb")
            slice_odb = Path(arguments.slice_odb or work / SLICE / "results" / PLATFORM / SLICE / "base" / "3_place.odb")
            top_odb, slice_odb = top_odb.resolve(), slice_odb.resolve()
            for odb in (top_odb, slice_odb):
                if not odb.exists():
                    raise Unreadable(f"missing {odb}")
            with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(2, arguments.jobs))) as pool:
                top = pool.submit(placed_views, TOP, top_odb, out / "views")
                block = pool.submit(placed_views, SLICE, slice_odb, out / "views")
                settings["top_netlist"], top_spef = top.result()
                settings["slice_netlist"], slice_spef = block.result()
            settings["top_spef"] = {corner: top_spef for corner in CORNERS}
            settings["slice_spef"] = {corner: slice_spef for corner in CORNERS}
        else:
            if arguments.work:
                arguments.top_run = arguments.top_run or str(Path(arguments.work) / TOP)
                arguments.slice_run = arguments.slice_run or str(Path(arguments.work) / SLICE)
            for level, run in (("top", arguments.top_run), ("slice", arguments.slice_run)):
                if run:
                    netlist, spef = run_folder(run, TOP if level == "top" else SLICE)
                    settings[f"{level}_netlist"] = netlist
                    settings[f"{level}_spef"] = spef

        # files named on their own replace those of a folder or of the placed views
        if arguments.top_netlist:
            settings["top_netlist"] = Path(arguments.top_netlist).resolve()
        if arguments.slice_netlist:
            settings["slice_netlist"] = Path(arguments.slice_netlist).resolve()
        settings["top_spef"].update(corner_files(arguments.top_spef, "--top-spef"))
        settings["slice_spef"].update(corner_files(arguments.slice_spef, "--slice-spef"))

        check_inputs(settings, arguments.corners, arguments.modes)
    except Unreadable as problem:
        print(f"FAIL  inputs                       {problem}")
        return 1

    kind = "ESTIMATE from placed databases, estimated parasitics" if arguments.estimate else "parasitics from SPEF"
    if arguments.ideal_clocks:
        kind += ", ideal clocks"
    print(f"flat timing of {TOP} with {', '.join(INSTANCES)} ({kind})")
    print(f"top   {settings['top_netlist']}")
    print(f"slice {settings['slice_netlist']}")

    runs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        folders = list(pool.map(lambda run: session(settings, *run, out / f"{run[0]}_{run[1]}"), runs))
    passed = True
    gathered = []
    for (mode, corner), folder in zip(runs, folders):
        passed = judge(settings, mode, corner, folder, lines, gathered) and passed
    if gathered:
        with open(out / "res_valid.tsv", "w") as table:
            table.write("corner\tinstance\tcheck\tslack\tslice_clock\tres_valid\tenable\tgate_clock\tlibrary\tstartpoint\n")
            for row in gathered:
                table.write("\t".join(row) + "\n")
    for line in lines:
        print(line)
    print(f"reports in {out}")
    print(("FLAT PASS" if passed else "FLAT FAIL") + (" (estimate)" if arguments.estimate else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
