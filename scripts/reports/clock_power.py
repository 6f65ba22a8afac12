#!/usr/bin/env python3
"""Power of the clock trees of one signed-off level, from its sign-off folder.

Reads the power check's per-instance power (power/instances.tsv, typical corner, on the
workload) and report.json, and classifies the tree's cells by walking the sign-off's routed
database from each clock port (clock_power.tcl): the ungated register tree, the clock gates
and the gated branches behind them, and among them the tree builder's balancing buffers
(delaybuf_*) with their longest chain in series. Prints tables and exits 1 where an input is
missing or a line cannot be read.
"""
import argparse
import csv
import json
import os
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent


class Unreadable(Exception):
    pass


def power_by_instance(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise Unreadable(f"no {path}")
    found = {}
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        for row in rows:
            try:
                found[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
            except (KeyError, ValueError, TypeError):
                raise Unreadable(f"cannot read this row of {path}: {row}") from None
    if not found:
        raise Unreadable(f"{path} has no instance")
    return found


def walk(odb, clocks, threads):
    with tempfile.TemporaryDirectory() as scratch:
        env = dict(os.environ, CLOCK_POWER_ODB=str(odb), CLOCK_POWER_CLOCKS=" ".join(clocks))
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                               str(HERE / "clock_power.tcl")], cwd=scratch, env=env, capture_output=True,
                              text=True, timeout=1800)
    lines = done.stdout.splitlines()
    if done.returncode != 0 or "END" not in lines:
        raise Unreadable(f"clock_power.tcl failed ({done.returncode}): {done.stderr.strip()[-400:]}")
    cells, sinks, depths = [], defaultdict(int), {}
    for line in lines:
        fields = line.split()
        if not fields or fields[0] not in ("TREE", "SINKS", "DEPTH", "MISSING", "END"):
            continue
        if fields[0] == "MISSING":
            raise Unreadable(f"no clock port {fields[1]} in {odb}")
        if fields[0] == "TREE" and len(fields) == 8 and fields[5].isdigit():
            # the power check names instances without the database's escapes
            plain = [field.replace("\\", "") for field in fields]
            cells.append({"clock": plain[1], "branch": plain[2], "name": plain[3], "master": plain[4],
                          "fanout": int(plain[5]), "driver": plain[6], "y": float(plain[7])})
        elif fields[0] == "SINKS" and len(fields) == 5 and fields[4].isdigit():
            sinks[(fields[1], fields[2], fields[3])] += int(fields[4])
        elif fields[0] == "DEPTH" and len(fields) == 6 and fields[4].isdigit() and fields[5].isdigit():
            depths[(fields[1], fields[2], fields[3])] = (int(fields[4]), int(fields[5]))
        elif fields[0] != "END":
            raise Unreadable(f"cannot read this line of clock_power.tcl: {line}")
    return cells, sinks, depths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off output folder of the level, such as build/signoff/pacaya_rpe")
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    folder = Path(args.run)
    try:
        report = json.loads((folder / "report.json").read_text())
        figures = report["figures"]
        total, clock_mw, macro_mw = figures["power_mw"], figures["clock_power_mw"], figures["macro_power_mw"]
        power = power_by_instance(folder)
        odb = folder / "layout" / "final.odb"
        if not odb.is_file():
            raise Unreadable(f"no {odb}")
        cells, sinks, depths = walk(odb, args.clocks, args.threads)
    except (OSError, KeyError, ValueError, Unreadable) as problem:
        print(f"clock_power: FAIL: {problem}")
        return 1

    missing = [cell["name"] for cell in cells if cell["name"] not in power]
    if missing:
        print(f"clock_power: FAIL: {len(missing)} tree cells without power, such as {missing[0]}")
        return 1
    print(f"level {report.get('name')}: {total:.1f} mW, of which {macro_mw:.1f} mW in macros; "
          f"clock power of the power check {clock_mw:.1f} mW")
    groups = defaultdict(lambda: [0, 0.0, defaultdict(int)])
    for cell in cells:
        kinds = [cell["branch"], "all"]
        if cell["name"].startswith("delaybuf_"):
            kinds.append("balancing")
        for kind in kinds:
            group = groups[(cell["clock"], kind)]
            group[0] += 1
            group[1] += power[cell["name"]][1]
            group[2][cell["master"]] += 1
    print("clock\tcells\tcount\tmW\tmasters")
    for (clock, kind), (count, mw, masters) in sorted(groups.items()):
        names = ", ".join(f"{number} {master}" for master, number in sorted(masters.items(), key=lambda i: -i[1]))
        print(f"{clock}\t{kind}\t{count}\t{mw:.2f}\t{names}")
    print("clock\tbranch\tsink\tcount\tcells ahead, least\tmost")
    for key, count in sorted(sinks.items()):
        least, most = depths.get(key, ("-", "-"))
        print("\t".join(str(value) for value in (*key, count, least, most)))

    # runs of balancing buffers in series, each driving only the next, the five longest of each clock,
    # with the cells that the last one drives
    by_name = {cell["name"]: cell for cell in cells}
    driven = defaultdict(list)
    for cell in cells:
        driven[cell["driver"]].append(cell)
    print("clock\tbalancing chain\tfirst\tlast\ty from, to (um)\tmW\tlast drives")
    for clock in sorted({cell["clock"] for cell in cells}):
        chains = []
        for cell in cells:
            if cell["clock"] != clock or not cell["name"].startswith("delaybuf_"):
                continue
            head = by_name.get(cell["driver"])
            if head and head["name"].startswith("delaybuf_") and head["fanout"] == 1:
                continue
            chain = [cell]
            while chain[-1]["fanout"] == 1:
                following = driven[chain[-1]["name"]]
                if len(following) != 1 or not following[0]["name"].startswith("delaybuf_"):
                    break
                chain.append(following[0])
            chains.append(chain)
        chains.sort(key=lambda chain: -len(chain))
        for chain in chains[:5]:
            mw = sum(power[cell["name"]][1] for cell in chain)
            loads = driven[chain[-1]["name"]]
            shown = ", ".join(load["name"] for load in loads[:2]) + (f" and {len(loads) - 2} more" if len(loads) > 2 else "")
            print(f"{clock}\t{len(chain)}\t{chain[0]['name']}\t{chain[-1]['name']}\t"
                  f"{chain[0]['y']:.0f}, {chain[-1]['y']:.0f}\t{mw:.2f}\t{shown or 'registers or macros'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
