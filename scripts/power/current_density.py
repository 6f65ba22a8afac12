#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.001
BIN = 20.0

# supply shapes of each net in um: wires, via metal, block pins and the
# supply pins of cells and macros as wires, and vias with their cut count
DUMP = r"""
read_db $::env(DENSITY_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { format %.4f [expr {$value / $::unit}] }

proc placed {orient left bottom width height x0 y0 x1 y1} {
    switch $orient {
        R0 { set box [list $x0 $y0 $x1 $y1] }
        MX { set box [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
        MY { set box [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
        R180 { set box [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
        R90 { set box [list [expr {$height - $y1}] $x0 [expr {$height - $y0}] $x1] }
        R270 { set box [list $y0 [expr {$width - $x1}] $y1 [expr {$width - $x0}]] }
        MXR90 { set box [list $y0 $x0 $y1 $x1] }
        MYR90 { set box [list [expr {$height - $y1}] [expr {$width - $x1}] [expr {$height - $y0}] [expr {$width - $x0}]] }
        default { error "unknown orientation $orient" }
    }
    lassign $box x0 y0 x1 y1
    list [um [expr {$left + $x0}]] [um [expr {$bottom + $y0}]] [um [expr {$left + $x1}]] [um [expr {$bottom + $y1}]]
}

foreach name [split $::env(DENSITY_NETS) ,] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the database" }
    set out [open $::env(DENSITY_FOLDER)/$name.shapes.tsv w]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                set cuts 0
                foreach part [$via getBoxes] {
                    set layer [$part getTechLayer]
                    if {[$layer getType] eq "CUT"} {
                        incr cuts
                        set cut [$layer getName]
                    } else {
                        puts $out "wire\t[$layer getName]\t[um [expr {$x + [$part xMin]}]]\t[um [expr {$y + [$part yMin]}]]\t[um [expr {$x + [$part xMax]}]]\t[um [expr {$y + [$part yMax]}]]"
                    }
                }
                puts $out "via\t$cut\t$cuts\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
            } else {
                puts $out "wire\t[[$box getTechLayer] getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
            }
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $out "wire\t[[$box getTechLayer] getName]\t[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set bounds [$inst getBBox]
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set shape [placed [$inst getOrient] [$bounds xMin] [$bounds yMin] [$master getWidth] [$master getHeight] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                puts $out "wire\t[$layer getName]\t[join $shape \t]"
            }
        }
    }
    close $out
}
"""


class CannotRun(Exception):
    pass


def read_lef(path):
    layers, order, current = {}, [], None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        start = re.match(r"^LAYER\s+(\S+)$", line)
        if start and current is None:
            current = {"name": start.group(1), "type": None, "width": None, "limit": None}
            continue
        if current is None:
            continue
        if line == f"END {current['name']}":
            if current["type"] in ("ROUTING", "CUT"):
                layers[current["name"]] = current
                order.append(current["name"])
            current = None
            continue
        if kind := re.match(r"^TYPE\s+(\w+)\s*;$", line):
            current["type"] = kind.group(1)
        elif (width := re.match(r"^WIDTH\s+([\d.]+)\s*;$", line)) and current["width"] is None:
            current["width"] = float(width.group(1))
        elif line.startswith("DCCURRENTDENSITY"):
            single = re.match(r"^DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;$", line)
            if not single:
                raise CannotRun(f"{path}:{number}: cannot read {line!r}")
            current["limit"] = float(single.group(1))
    if not order:
        raise CannotRun(f"{path} has no routing or cut layer")
    return layers, order


def read_shapes(path):
    wires, vias = defaultdict(list), defaultdict(list)
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "wire" and len(fields) == 6:
                wires[fields[1]].append(tuple(float(value) for value in fields[2:]))
            elif fields[0] == "via" and len(fields) == 7:
                vias[fields[1]].append((int(fields[2]), *(float(value) for value in fields[3:])))
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}:{number}: cannot read {line!r}")
    if not wires:
        raise CannotRun(f"{path} holds no wire")
    return Index(wires), Index(vias, offset=1)


