#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "current_density"


def run(csv):
    command = [sys.executable, str(ROOT / "scripts" / "power" / "current_density.py"), str(csv), "--shapes", str(CASES)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    return result.returncode, result.stdout


def main():
    failures = []

    code, _ = run(CASES / "good" / "VDD.current.csv")
    if code != 0:
        failures.append(f"the good case gave code {code}")

    code, text = run(CASES / "bad" / "VDD.current.csv")
    for layer in ("Metal1", "Via1"):
        if not re.search(rf"^current_density: over the limit: VDD {layer} ", text, re.MULTILINE):
            failures.append(f"the bad case did not report {layer}")
    if code != 1:
        failures.append(f"the bad case gave code {code}")

    # a line that cannot be read must stop the check
    work = ROOT / "build" / "checks" / "faults" / "garbled"
    work.mkdir(parents=True, exist_ok=True)
    garbled = work / "VDD.current.csv"
    garbled.write_text((CASES / "good" / "VDD.current.csv").read_text() + "Metal1,1.0000,3.7800,Metal1,,3.7800,1.000e-04\n")
    code, text = run(garbled)
    if code != 2 or "cannot read" not in text:
        failures.append(f"the garbled case gave code {code}")

    for failure in failures:
        print(f"current_density_limits: FAIL, {failure}")
    if failures:
        return 1
    print("current_density_limits: PASS, good passes, bad and garbled fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
