#!/usr/bin/env python3
import argparse
import concurrent.futures
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "timing"))
import flat_sta  # noqa: E402
from flat_sta import CORNERS, INSTANCES, ROOT, Unreadable  # noqa: E402

CLOCKS = ("clk", "hclk")
GROUPS = ("top", *INSTANCES)
DIRECTIONS = {"input": "top -> slice", "output": "slice -> top"}
MODE = "func"
SINKS = {"register": "registers", "sram": "SRAM pins"}

# fields after the row's kind; the loader's rows come first
FIELDS = {
    "unlinked": (2,), "missing": (1,), "annotation": (2,), "unannotated": (1,), "derate_added": (3,),
    "reference": (2,), "sink": (8,), "chain": (9,), "slice_pin": (3, 9), "searched": (4,), "pair": (11,),
    "end": (0,),
}


def number(text, row):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"not a number in {' '.join(row)}") from None


def whole(text, row):
    if not text.isdigit():
        raise Unreadable(f"not a count in {' '.join(row)}")
    return int(text)


def read(folder):
    rows = flat_sta.read_facts(folder)
    for row in rows:
        if row[0] not in FIELDS or len(row) - 1 not in FIELDS[row[0]]:
            raise Unreadable(f"cannot read this line of {folder / 'facts.tsv'}: {' '.join(row)}")

    problems = []
    warned = flat_sta.warnings(folder)
    problems += warned["link"][:3] + warned["parasitics"][:3]
    problems += [f"{row[1]} has no timing view" for row in rows if row[0] == "unlinked"]
    problems += [f"{row[1]} is not an rpe_slice" for row in rows if row[0] == "missing"]
    counts = [whole(value, row) for row in rows if row[0] == "annotation" for value in row[1:]]
    if len(counts) != 2:
        raise Unreadable(f"no count of annotated nets in {folder / 'facts.tsv'}")
    loaded, bare = counts
    if 100.0 * bare / max(loaded, 1) > flat_sta.UNANNOTATED_PERCENT:
        problems.append(f"{bare} of {loaded} driven nets without parasitics")
    if problems:
        raise Unreadable("; ".join(problems))

    sinks = {}
    groups = {}
    for row in rows:
        if row[0] == "sink":
            clock, group, kind, pin = row[1:5]
            latency, stages, balance = number(row[5], row), whole(row[6], row), number(row[7], row)
            sinks.setdefault((clock, group, kind), []).append((latency, stages, balance, pin, row[8]))
            groups[pin] = group
    chains = [(*row[1:4], whole(row[4], row), row[5], number(row[6], row), number(row[7], row), whole(row[8], row),
               row[9]) for row in rows if row[0] == "chain"]

    pins = {}
    for row in rows:
        if row[0] != "slice_pin":
            continue
        if row[3] != "timed":
            raise Unreadable(f"{row[1]}/{row[2]} is {row[3]}")
        pins[row[1]] = (row[4], *(number(value, row) for value in row[5:8]), whole(row[8], row), whole(row[9], row))

    pairs = {}
    searched = {}
    for row in rows:
        if row[0] == "searched":
            searched[tuple(row[1:4])] = whole(row[4], row)
        if row[0] != "pair":
            continue
        instance, direction, side, role, slack, launch, capture, launch_clock, capture_clock = row[1:10]
        launch_latency, capture_latency = number(row[10], row), number(row[11], row)
        owners = (groups.get(launch), groups.get(capture))
        if owners != (("top", instance) if direction == "input" else (instance, "top")):
            continue
        pairs.setdefault((launch_clock, instance, direction), []).append(
            (side, role, number(slack, row), launch, capture, launch_latency, capture_latency))
    return sinks, chains, pins, pairs, searched


def spread(times):
    return f"{min(times):>7.3f} {sum(times) / len(times):>7.3f} {max(times):>7.3f} {max(times) - min(times):>7.3f}"


