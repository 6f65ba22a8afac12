#!/usr/bin/env bash
# runs every line of scripts/own_checks.txt, a few at a time, each with its own log, and fails if
# any line failed or left no status
set -u
cd "$(dirname "$0")/.."
jobs=${OWN_CHECK_JOBS:-4}
logs=build/checks/own
rm -rf "$logs"
mkdir -p "$logs"

count=0
while read -r check; do
  [ -n "$check" ] || continue
  count=$((count + 1))
  printf '%s\n' "$check" > "$logs/$(printf %02d "$count").cmd"
done < scripts/own_checks.txt

start=$(date +%s)
# lines of one script share its work folder under build/checks, so they run one after another;
# the scripts run side by side
for command in "$logs"/*.cmd; do
  script=$(awk '{print $2}' "$command")
  printf '%s\n' "$command" >> "$logs/group.$(basename -- "$script")"
done
# shellcheck disable=SC2016
ls "$logs"/group.* | xargs -P "$jobs" -I{} bash -c \
  'while read -r command; do base=${command%.cmd}; begin=$(date +%s); eval "$(cat "$command")" > "$base.log" 2>&1; echo $? > "$base.rc"; echo $(( $(date +%s) - begin )) > "$base.time"; done < "$1"' \
  _ {}

failed=0
for command in "$logs"/*.cmd; do
  base=${command%.cmd}
  status=$(cat "$base.rc" 2>/dev/null || echo none)
  if [ "$status" = 0 ]; then
    echo "PASS $(cat "$base.time") s: $(cat "$command")"
  else
    echo "FAIL ($status) $(cat "$base.time" 2>/dev/null || echo -) s: $(cat "$command")"
    tail -5 "$base.log" 2>/dev/null | sed 's/^/    /'
    failed=1
  fi
done
echo "own checks: $count lines in $(( $(date +%s) - start )) s, $([ $failed = 0 ] && echo 'all passed' || echo 'some FAILED'); logs in $logs"
exit $failed
