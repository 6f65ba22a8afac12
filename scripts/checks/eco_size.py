#!/usr/bin/env python3
import argparse
import json
import sys

CHANGES = ("cells_added", "cells_removed", "cells_resized", "cells_moved")


def figures(path):
    try:
        with open(path) as report:
            return json.load(report)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"eco_size: cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="instances that an ECO adds, removes, resizes or moves, against a share of the signed-off level")
    parser.add_argument("--eco", required=True, help="report.json of the ECO's sign-off")
    parser.add_argument("--base", required=True, help="report.json of the signed-off level")
    parser.add_argument("--count", default="logic_cells", help="figure of the base that the share is taken of")
    parser.add_argument("--share", type=float, default=0.02)
    args = parser.parse_args()

    eco = figures(args.eco)
    base = figures(args.base)
    missing = [name for name in CHANGES if name not in eco] + ([args.count] if args.count not in base else [])
    if missing:
        sys.exit(f"eco_size: no figure {', '.join(missing)}")

    changed = sum(int(eco[name]) for name in CHANGES)
    allowed = int(args.share * float(base[args.count]))
    detail = ", ".join(f"{name.split('_')[1]} {int(eco[name])}" for name in CHANGES)
    passed = changed <= allowed
    print(f"{'PASS' if passed else 'FAIL'}  eco size: {changed} instances ({detail}), "
          f"at most {allowed} ({args.share:.0%} of {int(base[args.count])} {args.count})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
