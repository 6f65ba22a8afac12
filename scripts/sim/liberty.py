import re
from dataclasses import dataclass, field

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class LibertyError(Exception):
    pass


@dataclass
class Cell:
    name: str
    directions: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    clock: str = ""
    sequential: str = ""
    scan_in: str = ""
    scan_enable: str = ""
    scan_outputs: dict = field(default_factory=dict)
    gate_clock: str = ""
    gate_output: str = ""

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def kind(self):
        if self.gate_clock:
            return "clock_gate"
        if self.scan_in:
            return "scan_flop"
        if self.sequential:
            return self.sequential
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = re.sub(r"[ ()]", "", self.functions.get(self.outputs[0], ""))
            source = self.inputs[0]
            if function == source:
                return "buffer"
            if function in (f"!{source}", f"{source}'"):
                return "inverter"
        return "logic"


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    try:
        text = open(path).read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), text, flags=re.DOTALL)
    for line in text.split("\n"):
        group = GROUP.match(line)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(argument, Cell(argument))
            elif kind == "pin" and cell is not None:
                pin = argument
                if "test_cell" not in stack:
                    cell.directions.setdefault(pin, "")
            elif kind in ("ff", "latch") and cell is not None and "test_cell" not in stack:
                cell.sequential = "flop" if kind == "ff" else "latch"
            if line.count("}") >= line.count("{"):
                stack.pop()
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and cell is not None:
            key, value = attribute.group(1), attribute.group(2).strip()
            inside = stack[-1] if stack else ""
            in_test = "test_cell" in stack
            if inside == "pin" and not in_test:
                if key == "direction":
                    cell.directions[pin] = value
                elif key == "function":
                    cell.functions[pin] = value
                elif key == "clock_gate_clock_pin" and value == "true":
                    cell.gate_clock = pin
                elif key == "clock_gate_out_pin" and value == "true":
                    cell.gate_output = pin
            elif inside == "pin" and in_test and key == "signal_type":
                if value == "test_scan_in":
                    cell.scan_in = pin
                elif value == "test_scan_enable":
                    cell.scan_enable = pin
                elif value == "test_scan_out":
                    cell.scan_outputs[pin] = 0
                elif value == "test_scan_out_inverted":
                    cell.scan_outputs[pin] = 1
            elif inside == "ff" and not in_test and key == "clocked_on":
                cell.clock = value.strip("()")
        for _ in range(line.count("}")):
            if not stack:
                raise LibertyError(f"{path}: unbalanced braces")
            closed = stack.pop()
            if closed == "cell" and len(stack) == 1:
                cell = None
    if not cells:
        raise LibertyError(f"{path} defines no cell")
    for cell in cells.values():
        if cell.scan_in and not (cell.clock and cell.scan_enable and cell.scan_outputs):
            raise LibertyError(f"{path}: scan cell {cell.name} lacks its clock, enable or scan output")
    return cells
