#!/usr/bin/env bash
# Short excerpt of the repair rounds on the routed layout, for runs/: the flow's own messages
# (FLW-09xx, without the padding step's line for each slice input), the resizer's counts and the flow report's worst setup and hold slack of each round.
# usage: scripts/reports/repair_excerpt.sh TITLE WORK_FOLDER:DESIGN:VARIANT...
# each round's log and report must exist, or the script stops with an error.
set -euo pipefail
title=$1; shift
echo "$title"
echo "written from the rounds' logs by scripts/reports/repair_excerpt.sh"
for round in "$@"; do
  IFS=: read -r work design variant <<<"$round"
  log=$work/logs/ihp-sg13g2/$design/$variant/5_4_repair.log
  report=$work/logs/ihp-sg13g2/$design/$variant/6_report.json
  for file in "$log" "$report"; do
    [[ -f $file ]] || { echo "repair_excerpt: missing $file" >&2; exit 1; }
  done
  echo "== $design $variant"
  # the padding step names each padded slice input (FLW-0968); its count (FLW-0969) stands for them
  grep -o 'FLW-09[0-9][0-9]\].*\|RSZ-00\(38\|46\|51\|94\)\].*' "$log" | grep -v '^FLW-0968\]' || true
  grep -o '"finish__timing__\(setup\|hold\)__ws": [-0-9.e]*' "$report" | grep . ||
    { echo "repair_excerpt: no worst slack in $report" >&2; exit 1; }
done
