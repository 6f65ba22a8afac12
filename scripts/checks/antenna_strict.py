#!/usr/bin/env python3
"""Antenna ratios of a merged GDS under a stricter reading of the kit's antenna deck.

The slice's abstract carries no antenna values, so sign-off's antenna check leaves out the nets
that cross a slice's edge, and the kit's deck passes most of them, since it counts a driver that
only a higher metal joins as a diode. This check writes a copy of the kit's deck at run time (into
the output folder, from $PDK_ROOT) that counts no diode at all, runs it with KLayout and fails on
any ratio above the limit (220: the rule's 200, with the margin that the stricter reading may
keep). With --lyrdb it only judges an earlier report.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# the three edits of the kit's deck, each of which must match exactly once
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(out):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    source = kit / DECK
    text = source.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda _m, r=replacement: r, text)
        if count != 1:
            sys.exit(f"antenna_strict: {count} matches of {pattern!r} in {source}, expected 1")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{source.parent}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"antenna_strict: {count} script_dir lines in {source}, expected 1")
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def ratios(item):
    """The ratio values of one report item, by name."""
    found = {}
    for value in item.iter("value"):
        match = re.fullmatch(r"\[#(\w+)\] float: ([-0-9.eE+]+)", (value.text or "").strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def judge(lyrdb, limit):
    root = ET.parse(lyrdb).getroot()
    items = list(root.iter("item"))
    worst = 0.0
    over = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        values = {k: v for k, v in ratios(item).items() if k.endswith("_ratio") or k.startswith("sum_")}
        if not values:
            sys.exit(f"antenna_strict: item of {category} in {lyrdb} has no ratio values")
        shape = next((v.text for v in item.iter("value") if "float" not in (v.text or "")), "")
        peak = max(values.values())
        worst = max(worst, peak)
        print(f"{category}: ratio {peak:.1f} at {shape}")
        if peak > limit:
            over.append(category)
    print(f"antenna_strict: {len(items)} items, worst ratio {worst:.1f}, {len(over)} over {limit:g}")
    return not over


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", help="merged GDS of the level")
    parser.add_argument("--top", default="pacaya_rpe")
    parser.add_argument("--out", default="build/checks/antenna_strict")
    parser.add_argument("--limit", type=float, default=220.0)
    parser.add_argument("--lyrdb", help="judge this report instead of running the deck")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lyrdb = Path(args.lyrdb) if args.lyrdb else out / f"{args.top}.lyrdb"
    if not args.lyrdb:
        if not args.gds or not Path(args.gds).is_file():
            sys.exit(f"antenna_strict: no GDS at {args.gds}")
        lyrdb.unlink(missing_ok=True)
        deck = strict_deck(out)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={lyrdb.resolve()}"]
        with open(out / f"{args.top}.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=5400)
        if result.returncode != 0:
            sys.exit(f"antenna_strict: klayout ended with {result.returncode}, see {out / (args.top + '.log')}")
        rules = (out / f"{args.top}.log").read_text().count("Executing rule Ant.")
        if rules == 0:
            sys.exit(f"antenna_strict: the deck ran no antenna rule, see {out / (args.top + '.log')}")
        print(f"antenna_strict: {rules} rules run on {args.gds}")
    if not lyrdb.is_file():
        sys.exit(f"antenna_strict: no report at {lyrdb}")
    sys.exit(0 if judge(lyrdb, args.limit) else 1)


if __name__ == "__main__":
    main()
