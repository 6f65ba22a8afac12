#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "timing"))
import flat_sta  # noqa: E402
from flat_sta import CORNERS, MODES, ROOT, SLICE, SRAM, TOP, Unreadable  # noqa: E402

MODE = "func"
LEVELS = (TOP, SLICE)
THRESHOLDS = (0.5, 1.0, 1.25, 1.5)
# a driver above this share of its max_capacitance counts as near the limit
NEAR_LIMIT = 0.9
PATHS = 10
KINDS = {"cell": "standard cell", "macro": "macro"}

# fields after the row's kind; the loader's rows come first
FIELDS = {
    "unlinked": 2, "missing": 1, "annotation": 2, "unannotated": 1, "derate_added": 3, "reference": 2,
    "unslewed": 2, "slew": 4, "pins": 2, "worst_slew": 6, "load": 4, "end": 0,
}


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def inputs(folder, corner):
    """Level, files and notes of one sign-off folder at one corner."""
    folder = Path(folder).resolve()
    record = folder / "report.json"
    if not record.is_file():
        raise Unreadable(f"{folder} is not a sign-off folder: missing {record}")
    try:
        report = json.loads(record.read_text())
    except ValueError as problem:
        raise Unreadable(f"cannot read {record}: {problem}") from None
    level = report.get("top")
    if level not in LEVELS:
        raise Unreadable(f"{record} names the top {level}, not one of {', '.join(LEVELS)}")
    recorded = report.get("inputs", {})

    netlist, spefs = flat_sta.run_folder(folder, level)
    if not netlist.is_file():
        raise Unreadable(f"missing {netlist}")
    if not spefs[corner].is_file():
        raise Unreadable(f"no SPEF for the {corner} corner: missing {spefs[corner]}")
    try:
        libraries = [Path(path) for path in flat_sta.liberty(corner)]
    except KeyError as name:
        raise Unreadable(f"{name} is not set") from None

    # the top sees each slice through the views it was signed off with, build/views or build/views_eco
    if level == TOP:
        views = [name for name in recorded if name.startswith("build/") and name.endswith(f"/{SLICE}_{corner}.lib")]
        if len(views) != 1:
            raise Unreadable(f"{record} names no single build/.../{SLICE}_{corner}.lib among its inputs")
        view = folder.parents[1] / Path(views[0]).relative_to("build")
        if not view.is_file():
            raise Unreadable(f"missing {view}")
        if digest(view) != recorded[views[0]]:
            raise Unreadable(f"{view} has changed since this sign-off")
        libraries.append(view)

    sdc = MODES[MODE][LEVELS.index(level)]
    for path in libraries + [ROOT / sdc]:
        if not path.is_file():
            raise Unreadable(f"missing {path}")
    notes = []
    if digest(ROOT / sdc) != recorded.get(sdc):
        notes.append(f"{sdc} has changed since this sign-off; its limits and exceptions are those of the working tree")
    return {"level": level, "netlist": netlist, "spef": spefs[corner], "libraries": libraries, "sdc": sdc,
            "notes": notes}


def session(found, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "facts.tsv").unlink(missing_ok=True)
    (folder / "paths.json").unlink(missing_ok=True)
    environment = dict(
        os.environ,
        FLAT_LIBERTY=" ".join(str(path) for path in found["libraries"]),
        FLAT_NETLISTS=str(found["netlist"]),
        FLAT_TOP=found["level"],
        FLAT_SPEF_TOP=str(found["spef"]),
        FLAT_INSTANCES="",
        FLAT_SPEF_SLICE="",
        FLAT_MACROS=SRAM,
        FLAT_SDC=found["sdc"],
        FLAT_ROOT=str(ROOT),
        FLAT_OUT=str(folder),
        FLAT_IDEAL="0",
        ELECTRICAL_FLOOR=str(min(THRESHOLDS)),
        ELECTRICAL_PATHS=str(PATHS),
        TMPDIR="/tmp",
    )
    started = time.monotonic()
    with open(folder / "sta.log", "w") as log:
        subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(HERE / "electrical.tcl")],
                       env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=folder)
    return time.monotonic() - started