class Index:
    def __init__(self, shapes, offset=0):
        self.shapes = shapes
        self.offset = offset
        self.bins = {}
        for layer, items in shapes.items():
            table = defaultdict(list)
            for number, item in enumerate(items):
                x0, y0, x1, y1 = item[offset:offset + 4]
                for column in range(math.floor(x0 / BIN), math.floor(x1 / BIN) + 1):
                    for row in range(math.floor(y0 / BIN), math.floor(y1 / BIN) + 1):
                        table[(column, row)].append(number)
            self.bins[layer] = table

    def box(self, layer, number):
        return self.shapes[layer][number][self.offset:self.offset + 4]

    def containing(self, layer, x, y):
        table = self.bins.get(layer, {})
        found = []
        for number in table.get((math.floor(x / BIN), math.floor(y / BIN)), []):
            if distance(self.box(layer, number), x, y) <= TOLERANCE:
                found.append(number)
        return found

    def around(self, layer, x, y):
        table = self.bins.get(layer, {})
        column, row = math.floor(x / BIN), math.floor(y / BIN)
        return {number for left in (-1, 0, 1) for down in (-1, 0, 1) for number in table.get((column + left, row + down), [])}


def distance(box, x, y):
    left, bottom, right, top = box
    return math.hypot(max(left - x, 0, x - right), max(bottom - y, 0, y - top))


def read_currents(path, layers):
    rows = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CannotRun(f"{path}:1: the header is not {','.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7 or any(layers.get(row[index], {}).get("type") != "ROUTING" for index in (0, 3)):
                    raise ValueError
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read {','.join(row)!r}")
            rows.append((number, row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4])))
    if not rows:
        raise CannotRun(f"{path} holds no segment")
    return rows


def across(box, x0, y0, x1, y1):
    left, bottom, right, top = box
    if abs(y1 - y0) <= TOLERANCE:
        return top - bottom
    if abs(x1 - x0) <= TOLERANCE:
        return right - left
    return min(right - left, top - bottom)


def judge(path, rows, layers, order, wires, vias):
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    judged, guessed = [], defaultdict(int)
    through, sites = defaultdict(float), {}
    for line, first, x0, y0, second, x1, y1, amperes in rows:
        milliamperes = 1e3 * amperes
        if first == second:
            layer = layers[first]
            if layer["limit"] is None:
                raise CannotRun(f"{first} has no DCCURRENTDENSITY")

            # a segment between two overlapping pin shapes lies in neither
            # alone, so it takes the narrower of the two
            starts = set(wires.containing(first, x0, y0))
            ends = set(wires.containing(first, x1, y1))
            widths = {shape: across(wires.box(first, shape), x0, y0, x1, y1) for shape in starts | ends}
            if starts & ends:
                width = max(widths[shape] for shape in starts & ends)
            elif starts and ends:
                width = min(max(widths[shape] for shape in starts), max(widths[shape] for shape in ends))
            else:
                width = layer["width"]
                guessed[first] += 1
            ratio = milliamperes / (layer["limit"] * width)
            text = f"{milliamperes:.4g} mA in {width:g} um from ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"
            judged.append((first, ratio, text, line))
            continue

        lower, upper = sorted((first, second), key=routing.index)
        if routing.index(upper) - routing.index(lower) != 1:
            raise CannotRun(f"{path}:{line}: a segment joins {first} and {second}, which are not neighbours")
        cut = next(name for name in order[order.index(lower) + 1:order.index(upper)] if layers[name]["type"] == "CUT")
        if layers[cut]["limit"] is None:
            raise CannotRun(f"{cut} has no DCCURRENTDENSITY")

        # the solver may join a via to the nearest node of each layer, which
        # can lie just outside the via, so a via within its own size counts
        candidates = set(vias.containing(cut, x0, y0)) | set(vias.containing(cut, x1, y1))
        if not candidates:
            for shape in vias.around(cut, x0, y0) | vias.around(cut, x1, y1):
                box = vias.box(cut, shape)
                reach = max(box[2] - box[0], box[3] - box[1])
                if max(distance(box, x0, y0), distance(box, x1, y1)) <= reach:
                    candidates.add(shape)
        if candidates:
            shape = min(candidates, key=lambda shape: distance(vias.box(cut, shape), x0, y0)
                        + distance(vias.box(cut, shape), x1, y1))
            site = (cut, shape)
        else:
            site = (cut, (x1, y1))
            guessed[cut] += 1
        through[site] += milliamperes
        sites.setdefault(site, line)

    # the solver can split one via among several segments, so its current is summed
    for (cut, shape), milliamperes in through.items():
        if isinstance(shape, int):
            cuts, left, bottom, right, top = vias.shapes[cut][shape]
            where = f"({(left + right) / 2:g}, {(bottom + top) / 2:g})"
        else:
            cuts, where = 1, f"({shape[0]:g}, {shape[1]:g})"
        ratio = milliamperes / (layers[cut]["limit"] * cuts)
        judged.append((cut, ratio, f"{milliamperes:.4g} mA through {cuts} cuts at {where}", sites[(cut, shape)]))
    return judged, guessed