def summary(corner, sinks, chains, pins, pairs, searched):
    lines = [f"corner {corner} ({CORNERS[corner][0]}), {MODE} mode"]
    empty = []

    lines += ["", "insertion delay from the clock port, midway between early and late (ns)",
              f"{'clock':<6} {'group':<10} {'sinks':<10} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} "
              f"{'spread':>7} {'cells':>7} {'balancing':>13}"]
    for clock in CLOCKS:
        for group in GROUPS:
            for kind in ("register", "sram"):
                found = sinks.get((clock, group, kind), [])
                # the top holds no SRAM, and hclk ends in the top
                expected = clock == "clk" and group != "top" if kind == "sram" else clock == "clk" or group == "top"
                if not found:
                    if expected:
                        empty.append(f"no {kind} of {group} is clocked by {clock}")
                    continue
                times = [sink[0] for sink in found]
                stages = [sink[1] for sink in found]
                balance = [sink[2] for sink in found]
                lines.append(f"{clock:<6} {group:<10} {SINKS[kind]:<10} {len(found):>6} {spread(times)} "
                             f"{min(stages):>3}-{max(stages):<3} {min(balance):>6.3f}-{max(balance):<6.3f}")
        if clock == "clk":
            flat = [latency for (name, _, kind), found in sinks.items() if name == clock and kind == "register"
                    for latency, *_ in found]
            if flat:
                lines.append(f"{clock:<6} {'all':<10} {'registers':<10} {len(flat):>6} {spread(flat)}")
    lines.append("hclk   u_slice*   none: hclk reaches no register or SRAM of the slices")

    lines += ["", "registers by their nearest clock gate (ns)",
              f"{'clock':<6} {'group':<10} {'gate':<44} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7}"]
    for clock in CLOCKS:
        for group in GROUPS:
            branches = {}
            for sink in sinks.get((clock, group, "register"), []):
                branches.setdefault(sink[4], []).append(sink[0])
            for gate in sorted(branches, key=lambda name: (name != "none", name)):
                times = branches[gate]
                label = "ungated" if gate == "none" else gate
                lines.append(f"{clock:<6} {group:<10} {label:<44} {len(times):>6} {spread(times)}")

    lines += ["", "chains of balancing buffers (ns)",
              f"{'group':<10} {'first':<28} {'last':<28} {'count':>5} {'cell':<14} {'in':>6} {'out':>6} "
              f"{'delay':>6}  drives"]
    for group, first, last, count, cell, arrives, leaves, loads, load in sorted(chains, key=lambda chain: chain[1]):
        lines.append(f"{group:<10} {first:<28} {last:<28} {count:>5} {cell:<14} {arrives:>6.3f} {leaves:>6.3f} "
                     f"{leaves - arrives:>6.3f}  {loads} cells, first {load}")
    if not chains:
        lines.append("none")

    lines += ["", "slice clock pins, clk (ns)",
              f"{'instance':<10} {'top driver':<30} {'cells':>5} {'driver':>7}  first cells in the slice"]
    for instance in INSTANCES:
        if instance not in pins:
            empty.append(f"no clock pin of {instance} found")
            continue
        source, driver, early, late, count, stages = pins[instance]
        lines.append(f"{instance:<10} {source:<30} {stages:>5} {driver:>7.3f}  {early:.3f} to {late:.3f} "
                     f"({count} cells)")

    lines += ["", "skew across the slice boundary, capture minus launch latency, worst path to each capture "
              "register for setup and for hold (ns)",
              f"{'clock':<6} {'instance':<10} {'direction':<13} {'pairs':>6} {'min':>7} {'max':>7} {'worst':>7}  "
              f"{'setup path':>10} {'hold path':>10}  worst pair"]
    for instance in INSTANCES:
        for direction, label in DIRECTIONS.items():
            found = pairs.get(("clk", instance, direction), [])
            if not found:
                counts = [searched.get((instance, direction, side), 0) for side in ("max", "min")]
                empty.append(f"no register pair on clk {label} at {instance} "
                             f"({counts[0]} setup and {counts[1]} hold paths searched)")
                continue
            unique = {(launch, capture): capture_latency - launch_latency
                      for _, _, _, launch, capture, launch_latency, capture_latency in found}
            worst_pair = max(unique, key=lambda pair: abs(unique[pair]))
            at_worst = {}
            for side in ("max", "min"):
                paths = [path for path in found if path[0] == side]
                if paths:
                    path = min(paths, key=lambda path: path[2])
                    at_worst[side] = f"{path[6] - path[5]:+.3f}"
            lines.append(f"{'clk':<6} {instance:<10} {label:<13} {len(unique):>6} {min(unique.values()):>+7.3f} "
                         f"{max(unique.values()):>+7.3f} {unique[worst_pair]:>+7.3f}  "
                         f"{at_worst.get('max', 'none'):>10} {at_worst.get('min', 'none'):>10}  "
                         f"{worst_pair[0]} -> {worst_pair[1]}")
    lines.append("hclk   u_slice*   none: no slice register is clocked by hclk, so no hclk path crosses a slice")
    return lines, empty


def main():
    parser = argparse.ArgumentParser(description="Clock tree of pacaya_rpe and its four rpe_slice instances, flat.")
    parser.add_argument("--top-run", required=True, help="signoff output folder or ORFS results folder of the top")
    parser.add_argument("--slice-run", required=True,
                        help="signoff output folder or ORFS results folder of the slice")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--out", default=str(ROOT / "build" / "clock_tree" / "run"))
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    try:
        settings = {"estimate": False, "ideal": False}
        settings["top_netlist"], settings["top_spef"] = flat_sta.run_folder(arguments.top_run, flat_sta.TOP)
        settings["slice_netlist"], settings["slice_spef"] = flat_sta.run_folder(arguments.slice_run, flat_sta.SLICE)
        settings["slice_sdc"] = {MODE: flat_sta.sdc_facts(ROOT / flat_sta.MODES[MODE][1])}
        flat_sta.check_inputs(settings, arguments.corners, [MODE])
    except Unreadable as problem:
        print(f"FAIL  inputs  {problem}")
        return 1

    print(f"clock tree of {flat_sta.TOP} with {', '.join(INSTANCES)}, flat, parasitics from SPEF")
    print(f"top   {settings['top_netlist']}")
    print(f"slice {settings['slice_netlist']}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        folders = list(pool.map(lambda corner: flat_sta.session(
            settings, MODE, corner, out / corner, script=HERE / "clock_tree.tcl"), arguments.corners))

    report = []
    failures = []
    for corner, folder in zip(arguments.corners, folders):
        try:
            lines, empty = summary(corner, *read(folder))
        except Unreadable as problem:
            failures.append(f"{corner}: {problem}")
            continue
        report += lines + [""]
        failures += [f"{corner}: {text}" for text in empty]
    (out / "clock_tree.txt").write_text("\n".join(report))
    print("\n".join(report))
    for text in failures:
        print(f"FAIL  {text}")
    print(f"reports in {out}")
    print("CLOCK TREE FAIL" if failures else "CLOCK TREE DONE")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
