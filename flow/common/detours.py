import re
import sys
from pathlib import Path


def capacitances(path):
    names = {}
    found = {}
    with open(path) as spef:
        for line in spef:
            entry = re.match(r"(\*\d+) (\S+)$", line)
            if entry and not found:
                names[entry.group(1)] = entry.group(2)
                continue
            net = re.match(r"\*D_NET (\S+) ([\d.eE+-]+)", line)
            if net:
                found[names.get(net.group(1), net.group(1))] = float(net.group(2))
    if not found:
        raise SystemExit(f"detours.py: no nets read from {path}")
    return found


before = capacitances(sys.argv[1])
after = capacitances(sys.argv[2])
detours = [name for name, cap in after.items()
           if name in before and cap > 2 * before[name] and cap - before[name] > 0.03]
Path(sys.argv[3]).write_text("".join(name.replace("\\", "") + "\n" for name in detours))
print(f"detours.py: {len(detours)} of {len(after)} nets more than doubled their capacitance")
