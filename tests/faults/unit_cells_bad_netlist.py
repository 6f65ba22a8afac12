#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GOOD = ROOT / "tests" / "cases" / "unit_cells" / "pacaya_rpe.v"


def run(path):
    command = [sys.executable, str(ROOT / "scripts" / "reports" / "unit_cells.py"), str(path)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    return result.returncode, result.stdout


def main():
    failures = []

    code, text = run(GOOD)
    if code != 0 or not re.search(r"^u_ingress\s+3\s+1\s+1\s+0\s+1\s", text, re.MULTILINE):
        failures.append(f"the good case gave code {code} or a wrong u_ingress row")

    # a netlist cut inside an instance, and one without a module
    work = ROOT / "build" / "checks" / "faults" / "bad_netlist"
    work.mkdir(parents=True, exist_ok=True)
    text = GOOD.read_text()
    truncated = work / "truncated.v"
    truncated.write_text(text[:text.index(".RESET_B")])
    empty = work / "empty.v"
    empty.write_text("// no module\n")
    for path in (truncated, empty):
        code, output = run(path)
        if code != 2 or not output.startswith("unit_cells: cannot read"):
            failures.append(f"{path.name} gave code {code}")

    for failure in failures:
        print(f"bad_netlist: FAIL, {failure}")
    if failures:
        return 1
    print("bad_netlist: PASS, the good netlist is counted, the truncated one and the empty one fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