def read(folder):
    table = {}
    for row in flat_sta.read_facts(folder):
        if FIELDS.get(row[0]) != len(row) - 1:
            raise Unreadable(f"cannot read this line of {folder / 'facts.tsv'}: {' '.join(row)}")
        table.setdefault(row[0], []).append(row[1:])

    problems = []
    for step, lines in flat_sta.warnings(folder).items():
        problems += [f"{step}: {line}" for line in lines[:3]]
    problems += [f"{name} has no timing view" for name, _ in table.get("unlinked", [])]
    problems += [f"{name} has no slew" for _, name in table.get("unslewed", [])][:3]
    driven, bare = map(int, table["annotation"][0])
    share = 100.0 * bare / max(driven, 1)
    if share > flat_sta.UNANNOTATED_PERCENT:
        problems.append(f"{bare} of {driven} driven nets ({share:.2f}%) have no parasitics")
    if problems:
        raise Unreadable("; ".join(problems))

    try:
        facts = {
            "counts": {kind: int(count) for kind, count in table.get("pins", [])},
            "slews": {kind: [float(slew) for name, _, _, slew in table.get("slew", []) if name == kind]
                      for kind in KINDS},
            "worst": {kind: (pin, master, float(slew), source, source_master)
                      for kind, pin, master, slew, source, source_master in table.get("worst_slew", [])},
            "loads": [(pin, master, float(limit), float(load)) for pin, master, limit, load in table.get("load", [])],
        }
    except ValueError as problem:
        raise Unreadable(f"not a number in {folder / 'facts.tsv'}: {problem}") from None
    limitless = [pin for pin, _, limit, _ in facts["loads"] if limit <= 0]
    if limitless:
        raise Unreadable(f"{len(limitless)} drivers have a max_capacitance of zero, first {limitless[0]}")

    path = folder / "paths.json"
    try:
        facts["checks"] = json.loads(path.read_text())["checks"]
    except (OSError, ValueError, KeyError) as problem:
        raise Unreadable(f"cannot read {path}: {problem}") from None
    return facts


def transitions(facts):
    lines = ["transition at cell inputs, the larger of rise and fall (ns)",
             f"{'inputs of':<14} {'pins':>7} " + " ".join(f"{'>' + format(limit, '.2f'):>6}" for limit in THRESHOLDS)
             + "   worst"]
    counts, slews, worst = facts["counts"], facts["slews"], facts["worst"]
    for kind, label in [*KINDS.items(), ("all", "all")]:
        kinds = list(KINDS) if kind == "all" else [kind]
        found = [slew for name in kinds for slew in slews[name]]
        over = [sum(slew > limit for slew in found) for limit in THRESHOLDS]
        highest = max((worst[name][2] for name in kinds if name in worst), default=None)
        lines.append(f"{label:<14} {sum(counts.get(name, 0) for name in kinds):>7} "
                     + " ".join(f"{value:>6}" for value in over)
                     + (f"   {highest:.3f}" if highest is not None else "   none"))
    for kind, label in KINDS.items():
        if kind in worst:
            pin, master, slew, source, source_master = worst[kind]
            lines.append(f"worst {label} input: {pin} ({master}) at {slew:.3f} ns, driven by {source} ({source_master})")
    return lines, [] if counts.get("cell") else ["no input pin of a standard cell"]


def capacitances(facts, folder):
    loads = sorted(((load / limit, pin, master, limit, load) for pin, master, limit, load in facts["loads"]),
                   reverse=True)
    if not loads:
        return ["load capacitance: no driver has a max_capacitance"], ["no driver with a max_capacitance"]
    with open(folder / "capacitance.tsv", "w") as table:
        table.write("ratio\tpin\tmaster\tlimit_ff\tload_ff\n")
        for ratio, pin, master, limit, load in loads:
            table.write(f"{ratio:.4f}\t{pin}\t{master}\t{limit}\t{load}\n")
    ratio, pin, master, limit, load = loads[0]
    near = sum(found[0] > NEAR_LIMIT for found in loads)
    return ["load capacitance against the Liberty max_capacitance of the driver",
            f"{len(loads)} drivers, {near} above {NEAR_LIMIT:.0%} of their limit",
            f"worst {pin} ({master}): {load:.1f} of {limit:.1f} fF ({ratio:.1%})"], []


