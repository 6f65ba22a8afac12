#!/usr/bin/env python3
"""Short excerpt of a sign-off run for runs/: one line per check group, its failed items and notes.

Reads the report.json that `signoff run` leaves in its output folder and prints, in the order of
the report, the group's verdict, its item count and time, each failed item and each note, then the
run's verdict and its figures. Stops with an error if the report lacks a part that it prints.

    python3 scripts/reports/signoff_excerpt.py build/signoff/rpe_slice --title "..." > runs/rpe_slice_signoff.txt
"""
import argparse
import json
import sys
from pathlib import Path

LABEL = {"pass": "PASS", "fail": "FAIL", "n/a": "N/A", "open": "OPEN", "not run": "NOT RUN"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="output folder of a signoff run (holds report.json)")
    parser.add_argument("--title", required=True, help="first line: the command and the run that made it")
    arguments = parser.parse_args()
    path = Path(arguments.run) / "report.json"
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
        verdict = report["verdict"]
        name = report["name"]
    except (OSError, ValueError, KeyError) as problem:
        sys.exit(f"signoff_excerpt: cannot read {path}: {problem}")

    lines = [arguments.title, f"written from {path.name} by scripts/reports/signoff_excerpt.py"]
    counts = {}
    for group, check in checks.items():
        status = check["status"]
        if status not in LABEL:
            sys.exit(f"signoff_excerpt: unknown status {status!r} of {group} in {path}")
        counts.setdefault(status, []).append(group)
        items = check["items"]
        passed = sum(1 for item in items if item["status"] == "pass")
        if items:
            text = f"{passed} of {len(items)} items passed, {check['seconds']:.0f} s"
        else:
            text = check["notes"][0] if check["notes"] else ""
        lines.append(f"{LABEL[status]:<6}{group:<13}{text}".rstrip())
        for item in items:
            if item["status"] != "pass":
                lines.append(f"        {item['status']} {item['name']}: {item.get('text', '')}")
        notes = check["notes"] if items else check["notes"][1:]
        lines += [f"        note: {note}" for note in notes]
    summary = [f"{len(counts.get('pass', []))} passed"]
    for status, word in (("fail", "failed"), ("open", "open"), ("n/a", "not applicable"), ("not run", "not run")):
        if counts.get(status):
            summary.append(f"{word}: {', '.join(counts[status])}")
    lines.append(f"verdict {verdict} {name}{' (release)' if report.get('release') else ''}: {'; '.join(summary)}")
    figures = report.get("figures", {})
    if figures:
        lines.append("figures: " + " ".join(f"{key}={value:g}" if isinstance(value, float) else f"{key}={value}"
                                            for key, value in figures.items()))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
