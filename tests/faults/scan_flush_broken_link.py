#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCAN_DATA = re.compile(r"\.SCD\s*\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="The scan flush must fail on a netlist with one chain link tied low.")
    parser.add_argument("netlist", nargs="+", help="the stitched netlist whose link is cut, then any hardened block's")
    parser.add_argument("--top")
    arguments = parser.parse_args()

    work = ROOT / "build" / "checks" / "faults" / "broken_link"
    work.mkdir(parents=True, exist_ok=True)
    original = Path(arguments.netlist[0]).read_text()
    links = list(SCAN_DATA.finditer(original))
    if not links:
        print(f"broken_link: {arguments.netlist[0]} has no scan data pin to cut")
        return 1
    link = links[len(links) // 2]
    copy = work / Path(arguments.netlist[0]).name
    copy.write_text(original[:link.start()] + ".SCD(1'b0)" + original[link.end():])
    print(f"broken_link: tied the scan data pin that {link.group(1)} fed to 0")

    command = [sys.executable, str(ROOT / "scripts" / "sim" / "scan_flush.py"), str(copy), *arguments.netlist[1:],
               "--work", str(work / "flush")]
    if arguments.top:
        command += ["--top", arguments.top]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode == 1 and re.search(r"^scan_flush: chain \d+ breaks after", result.stdout, re.MULTILINE):
        print("broken_link: PASS, the flush found the broken chain")
        return 0
    print(f"broken_link: FAIL, the flush gave code {result.returncode} and found no broken chain")
    return 1


if __name__ == "__main__":
    sys.exit(main())