def worst_stage(check):
    """The cell on a path with the largest delay from its input pin to its output pin."""
    points = check.get("source_clock_path", [])[-1:] + check["source_path"]
    stage = None
    for before, point in zip(points, points[1:]):
        if not point.get("instance") or point["instance"] != before.get("instance") or "capacitance" not in point:
            continue
        delay = (point["arrival"] - before["arrival"]) * 1e9
        if stage is None or delay > stage[4]:
            stage = (point["instance"], point["cell"], point["capacitance"] * 1e15, point["slew"] * 1e9, delay)
    return stage


def paths(checks):
    checks = sorted(checks, key=lambda check: check["slack"])[:PATHS]
    if not checks:
        return ["no constrained setup path"], ["no setup path"]
    stages = [worst_stage(check) or ("none", "none", 0.0, 0.0, 0.0) for check in checks]
    width = {name: max(len(name), *(len(check[name]) for check in checks))
             for name in ("path_group", "startpoint", "endpoint")}
    cell = max(len("cell"), *(len(stage[0]) for stage in stages))
    master = max(len("master"), *(len(stage[1]) for stage in stages))
    lines = [f"{len(checks)} worst setup paths, one per endpoint, and the cell of each with the largest delay "
             "from its input pin (ns, fF)",
             f"{'slack':>7}  {'group':<{width['path_group']}}  {'startpoint':<{width['startpoint']}}  "
             f"{'endpoint':<{width['endpoint']}}  {'cell':<{cell}}  {'master':<{master}}  "
             f"{'load':>6} {'slew':>6} {'delay':>6}"]
    for check, stage in zip(checks, stages):
        lines.append(f"{check['slack'] * 1e9:>+7.3f}  {check['path_group']:<{width['path_group']}}  "
                     f"{check['startpoint']:<{width['startpoint']}}  {check['endpoint']:<{width['endpoint']}}  "
                     f"{stage[0]:<{cell}}  {stage[1]:<{master}}  {stage[2]:>6.1f} {stage[3]:>6.3f} {stage[4]:>6.3f}")
    return lines, []


def main():
    parser = argparse.ArgumentParser(
        description="Transitions, load capacitance and worst setup paths of one level's sign-off, in func mode.")
    parser.add_argument("run", help="signoff output folder of pacaya_rpe or rpe_slice (build/signoff/NAME)")
    parser.add_argument("--corner", default="slow", choices=list(CORNERS))
    parser.add_argument("--out", help="report folder (default build/electrical/NAME)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    out = Path(arguments.out or ROOT / "build" / "electrical" / Path(arguments.run).name).resolve()
    try:
        found = inputs(arguments.run, arguments.corner)
    except Unreadable as problem:
        print(f"FAIL  inputs  {problem}")
        return 1

    print(f"electrical margins of {found['level']}, {MODE} mode, {arguments.corner} corner "
          f"({CORNERS[arguments.corner][0]})")
    print(f"netlist     {found['netlist']}")
    print(f"parasitics  {found['spef']}")
    print(f"constraints {found['sdc']}")
    for note in found["notes"]:
        print(f"note: {note}")
    seconds = session(found, out, max(1, arguments.threads))

    report = []
    failures = []
    try:
        facts = read(out)
        for part in (transitions(facts), capacitances(facts, out), paths(facts["checks"])):
            report += [""] + part[0]
            failures += part[1]
    except Unreadable as problem:
        failures.append(str(problem))
    (out / "electrical.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print()
    for text in failures:
        print(f"FAIL  {text}")
    print(f"timing session {seconds:.0f} s, reports in {out}")
    print("ELECTRICAL FAIL" if failures else "ELECTRICAL DONE")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
