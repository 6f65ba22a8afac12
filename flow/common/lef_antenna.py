#!/usr/bin/env python3
"""Antenna areas for the signal pins of an abstract LEF, from the level's final netlist.

Every input pin gets the gate area of the cell inputs on its net, and the diffusion area of any
antenna diode there. Every output pin gets the diffusion area of its driver and of the diodes on
its net. Supply and inout pins are left as they are. The netlist must hold the antenna diodes, so
it is written from the database with write_verilog: the flow's 6_final.v drops them.
"""
import argparse
import os
import re
import sys
from collections import defaultdict


class AntennaError(Exception):
    pass


def number(text):
    value = float(text)
    return f"{value:.5f}".rstrip("0").rstrip(".")


# cell views

class Pin:
    def __init__(self, macro, name):
        self.macro = macro
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.gate = {}
        self.diff = {}
        self.model = None

    def role(self):
        """INPUT or OUTPUT as seen from the net."""
        if self.direction in ("INPUT", "OUTPUT"):
            return self.direction
        # the kit's tie cells give their output pin no direction, only a diffusion area
        if self.direction is None and self.diff and not self.gate:
            return "OUTPUT"
        raise AntennaError(f"{self.macro}/{self.name}: direction {self.direction or 'missing'} on a signal net")

    # the smallest of the per-layer figures, which is the area already connected at the pin's own
    # layer. the SRAM gives larger gate areas on the layers that its own wiring adds.
    def gate_area(self):
        return min(self.gate.values()) if self.gate else 0.0

    def diff_area(self):
        return min(self.diff.values()) if self.diff else 0.0


