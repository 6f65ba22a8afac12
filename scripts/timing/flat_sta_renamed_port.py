#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

parser = argparse.ArgumentParser(
    description="Runs flat_sta.py on a slice netlist with one port renamed, and passes only if it fails there.")
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--port", default="res_err")
parser.add_argument("--out", default=str(HERE.parents[1] / "build" / "flat_sta" / "renamed_port"))
arguments, rest = parser.parse_known_args()

out = Path(arguments.out).resolve()
out.mkdir(parents=True, exist_ok=True)
text = Path(arguments.slice_netlist).read_text()
# the port and its net only, so that register names such as u_staging.res_err$_DFF stay as they are
renamed, count = re.subn(rf"(?<![\w.$\\]){re.escape(arguments.port)}(?![\w$\[])", f"{arguments.port}_renamed", text)
if not count:
    sys.exit(f"{arguments.port} does not occur in {arguments.slice_netlist}")
netlist = out / "rpe_slice_renamed.v"
netlist.write_text(renamed)

command = [sys.executable, str(HERE / "flat_sta.py"), *rest, "--slice-netlist", str(netlist),
           "--modes", "func", "--corners", "slow", "--out", str(out)]
result = subprocess.run(command, capture_output=True, text=True)
print(result.stdout, end="")
caught = [line for line in result.stdout.splitlines()
          if line.startswith("FAIL") and arguments.port in line and ("link" in line or "budgets" in line)]
if result.returncode != 0 and caught:
    print(f"renamed port {arguments.port} caught")
    sys.exit(0)
print(f"renamed port {arguments.port} not caught (exit {result.returncode})")
sys.exit(1)
