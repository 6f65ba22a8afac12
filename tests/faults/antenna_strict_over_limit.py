#!/usr/bin/env python3
"""scripts/checks/antenna_strict.py passes a report within its limit and fails one over it or unread."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "antenna_strict"


def run(name):
    command = [sys.executable, str(ROOT / "scripts" / "checks" / "antenna_strict.py"),
               "--lyrdb", str(CASES / f"{name}.lyrdb"), "--out", str(ROOT / "build" / "checks" / "faults" / "antenna")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []
    code, text = run("within")
    if code != 0 or "0 over 220" not in text:
        failures.append(f"a ratio of 200.6 gave code {code}")
    code, text = run("over")
    if code != 1 or "1 over 220" not in text:
        failures.append(f"a ratio of 250.6 gave code {code}")
    code, text = run("garbled")
    if code == 0 or "has no ratio values" not in text:
        failures.append(f"a report without ratios gave code {code}")
    for failure in failures:
        print(f"antenna_strict_over_limit: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("antenna_strict_over_limit: PASS, within passes, over and garbled fail")


if __name__ == "__main__":
    main()
