#!/usr/bin/env python3
"""Worst slice budget margins by port group and placement, from the budgets.tsv files of a flat timing run.

Prints one line a port group with 'max / min' for each slice instance: the least margin over the
group's ports at the corners read (the worse of slow and fast), in one mode. The integration notes'
table of slice port budgets takes its margins from this output.
"""
import argparse
import csv
import fnmatch
import sys
from pathlib import Path

GROUPS = [
    ("cmd_*", ["cmd_*"]),
    ("res_ready", ["res_ready"]),
    ("rst_n", ["rst_n"]),
    ("scan_in", ["scan_in*"]),
    ("res_data, res_err", ["res_data*", "res_err"]),
    ("res_valid", ["res_valid"]),
    ("scan_out", ["scan_out*"]),
]
INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of scripts/timing/flat_sta.py")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    worst = {}
    for corner in args.corners:
        path = Path(args.run) / f"{args.mode}_{corner}" / "budgets.tsv"
        if not path.is_file():
            sys.exit(f"budget_margins: missing {path}")
        with open(path, newline="") as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        if not rows or "margin_min" not in rows[0]:
            sys.exit(f"budget_margins: {path} has no margin columns")
        for row in rows:
            if row["state"] != "timed":
                continue
            group = group_of(row["port"])
            if group is None:
                sys.exit(f"budget_margins: {row['port']} in {path} belongs to no port group")
            for side in ("max", "min"):
                value = row[f"margin_{side}"]
                if value == "":
                    continue
                key = (group, row["instance"], side)
                worst[key] = min(worst.get(key, float("inf")), float(value))

    print("group\t" + "\t".join(INSTANCES))
    for group, _ in GROUPS:
        cells = []
        for instance in INSTANCES:
            values = [worst.get((group, instance, side)) for side in ("max", "min")]
            if None in values:
                sys.exit(f"budget_margins: no timed {group} port of {instance} in mode {args.mode}")
            cells.append(" / ".join(f"{value:+.3f}" for value in values))
        print(group + "\t" + "\t".join(cells))


if __name__ == "__main__":
    main()