def read_cell_lef(path, macros):
    macro = None
    pin = None
    in_port = False
    in_properties = False
    with open(path) as lef:
        for line_number, line in enumerate(lef, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            where = f"{path}:{line_number}"
            keyword = words[0]
            if in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if keyword == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif keyword == "MACRO":
                    if len(words) != 2:
                        raise AntennaError(f"{where}: unreadable MACRO line")
                    macro = words[1]
                    if macro in macros:
                        raise AntennaError(f"{where}: macro {macro} given twice")
                    macros[macro] = {}
                continue
            if pin is None:
                if keyword == "PIN":
                    pin = Pin(macro, words[1])
                    macros[macro][pin.name] = pin
                elif keyword == "END" and words[1:] == [macro]:
                    macro = None
                continue
            if in_port:
                if keyword == "END" and len(words) == 1:
                    in_port = False
                continue
            if keyword == "PORT":
                in_port = True
            elif keyword == "END":
                if words[1:] != [pin.name]:
                    raise AntennaError(f"{where}: END {' '.join(words[1:])} inside pin {pin.name}")
                pin = None
            elif keyword == "DIRECTION":
                pin.direction = words[1]
            elif keyword == "USE":
                pin.use = words[1]
            elif keyword == "ANTENNAMODEL":
                pin.model = words[1]
            elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                match = re.fullmatch(r"\S+ ([0-9.eE+-]+)(?: LAYER (\S+))? ;", " ".join(words))
                if not match:
                    raise AntennaError(f"{where}: unreadable line: {line.strip()}")
                table = pin.gate if keyword == "ANTENNAGATEAREA" else pin.diff
                table[match.group(2) or "-"] = float(match.group(1))
    if macro is not None:
        raise AntennaError(f"{path}: macro {macro} has no END")


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise AntennaError(f"netlist: unparsed text {text[position:match.start()].strip()[:40]!r}")
        position = match.end()
        yield match.group()
    if text[position:].strip():
        raise AntennaError(f"netlist: unparsed text {text[position:].strip()[:40]!r}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        self.module = None
        self.words = list(tokens(open(path).read()))
        self.at = 0
        self.parse()

    def next(self):
        if self.at >= len(self.words):
            raise AntennaError(f"{self.path}: unexpected end")
        word = self.words[self.at]
        self.at += 1
        return word

    def expect(self, word):
        found = self.next()
        if found != word:
            raise AntennaError(f"{self.path}: expected {word!r}, found {found!r} near token {self.at}")

    def parse(self):
        self.expect("module")
        self.module = plain(self.next())
        while self.next() != ";":
            pass
        while True:
            word = self.next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise AntennaError(f"{self.path}: assign of unequal widths")
                self.aliases += zip(left, right)
            else:
                self.instance(word)
        if self.at != len(self.words):
            raise AntennaError(f"{self.path}: more than one module, only the level itself is read")

    def declaration(self, kind):
        width = None
        if self.words[self.at] == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = plain(self.next())
            if width:
                self.ranges[name] = width
            if kind != "wire":
                self.ports[name] = kind.upper()
            separator = self.next()
            if separator == ";":
                return
            if separator != ",":
                raise AntennaError(f"{self.path}: unreadable declaration of {name}")

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        """The nets of one expression, most significant first, None for a constant."""
        word = self.next()
        if word == "{":
            nets = []
            while True:
                nets += self.expression()
                separator = self.next()
                if separator == "}":
                    return nets
                if separator != ",":
                    raise AntennaError(f"{self.path}: unreadable concatenation near token {self.at}")
        if "'" in word:
            return [None] * int(word.split("'")[0])
        if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", word):
            raise AntennaError(f"{self.path}: unexpected {word!r} near token {self.at}")
        name = plain(word)
        if self.words[self.at] == "[":
            self.next()
            msb = int(self.next())
            lsb = msb
            if self.words[self.at] == ":":
                self.next()
                lsb = int(self.next())
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return self.bits(name)

    def instance(self, master):
        name = plain(self.next())
        self.expect("(")
        connections = []
        if self.words[self.at] == ")":
            self.next()
        else:
            while True:
                self.expect(".")
                pin = plain(self.next())
                self.expect("(")
                nets = [] if self.words[self.at] == ")" else self.expression()
                self.expect(")")
                connections.append((pin, nets))
                separator = self.next()
                if separator == ")":
                    break
                if separator != ",":
                    raise AntennaError(f"{self.path}: unreadable connection list of {name}")
        self.expect(";")
        self.instances.append((master, name, connections))


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def bus_pins(pins, base):
    indices = []
    for name in pins:
        match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
        if match:
            indices.append(int(match.group(1)))
    return sorted(indices, reverse=True)


def net_pins(netlist, macros):
    nets = Nets()
    for left, right in netlist.aliases:
        if left is not None and right is not None:
            nets.join(left, right)
    pins = defaultdict(list)
    for master, instance, connections in netlist.instances:
        if master not in macros:
            raise AntennaError(f"instance {instance}: master {master} is in none of the cell LEFs given")
        cell = macros[master]
        for pin_name, connected in connections:
            if not connected:
                continue
            if pin_name in cell:
                names = [pin_name]
            else:
                indices = bus_pins(cell, pin_name)
                if not indices:
                    raise AntennaError(f"instance {instance}: master {master} has no pin {pin_name}")
                names = [f"{pin_name}[{index}]" for index in indices]
            if len(names) != len(connected):
                raise AntennaError(f"instance {instance}: {len(connected)} nets on the {len(names)} bits of {master}/{pin_name}")
            for name, net in zip(names, connected):
                pin = cell[name]
                if net is None or pin.use in ("POWER", "GROUND"):
                    continue
                pins[nets.find(net)].append((instance, pin))
    return nets, pins


# abstract

def antenna_lines(gate, diff, layers):
    lines = []
    if diff:
        lines += [f"    ANTENNADIFFAREA {number(diff)} LAYER {layer} ;\n" for layer in layers]
    if gate:
        lines.append("    ANTENNAMODEL OXIDE1 ;\n")
        lines += [f"      ANTENNAGATEAREA {number(gate)} LAYER {layer} ;\n" for layer in layers]
    return lines


def port_areas(direction, port, entries):
    gate = 0.0
    diff = 0.0
    drivers = []
    for instance, pin in entries:
        role = pin.role()
        if role == "OUTPUT":
            drivers.append(f"{instance}/{pin.name}")
            if not pin.diff:
                raise AntennaError(f"{pin.macro}/{pin.name} drives {port} but has no ANTENNADIFFAREA")
            diff += pin.diff_area()
            continue
        if not pin.gate and not pin.diff:
            raise AntennaError(f"{pin.macro}/{pin.name} on {port} has neither ANTENNAGATEAREA nor ANTENNADIFFAREA")
        if pin.gate and pin.model not in (None, "OXIDE1"):
            raise AntennaError(f"{pin.macro}/{pin.name}: antenna model {pin.model}, only OXIDE1 is written")
        gate += pin.gate_area()
        diff += pin.diff_area()
    if direction == "INPUT":
        if drivers:
            raise AntennaError(f"input {port} is driven inside the block by {', '.join(drivers)}")
        if not gate:
            raise AntennaError(f"input {port} reaches no gate")
    else:
        if len(drivers) != 1:
            raise AntennaError(f"output {port} has {len(drivers)} drivers inside the block, expected 1")
        # gate loads of an output net are covered by its own driver, so the pin carries diffusion only
        gate = 0.0
    return gate, diff


def port_bits(netlist, spec):
    match = re.fullmatch(r"([^\[\]]+)(?:\[(\d+)(?::(\d+))?\])?", spec)
    if not match or match.group(1) not in netlist.ports:
        raise AntennaError(f"{spec}, named unloaded, is no port of {netlist.module}")
    name, msb, lsb = match.groups()
    if msb is None:
        return netlist.bits(name)
    lsb = lsb or msb
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def annotate(lef_path, netlist, macros, unloaded):
    nets, pins = net_pins(netlist, macros)
    output = []
    summary = []
    pin_lines = None
    lost = []
    input_nets = {nets.find(bit) for port, kind in netlist.ports.items() if kind == "INPUT"
                  for bit in netlist.bits(port)}
    with open(lef_path) as lef:
        lines = lef.readlines()
    macro_seen = False
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if pin_lines is None:
            if words[:1] == ["MACRO"]:
                if words[1:] != [netlist.module]:
                    raise AntennaError(f"{lef_path}:{line_number}: macro {' '.join(words[1:])}, the netlist is {netlist.module}")
                macro_seen = True
            if words[:1] == ["PIN"]:
                pin_lines = [line]
                pin_name = words[1]
                continue
            output.append(line)
            continue
        pin_lines.append(line)
        if words != ["END", pin_name]:
            continue

        direction = use = None
        layers = []
        for entry in pin_lines[1:-1]:
            fields = entry.split()
            if fields[0] == "DIRECTION":
                direction = fields[1]
            elif fields[0] == "USE":
                use = fields[1]
            elif fields[0] == "LAYER" and fields[1] not in layers:
                layers.append(fields[1])
            elif fields[0].startswith("ANTENNA"):
                raise AntennaError(f"{lef_path}: pin {pin_name} already carries antenna data")
            elif fields[0] not in ("PORT", "END", "RECT", "SHAPE", "POLYGON", "CLASS"):
                raise AntennaError(f"{lef_path}: unparsed line in pin {pin_name}: {entry.strip()}")
        if use in ("POWER", "GROUND") or direction == "INOUT":
            output += pin_lines
            pin_lines = None
            continue
        if direction not in ("INPUT", "OUTPUT") or use != "SIGNAL":
            raise AntennaError(f"{lef_path}: pin {pin_name} with direction {direction} and use {use}")
        if pin_name not in netlist.ports and pin_name.split("[")[0] not in netlist.ports:
            raise AntennaError(f"{lef_path}: pin {pin_name} is no port of {netlist.module} in {netlist.path}")
        if not layers:
            raise AntennaError(f"{lef_path}: pin {pin_name} has no port layer")
        net = nets.find(pin_name)
        if direction == "OUTPUT" and net in input_nets:
            raise AntennaError(f"output {pin_name} is fed through from an input, which has no driver inside the block")
        # an input that reaches no cell has no gate to protect, so it gets no antenna lines, but only
        # when named, to avoid passing a net that the netlist lost
        if pin_name in unloaded:
            if net in pins:
                raise AntennaError(f"input {pin_name} is named unloaded, but its net reaches {pins[net][0][0]}")
            if direction != "INPUT":
                raise AntennaError(f"{pin_name} is named unloaded, but it is no input")
            summary.append((pin_name, "UNLOADED", 0.0, 0.0))
            output += pin_lines
            pin_lines = None
            continue
        if net not in pins:
            lost.append(pin_name)
            output += pin_lines
            pin_lines = None
            continue
        gate, diff = port_areas(direction, pin_name, pins[net])
        summary.append((pin_name, direction, gate, diff))

        insert = next(index for index, entry in enumerate(pin_lines) if entry.split()[0] == "PORT")
        output += pin_lines[:insert] + antenna_lines(gate, diff, layers) + pin_lines[insert:]
        pin_lines = None
    if pin_lines is not None:
        raise AntennaError(f"{lef_path}: pin {pin_name} has no END")
    if not macro_seen:
        raise AntennaError(f"{lef_path}: no MACRO")
    if lost:
        raise AntennaError(f"{len(lost)} pins reach no cell in {netlist.path}: {' '.join(lost)}")
    written = {name for name, *_ in summary}
    missing = [bit for name, kind in netlist.ports.items() if kind in ("INPUT", "OUTPUT")
               for bit in netlist.bits(name) if bit not in written]
    if missing:
        raise AntennaError(f"{lef_path}: no signal pin for the ports {', '.join(missing[:8])}")
    return output, summary


def main():
    parser = argparse.ArgumentParser(description="Write ANTENNAGATEAREA and ANTENNADIFFAREA into an abstract LEF.")
    parser.add_argument("lef", help="abstract LEF of the level, rewritten in place unless --out is given")
    parser.add_argument("--netlist", required=True, help="the level's final netlist (6_final.v)")
    parser.add_argument("--cell-lef", action="append", required=True,
                        help="LEF of the cells and macros that the netlist instantiates, repeated")
    parser.add_argument("--unloaded", action="append", default=[],
                        help="input port or bits (NAME, NAME[i], NAME[msb:lsb]) that reach no cell inside the level, repeated")
    parser.add_argument("--out", help="write here instead")
    parser.add_argument("--summary", help="write each pin's areas here as CSV")
    arguments = parser.parse_args()

    try:
        macros = {}
        for path in arguments.cell_lef:
            read_cell_lef(path, macros)
        netlist = Netlist(arguments.netlist)
        unloaded = {bit for spec in arguments.unloaded for bit in port_bits(netlist, spec)}
        lines, summary = annotate(arguments.lef, netlist, macros, unloaded)
    except (AntennaError, OSError) as error:
        sys.exit(f"lef_antenna: {error}")

    target = arguments.out or arguments.lef
    temporary = target + ".antenna"
    with open(temporary, "w") as out:
        out.writelines(lines)
    os.replace(temporary, target)

    if arguments.summary:
        with open(arguments.summary, "w") as out:
            out.write("pin,direction,gate_um2,diff_um2\n")
            for name, direction, gate, diff in summary:
                out.write(f"{name},{direction},{number(gate)},{number(diff)}\n")
    count = defaultdict(int)
    for _, direction, _, _ in summary:
        count[direction] += 1
    print(f"lef_antenna: {target}: {count['INPUT']} inputs, {count['OUTPUT']} outputs", end="")
    print(f", {count['UNLOADED']} inputs without a load ({' '.join(arguments.unloaded)})" if arguments.unloaded else "")


if __name__ == "__main__":
    main()
