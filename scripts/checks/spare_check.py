#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-python", os.path.abspath(__file__)] + sys.argv[1:])

import floorplan_check as checks  # noqa: E402
from floorplan_check import report  # noqa: E402

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
ISLAND_FILE = os.path.join(PROJECT_DIR, "flow", "common", "spare_island.txt")

# legalisation may spread an island, and a register's nearest island must stay in reach
MAX_SPREAD_UM = 40.0
MAX_NEAREST_UM = 200.0
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
SPARE_NAME = re.compile(r"^spare_(\d+)_(.+)_(\d+)$")


def read_islands(config_path):
    with open(config_path) as config:
        text = config.read().replace("\\\n", " ")
    match = re.search(r"^\s*export\s+SPARE_ISLANDS\s*=\s*(.*)$", text, re.MULTILINE)
    if not match:
        sys.exit(f"spare_check: no SPARE_ISLANDS in {config_path}")
    numbers = [float(value) for value in match.group(1).split()]
    if not numbers or len(numbers) % 2:
        sys.exit(f"spare_check: SPARE_ISLANDS in {config_path} is not a list of x y pairs")
    return list(zip(numbers[0::2], numbers[1::2]))


def read_contents():
    contents = {}
    with open(ISLAND_FILE) as island:
        for line in island:
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                sys.exit(f"spare_check: cannot read '{line}' in {ISLAND_FILE}")
            contents[fields[0]] = int(fields[1])
    return contents


def location(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--odb", required=True)
    arguments = parser.parse_args()

    centres = read_islands(arguments.config)
    contents = read_contents()
    if not os.path.isfile(arguments.odb):
        sys.exit(f"spare_check: no database {arguments.odb}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    spares = {}
    registers = []
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            spares.setdefault(int(match.group(1)), []).append(inst)
        elif inst.findITerm("CLK") is not None and inst.findITerm("Q") is not None \
                and inst.getMaster().getName().startswith("sg13g2_") and "dl" not in inst.getMaster().getName() \
                and "gcp" not in inst.getMaster().getName():
            registers.append(location(inst, dbu) + (inst.getName(),))
    unplanned = sorted(set(spares) - set(range(len(centres))))
    report(not unplanned, "plan", f"{len(centres)} islands planned in {os.path.basename(arguments.config)}"
           + (f", spare cells of unplanned islands {unplanned}" if unplanned else ""))

    # each island whole, in place, tied off, unloaded and held
    print(f"{'island':<10}{'centre um':>16}{'cells':>7}{'ties':>6}{'spread um':>11}")
    total = 0
    kinds = {master: [] for master in contents}
    for number, (centre_x, centre_y) in enumerate(centres):
        cells = spares.get(number, [])
        total += len(cells)
        counts = {}
        problems = []
        spread = 0.0
        ties = 0
        for inst in cells:
            master = inst.getMaster().getName()
            counts[master] = counts.get(master, 0) + 1
            x, y = location(inst, dbu)
            spread = max(spread, math.hypot(x - centre_x, y - centre_y))
            if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
                problems.append(f"{inst.getName()} is not placed")
            # flops stay free of dont_touch, so that the tree and the reset net can be rebuffered
            flop = inst.findITerm("CLK") is not None
            if inst.isDoNotTouch() == flop:
                problems.append(f"{inst.getName()} {'has' if flop else 'lacks'} dont_touch")
            if master in TIE_MASTERS:
                ties += 1
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.getSigType() in ("POWER", "GROUND"):
                    # global_connect passes over dont_touch cells, so a supply pin can be left open
                    if net is None:
                        problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is on no supply net")
                    continue
                pin = iterm.getMTerm().getName()
                if iterm.isInputSignal():
                    if net is None:
                        problems.append(f"{inst.getName()}/{pin} floats")
                    elif pin not in ("CLK", "RESET_B"):
                        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
                        if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() != "sg13g2_tielo":
                            problems.append(f"{inst.getName()}/{pin} is not on a tie cell")
                elif iterm.isOutputSignal() and net is not None:
                    loads = [other for other in net.getITerms() if other.isInputSignal()]
                    if loads or net.getBTerms():
                        problems.append(f"{inst.getName()}/{pin} drives {net.getName()}")
            if master in kinds:
                kinds[master].append((x, y))
        for master, count in contents.items():
            if counts.get(master, 0) != count:
                problems.append(f"{counts.get(master, 0)} of {count} {master}")
        if spread > MAX_SPREAD_UM:
            problems.append(f"a cell {spread:.1f} um from the centre")
        print(f"spare_{number:02d}{centre_x:>10.1f}{centre_y:>7.1f}{len(cells):>7}{ties:>6}{spread:>11.1f}")
        report(not problems, f"spare_{number:02d}", "; ".join(problems[:4]) if problems else "whole, tied off and held")

    # reach from the registers
    report(bool(registers), "registers", f"{len(registers)} registers")
    print(f"{'kind':<20}{'spares':>7}{'largest distance to the nearest um':>36}")
    worst = 0.0
    for master, points in kinds.items():
        if not points or not registers:
            report(False, master, "no spare of this kind placed")
            continue
        largest, x, y, name = max((min(math.hypot(x - px, y - py) for px, py in points), x, y, name)
                                  for x, y, name in registers)
        if largest > worst:
            worst, farthest = largest, f"{name} at {x:.0f} {y:.0f}"
        print(f"{master:<20}{len(points):>7}{largest:>36.1f}")
    report(worst <= MAX_NEAREST_UM, "reach", f"every register has a spare of each kind within {worst:.1f} um, "
           f"at most {MAX_NEAREST_UM:.0f}" + (f", the farthest {farthest}" if registers else ""))
    third = max(sorted(math.hypot(x - cx, y - cy) for cx, cy in centres)[min(2, len(centres) - 1)]
                for x, y, _ in registers) if registers else 0.0
    print(f"spare_check: {total} spare cells in {len(spares)} islands, the third nearest island within {third:.1f} um of every register")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
