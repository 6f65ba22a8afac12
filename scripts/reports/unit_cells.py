#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "sim"))

import netlist

KINDS = ("logic", "flops", "buffers", "ties", "other")
FLOW_ROW = "added by the flow"
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}
UNIT_NAME = re.compile(r"(u_\w+)\.")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
FLOW_NAME = re.compile(r"(place|hold|input|output|wire|fanout|rebuffer|max_cap|load_slew|stub_buffer_|clkload|split|clone"
                       r"|ANTENNA_?)\d+$|(clkbuf|clknet|delaybuf)_|_\d+__\d+$")
STANDARD_CELLS = f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"


def kind(cell):
    if re.match(r"sg13g2_(fill|decap)|.*tap", cell):
        return None
    if re.match(r"sg13g2_(s?df|dl[hl])", cell):
        return "flops"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "buffers"
    if re.match(r"sg13g2_tie(hi|lo)$", cell):
        return "ties"
    if re.match(r"sg13g2_(slgcp|lgcp|antenna|sighold|ebufn|einvn)", cell):
        return "other"
    return "logic"


def read_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def count(path):
    modules = netlist.read_netlists([path])
    flat = netlist.flatten(modules, netlist.find_top(modules))

    cells = {}
    left_out = Counter()
    loads = {}
    for name, cell, pins in flat.cells:
        if not cell.startswith("sg13g2_") or kind(cell) is None:
            left_out[cell] += 1
            continue
        cells[name] = pins
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                for bit in bits:
                    loads.setdefault(flat.nets.find(bit), []).append(name)

    # a flow cell keeps no unit, but a tie takes the name of its load
    def own_unit(name):
        match = UNIT_NAME.match(name)
        if match:
            return match.group(1)
        if FLOW_NAME.match(name):
            return FLOW_ROW
        return None if SYNTHESIS_NAME.match(name) else flat.top.name

    # Synthesis names its gates without hierarchy, so a gate counts with the
    # unit whose registers most of its loads reach, through any flow buffer.
    reached = {}

    def reach(name):
        if name not in reached:
            reached[name] = None
            unit = own_unit(name)
            if unit in (None, FLOW_ROW):
                found = Counter(reach(load) for pin, bits in cells[name].items() if pin in OUTPUT_PINS
                                for bit in bits for load in loads.get(flat.nets.find(bit), []))
                found.pop(None, None)
                unit = found.most_common(1)[0][0] if found else None
            reached[name] = unit
        return reached[name]

    sys.setrecursionlimit(100000)
    rows = {}
    for name, cell, _ in flat.cells:
        if name in cells:
            unit = own_unit(name) or reach(name) or flat.top.name
            rows.setdefault(unit, []).append(cell)
    return rows, left_out


def main():
    parser = argparse.ArgumentParser(description="Cells of each unit of a flat netlist, without its macros and physical cells.")
    parser.add_argument("netlist")
    parser.add_argument("--synth", help="synthesis netlist of the same design, for a column of its cells")
    parser.add_argument("--lef", nargs="+", default=[STANDARD_CELLS], help="LEF files with the cell sizes")
    arguments = parser.parse_args()

    try:
        areas = read_areas(arguments.lef)
        rows, left_out = count(arguments.netlist)
        synthesis = count(arguments.synth)[0] if arguments.synth else {}
    except (OSError, netlist.NetlistError) as error:
        print(f"unit_cells: cannot read the netlist: {error}")
        return 2
    if not rows:
        print(f"unit_cells: {arguments.netlist} holds no standard cell")
        return 2
    missing = sorted({cell for cells in rows.values() for cell in cells} - set(areas))
    if missing:
        print(f"unit_cells: no size in the LEF for {', '.join(missing)}")
        return 2

    header = f"{'unit':<20}" + "".join(f"{word:>12}" for word in ("cells", *KINDS, "area_um2"))
    print(header + (f"{'synthesis':>12}" if synthesis else ""))
    units = sorted(set(rows) | set(synthesis), key=lambda unit: (unit == FLOW_ROW, -len(rows.get(unit, []))))
    totals = Counter()
    for unit in units + ["total"]:
        if unit != "total":
            cells = rows.get(unit, [])
            figures = Counter(kind(cell) for cell in cells)
            figures.update(cells=len(cells), area=sum(areas[cell] for cell in cells), synthesis=len(synthesis.get(unit, [])))
            totals.update(figures)
        else:
            figures = totals
        line = f"{unit:<20}" + "".join(f"{figures[name]:>12,}" for name in ("cells", *KINDS)) + f"{figures['area']:>12,.0f}"
        print(line + (f"{figures['synthesis']:>12,}" if synthesis else ""))
    print("left out: " + (", ".join(f"{number} {cell}" for cell, number in sorted(left_out.items())) or "nothing"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
