#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
GATE = r"\\u_seq\.u_gather_gate\.u_gate"
DELAY_CELL = "sg13g2_dlygate4sd3_1"


def main():
    parser = argparse.ArgumentParser(
        description="Flat timing must fail a res_valid path when the gather gate's enable is driven by a delay cell.")
    parser.add_argument("--top-run", default=str(ROOT / "build" / "signoff" / "pacaya_rpe"))
    parser.add_argument("--slice-run", default=str(ROOT / "build" / "signoff" / "rpe_slice"))
    arguments = parser.parse_args()

    work = ROOT / "build" / "checks" / "faults" / "late_gather_enable"
    work.mkdir(parents=True, exist_ok=True)
    original = (Path(arguments.top_run) / "layout" / "final.v").read_text()
    gate = re.search(rf"{GATE}\s*\(\s*\.GATE\(\s*([^()\s]+)\s*\)", original)
    if not gate:
        print("late_gather_enable: the top netlist has no gather gate")
        return 1

    # the buffer becomes a delay cell on the same pins and nets, so the top's SPEF still fits the copy
    enable = re.escape(gate.group(1))
    driver = re.search(rf"^ (sg13g2_buf_\d+) (\S+) \(\.A\([^;]*\.X\({enable}\)\);", original, re.MULTILINE)
    if not driver:
        print(f"late_gather_enable: no buffer drives {gate.group(1)}, the gather gate's enable")
        return 1
    copy = work / "pacaya_rpe.v"
    copy.write_text(original[:driver.start(1)] + DELAY_CELL + original[driver.end(1):])
    print(f"late_gather_enable: {driver.group(2)} is now a {DELAY_CELL}")

    command = [sys.executable, str(ROOT / "scripts" / "timing" / "flat_sta.py"), "--top-run", arguments.top_run,
               "--slice-run", arguments.slice_run, "--top-netlist", str(copy), "--modes", "func", "--corners", "slow",
               "--jobs", "1", "--out", str(work / "flat")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    caught = [instance for instance in INSTANCES
              if re.search(rf"^FAIL  res_valid func slow {instance}\s+setup -", result.stdout, re.MULTILINE)]
    if result.returncode == 1 and caught:
        print(f"late_gather_enable: PASS, flat timing failed the res_valid path of {', '.join(caught)}")
        return 0
    print(f"late_gather_enable: FAIL, flat timing gave code {result.returncode} and failed no res_valid path")
    return 1


if __name__ == "__main__":
    sys.exit(main())
