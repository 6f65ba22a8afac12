#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-no_init", "-python", os.path.abspath(__file__)] + sys.argv[1:])

PROJECT_DIR = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 1.0
MAX_HALO_UM = 10.0
MAX_CHANNEL_UM = 40.0
MAX_CHAIN = 600
PLANNED_OUT_DEPTH = 8

SLICE_SRAMS = [("u_sram_p_lo", "MX"), ("u_sram_q_lo", "R0"), ("u_sram_p_hi", "MX"), ("u_sram_q_hi", "R0")]
BAND_UM = (90.0, 110.0)
SLICE_PIN_LAYERS = {"Metal3", "Metal5"}

TOP_SLICES = {
    "u_slice0": ("south-west", "R0"),
    "u_slice1": ("north-west", "R0"),
    "u_slice2": ("south-east", "MY"),
    "u_slice3": ("north-east", "MY"),
}
TOP_PIN_EDGES = [
    ("south", r"^(s_axis_|m_axis_|desc_|sts_|clk$|rst_n$)"),
    ("west", r"^(hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hburst|hprot|hwdata|hready|hrdata|hresp|irq)"),
    ("north", r"^(scan_en|test_mode|scan_in|scan_out)"),
]
SIGNAL_LAYERS = {"rpe_slice": "Metal5", "pacaya_rpe": "TopMetal1"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

failures = 0


def report(passed, name, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_config(path):
    values = {"DESIGN_CONFIG": os.path.abspath(path), "PDK_ROOT": os.environ.get("PDK_ROOT", "")}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


PACKAGE = os.path.join(PROJECT_DIR, "rtl", "rpe_pkg.sv")


def package_constant(name):
    with open(PACKAGE) as package:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", package.read())
    if match is None:
        raise SystemExit(f"{name} not found in {PACKAGE}")
    return int(match.group(1))


def check_depth():
    depth = package_constant("OUT_DEPTH")
    report(depth == PLANNED_OUT_DEPTH, "staging depth", f"OUT_DEPTH {depth}, {PLANNED_OUT_DEPTH} planned")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def box(inst):
    bbox = inst.getBBox()
    return bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()


def check_halo_setting(config):
    halo = [float(value) for value in config.get("MACRO_PLACE_HALO", "0 0").split()]
    report(max(halo) <= MAX_HALO_UM, "halo", f"MACRO_PLACE_HALO {' '.join(config.get('MACRO_PLACE_HALO', '').split())} um, at most {MAX_HALO_UM:g}")
    return max(halo)


def check_keepouts(block, halo_um):
    rows = [row.getBBox() for row in block.getRows()]
    row_height = um(block, block.getRows()[0].getSite().getHeight())
    site_width = um(block, block.getRows()[0].getSite().getWidth())
    boxes = [box(inst) for inst in macros(block)]
    worst = []
    for inst in macros(block):
        x0, y0, x1, y1 = box(inst)
        others = [other for other in boxes if other != (x0, y0, x1, y1)]
        gaps = {}
        for row in rows:
            rx0, ry0, rx1, ry1 = row.xMin(), row.yMin(), row.xMax(), row.yMax()
            if ry0 < y1 and ry1 > y0 and rx1 > x0 and rx0 < x1:
                gaps["inside"] = 0
                continue
            if ry0 < y1 and ry1 > y0:
                side, gap, span = ("east", rx0 - x1, (x1, rx0)) if rx0 >= x1 else ("west", x0 - rx1, (rx1, x0))
                between = any(o[1] < y1 and o[3] > y0 and o[0] < span[1] and o[2] > span[0] for o in others)
            elif rx0 < x1 and rx1 > x0:
                side, gap, span = ("north", ry0 - y1, (y1, ry0)) if ry0 >= y1 else ("south", y0 - ry1, (ry1, y0))
                between = any(o[0] < x1 and o[2] > x0 and o[1] < span[1] and o[3] > span[0] for o in others)
            else:
                continue
            if not between:
                gaps[side] = min(gaps.get(side, gap), gap)
        for side, gap in gaps.items():
            limit = halo_um + (row_height if side in ("north", "south") else site_width)
            gap_um = um(block, gap)
            worst.append((inst.getName(), side, gap_um, side != "inside" and halo_um - 0.001 <= gap_um < limit))
    bad = [w for w in worst if not w[3]]
    widest = max((w[2] for w in worst), default=0.0)
    detail = f"{len(worst)} macro edges face rows, widest keep-out {widest:.2f} um"
    if bad:
        detail += "; " + ", ".join(f"{name} {side} {gap:.2f} um" for name, side, gap, _ in bad[:4])
    report(not bad and widest <= MAX_HALO_UM + row_height, "keep-out", detail)
    blockages = [b for b in block.getBlockages() if not b.isSoft() and b.getMaxDensity() >= 100.0]
    report(not blockages, "blockages", f"{len(blockages)} hard placement blockages")


def check_slice_utilization(floorplan, halo_um):
    halo = int(halo_um * floorplan.getDbUnitsPerMicron())
    core = floorplan.getCoreArea()
    blocked = []
    for inst in macros(floorplan):
        x0, y0, x1, y1 = box(inst)
        blocked.append((max(x0 - halo, core.xMin()), max(y0 - halo, core.yMin()),
                        min(x1 + halo, core.xMax()), min(y1 + halo, core.yMax())))
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in floorplan.getInsts() if not inst.getMaster().isBlock())
    free = core.dx() * core.dy() - union_area(blocked)
    percent = 100.0 * cells / free
    dbu2 = floorplan.getDbUnitsPerMicron() ** 2
    report(abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "utilization",
           f"{percent:.1f}% ({cells / dbu2:,.0f} um2 of cells over {free / dbu2:,.0f} um2), "
           f"{UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE_PCT:g}%")


def check_slice_macros(block):
    core = block.getCoreArea()
    found = {}
    for inst in macros(block):
        match = re.search(r"(u_sram_[pq]_(?:lo|hi))", inst.getName())
        if match:
            found[match.group(1)] = inst
    report(len(found) == 4, "srams", f"found {', '.join(sorted(found)) or 'none'}")
    if len(found) != 4:
        return
    wrong = [f"{name} {found[name].getOrient()}" for name, orient in SLICE_SRAMS if found[name].getOrient() != orient]
    report(not wrong, "orientation", ", ".join(wrong) if wrong else
           ", ".join(f"{name} {orient}" for name, orient in SLICE_SRAMS))
    order = [box(found[name])[1] for name, _ in SLICE_SRAMS]
    west = [um(block, box(found[name])[0] - core.xMin()) for name, _ in SLICE_SRAMS]
    report(order == sorted(order) and max(west) < 1.0, "sram column",
           f"bottom to top {'in order' if order == sorted(order) else 'out of order'}, "
           f"{max(west):.2f} um from the core's west edge")
    bands = [um(block, box(found[upper])[1] - box(found[lower])[3])
             for lower, upper in (("u_sram_p_lo", "u_sram_q_lo"), ("u_sram_p_hi", "u_sram_q_hi"))]
    report(all(BAND_UM[0] <= band <= BAND_UM[1] for band in bands), "bands",
           f"{bands[0]:.2f} and {bands[1]:.2f} um, {BAND_UM[0]:g} to {BAND_UM[1]:g}")


def pin_shapes(bterm):
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            yield shape


def check_pins(block, design):
    die = block.getDieArea()
    misplaced = []
    layers = set()
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        shapes = list(pin_shapes(bterm))
        if not shapes:
            misplaced.append(f"{bterm.getName()} unplaced")
            continue
        shape = shapes[0]
        layers.add(shape.getTechLayer().getName())
        edges = {"west": shape.xMin() <= die.xMin(), "east": shape.xMax() >= die.xMax(),
                 "south": shape.yMin() <= die.yMin(), "north": shape.yMax() >= die.yMax()}
        if design == "rpe_slice":
            wanted = "east"
        else:
            wanted = next((edge for edge, pattern in TOP_PIN_EDGES if re.match(pattern, bterm.getName())), "?")
        if not edges.get(wanted, False):
            misplaced.append(f"{bterm.getName()} not on the {wanted} edge")
        if design == "rpe_slice" and shape.getTechLayer().getName() not in SLICE_PIN_LAYERS:
            misplaced.append(f"{bterm.getName()} on {shape.getTechLayer().getName()}")
    report(not misplaced, "pins", f"{count} signal pins on {', '.join(sorted(layers))}"
           + ("; " + ", ".join(misplaced[:6]) if misplaced else ""))


def check_top_macros(block):
    core = block.getCoreArea()
    found = {inst.getName(): inst for inst in macros(block) if inst.getName() in TOP_SLICES}
    report(len(found) == 4, "slices", f"found {', '.join(sorted(found)) or 'none'}")
    if len(found) != 4:
        return
    middle_x = (core.xMin() + core.xMax()) / 2
    wrong = []
    for name, (corner, orient) in TOP_SLICES.items():
        x0, y0, x1, y1 = box(found[name])
        east = (x0 + x1) / 2 > middle_x
        if found[name].getOrient() != orient or east != ("east" in corner):
            wrong.append(f"{name} {found[name].getOrient()}")
    for lower, upper in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
        if box(found[lower])[1] >= box(found[upper])[1]:
            wrong.append(f"{upper} not above {lower}")
    report(not wrong, "orientation", ", ".join(wrong) if wrong else
           ", ".join(f"{name} {corner} {orient}" for name, (corner, orient) in TOP_SLICES.items()))
    channels = [um(block, box(found[upper])[1] - box(found[lower])[3])
                for lower, upper in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3"))]
    report(all(0 <= channel <= MAX_CHANNEL_UM for channel in channels), "channels",
           f"{channels[0]:.2f} and {channels[1]:.2f} um, at most {MAX_CHANNEL_UM:g}")


def check_macros_legal(block):
    die = block.getDieArea()
    grid = block.getTech().getManufacturingGrid() or 1
    problems = []
    placed = macros(block)
    for inst in placed:
        x0, y0, x1, y1 = box(inst)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} {inst.getPlacementStatus()}")
        if x0 < die.xMin() or y0 < die.yMin() or x1 > die.xMax() or y1 > die.yMax():
            problems.append(f"{inst.getName()} outside the die")
        if x0 % grid or y0 % grid:
            problems.append(f"{inst.getName()} off the manufacturing grid")
    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            a, b = box(first), box(second)
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    report(not problems, "macros", f"{len(placed)} fixed inside the die" if not problems else ", ".join(problems[:4]))


# spare flops stay off the chains until an ECO uses them
def scan_flops(block, spares=False):
    return {inst.getName(): inst for inst in block.getInsts()
            if inst.findITerm("SCD") is not None and inst.findITerm("SCE") is not None
            and inst.getName().startswith("spare_") == spares}


def next_in_chain(net, depth=0):
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD":
            return ("flop", iterm.getInst())
    if depth < 8:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.search(r"_buf_|_dlygate", inst.getMaster().getName()):
                output = inst.getFirstOutput()
                if output is not None and output.getNet() is not None:
                    found = next_in_chain(output.getNet(), depth + 1)
                    if found:
                        return found
    return None


def check_chains(block, design, config):
    flops = scan_flops(block)
    ports = sorted((b for b in block.getBTerms() if re.match(r"scan_in(\[\d+\])?$", b.getName())),
                   key=lambda b: int(re.sub(r"\D", "", b.getName()) or 0))
    limit = min(MAX_CHAIN, int(config.get("SCAN_MAX_LENGTH", MAX_CHAIN)))
    chains = []
    seen = set()
    broken = []
    for port in ports:
        net = port.getNet()
        if net is None:
            continue
        found = next_in_chain(net)
        if found is None or found[0] != "flop":
            continue
        length = 0
        while found and found[0] == "flop":
            inst = found[1]
            if inst.getName() in seen:
                broken.append(f"{port.getName()} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            length += 1
            q = inst.findITerm("Q")
            found = next_in_chain(q.getNet()) if q.getNet() is not None else None
        end = found[1] if found and found[0] == "port" else None
        if end is None and not broken:
            broken.append(f"{port.getName()} ends after {length} flops without a scan_out")
        chains.append((port.getName(), end, length))
    if design == "rpe_slice":
        expected = package_constant("SLICE_CHAINS")
    else:
        expected = package_constant("TOP_CLK_CHAINS") + package_constant("TOP_HCLK_CHAINS")
    longest = max((length for _, _, length in chains), default=0)
    missing = len(flops) - len(seen)
    detail = f"{len(chains)} chains of {expected}, longest {longest} of at most {limit}, {len(seen)} of {len(flops)} scan flops"
    detail += f", {len(scan_flops(block, spares=True))} spare flops off the chains"
    if broken:
        detail += "; " + ", ".join(broken[:3])
    report(len(chains) == expected and longest <= limit and missing == 0 and not broken, "chains", detail)


def check_layers(block, design, config):
    allowed = SIGNAL_LAYERS[design]
    setting = config.get("MAX_ROUTING_LAYER", "")
    report(setting == allowed, "routing layer setting", f"MAX_ROUTING_LAYER {setting or 'unset'}, {allowed} wanted")
    ceiling = LAYER_ORDER.index(allowed)
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > ceiling:
                    above.add(net.getName())
        for bterm in net.getBTerms():
            for shape in pin_shapes(bterm):
                name = shape.getTechLayer().getName()
                if name in LAYER_ORDER and LAYER_ORDER.index(name) > ceiling:
                    above.add(bterm.getName())
    report(not above, "signal layers", f"nothing above {allowed}" if not above else
           f"{len(above)} nets above {allowed}: {', '.join(sorted(above)[:4])}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed level")
    parser.add_argument("--config", required=True, help="the level's ORFS config.mk")
    parser.add_argument("--results", required=True, help="ORFS results folder with 2_floorplan.odb and 3_place.odb")
    parser.add_argument("--odb", help="a later database of the level to check instead of 3_place.odb")
    parser.add_argument("--package", help="the package with the depth and chain counts, rtl/rpe_pkg.sv by default")
    args = parser.parse_args()
    if args.package:
        global PACKAGE
        PACKAGE = os.path.abspath(args.package)

    config = read_config(args.config)
    design = config["DESIGN_NAME"]
    placed = load(args.odb or os.path.join(args.results, "3_place.odb"))

    check_depth()
    halo = check_halo_setting(config)
    check_keepouts(placed, halo)
    check_macros_legal(placed)
    if design == "rpe_slice":
        check_slice_utilization(load(os.path.join(args.results, "2_floorplan.odb")), halo)
        check_slice_macros(placed)
    else:
        check_top_macros(placed)
    check_pins(placed, design)
    check_chains(placed, design, config)
    check_layers(placed, design, config)

    print(f"{failures} of the checks failed" if failures else "all checks passed")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