def check(arguments):
    lef = arguments.lef
    if lef is None:
        flow = os.environ.get("FLOW_HOME")
        if not flow:
            raise CannotRun("FLOW_HOME is not set; give --lef")
        lef = Path(flow) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef"
    layers, order = read_lef(lef)
    nets = {}
    for path in arguments.currents:
        name = Path(path).name
        if not name.endswith(".current.csv"):
            raise CannotRun(f"{path} is not named NET.current.csv")
        nets[name[:-len(".current.csv")]] = Path(path)

    # supply shapes
    if arguments.odb:
        folder = Path(arguments.work or ROOT / "build" / "checks" / "current_density").resolve()
        folder.mkdir(parents=True, exist_ok=True)
        script = folder / "dump_shapes.tcl"
        script.write_text(DUMP)
        environment = dict(os.environ, DENSITY_ODB=str(Path(arguments.odb).resolve()), DENSITY_NETS=",".join(nets),
                           DENSITY_FOLDER=str(folder))
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], capture_output=True,
                                    text=True, env=environment, timeout=1800)
        except FileNotFoundError:
            raise CannotRun("openroad is not on PATH")
        except subprocess.TimeoutExpired:
            raise CannotRun("the shape dump took more than 1800 s")
        (folder / "dump_shapes.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or re.search(r"^(Error|\[ERROR)", result.stdout + result.stderr, re.MULTILINE):
            raise CannotRun(f"openroad could not dump the supply shapes; see {folder / 'dump_shapes.log'}")
    else:
        folder = Path(arguments.shapes)

    # judge every net
    over, worst = [], {}
    for net, path in nets.items():
        wires, vias = read_shapes(folder / f"{net}.shapes.tsv")
        rows = read_currents(path, layers)
        judged, guessed = judge(path, rows, layers, order, wires, vias)
        for layer, ratio, text, number in judged:
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, f"{net} {text}")
            if ratio > 1:
                over.append((ratio, layer, net, text, number))
        print(f"current_density: {net}: {len(rows)} segments from {path}")
        for layer, count in sorted(guessed.items(), key=lambda item: order.index(item[0])):
            unit = "one cut" if layers[layer]["type"] == "CUT" else f"the minimum width of {layers[layer]['width']:g} um"
            print(f"current_density: {net}: {count} {layer} segments lie on no {net} shape and were taken at {unit}")

    print("current_density: layer, limit, worst share of the limit, where")
    for layer in sorted(worst, key=order.index):
        ratio, text = worst[layer]
        unit = "mA per cut" if layers[layer]["type"] == "CUT" else "mA/um"
        print(f"current_density: {layer:<10} {layers[layer]['limit']:g} {unit:<11} {ratio:6.3f}  {text}")
    over.sort(reverse=True)
    for ratio, layer, net, text, number in over[:arguments.show]:
        print(f"current_density: over the limit: {net} {layer} {ratio:.3f} times, {text} (line {number})")
    if over:
        print(f"current_density: FAIL, {len(over)} segments over the limit, worst {over[0][0]:.3f}")
        return 1
    print(f"current_density: PASS, worst {max(ratio for ratio, _ in worst.values()):.3f} of the limit")
    return 0


def main():
    parser = argparse.ArgumentParser(description="DC current of each supply segment against the technology LEF's DCCURRENTDENSITY.")
    parser.add_argument("currents", nargs="+", help="NET.current.csv files that signoff's ir check writes")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="routed database whose supply shapes carry the currents")
    source.add_argument("--shapes", help="folder of NET.shapes.tsv files written from such a database")
    parser.add_argument("--lef", help="technology LEF (default: the platform's sg13g2_tech.lef)")
    parser.add_argument("--work", help="build folder")
    parser.add_argument("--show", type=int, default=20, help="segments over the limit to print")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CannotRun as error:
        print(f"current_density: CANNOT RUN, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
