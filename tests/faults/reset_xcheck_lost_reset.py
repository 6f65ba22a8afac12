#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def main():
    parser = argparse.ArgumentParser(description="The reset check must fail on a skid buffer whose out_valid has lost its reset.")
    parser.add_argument("--top", default="rpe_skid", help="rpe_skid alone, or pacaya_rpe with the broken copy in place")
    arguments = parser.parse_args()

    work = ROOT / "build" / "checks" / "faults" / "lost_reset"
    work.mkdir(parents=True, exist_ok=True)
    original = (ROOT / "rtl" / "rpe_skid.sv").read_text()
    broken, count = re.subn(r"^\s*out_valid <= 1'b0;\n", "", original, count=1, flags=re.MULTILINE)
    if count != 1:
        print("lost_reset: rtl/rpe_skid.sv has no reset of out_valid to remove")
        return 1
    copy = work / "rpe_skid.sv"
    copy.write_text(broken)

    command = [sys.executable, str(ROOT / "scripts" / "sim" / "reset_xcheck.py"), "--top", arguments.top,
               "--work", str(work / arguments.top)]
    if arguments.top == "rpe_skid":
        command += ["--files", str(copy), "--output", "in_ready", "--output", "out_valid"]
        expected = "out_valid"
    else:
        command += ["--replace", str(copy)]
        expected = "m_axis_tvalid"
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode == 1 and re.search(rf"^reset_xcheck: unknown {expected} at", result.stdout, re.MULTILINE):
        print(f"lost_reset: PASS, the check found {expected} unknown")
        return 0
    print(f"lost_reset: FAIL, the check gave code {result.returncode} and did not report {expected}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
