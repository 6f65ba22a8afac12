#!/usr/bin/env python3
import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def run(work, changes):
    eco = Path(work) / "eco.json"
    base = Path(work) / "base.json"
    eco.write_text(json.dumps({"figures": changes}))
    base.write_text(json.dumps({"figures": {"logic_cells": 1000}}))
    command = [sys.executable, str(ROOT / "scripts" / "checks" / "eco_size.py"), "--eco", str(eco), "--base", str(base)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    return result.returncode


def main():
    # 2% of 1,000 allows 20: 15 new cells pass, 15 new and 6 resized do not, a missing figure fails
    with tempfile.TemporaryDirectory() as work:
        inside = run(work, {"cells_added": 15, "cells_removed": 0, "cells_resized": 0, "cells_moved": 0})
        over = run(work, {"cells_added": 15, "cells_removed": 0, "cells_resized": 6, "cells_moved": 0})
        missing = run(work, {"cells_added": 15})
    caught = inside == 0 and over == 1 and missing != 0
    verdict = "PASS, the check fails an ECO over its share and a report without the figures" if caught else \
        f"FAIL, codes {inside}, {over}, {missing}"
    print(f"eco_size_over: {verdict}")
    return 0 if caught else 1


sys.exit(main())
