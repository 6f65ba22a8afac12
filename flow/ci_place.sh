#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK_HOME:-$root/build/flow/ci}
threads=${NUM_CORES:-8}
config=$root/flow/rpe_slice/config.mk
results=$work/results/ihp-sg13g2/rpe_slice/base
checks=$work/checks
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
slow_libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib"

failed=0
fail() {
  echo "FAIL $*"
  failed=1
}

rm -rf "$work"
mkdir -p "$work" "$checks"

# flow
start=$(date +%s)
if ! make -j1 -C "$FLOW_HOME" DESIGN_CONFIG="$config" WORK_HOME="$work" NUM_CORES="$threads" place > "$work/flow.log" 2>&1; then
  tail -40 "$work/flow.log"
  fail "flow stopped before 3_place.odb"
  exit 1
fi
echo "flow: $(( $(date +%s) - start )) s to global placement"

# constraints, placement and supplies, for the flow's SDC and both sign-off modes
for mode in flow func shift; do
  case $mode in
    flow) sdc=$work/rpe_slice_flow.sdc ;;
    func) sdc=$root/constraints/rpe_slice.sdc ;;
    shift) sdc=$root/constraints/rpe_slice_shift.sdc ;;
  esac
  log=$checks/$mode.log
  CHECK_LIBS="$slow_libs" CHECK_ODB=$results/3_place.odb CHECK_SDC=$sdc CHECK_DIR=$checks/$mode \
    openroad -no_init -threads "$threads" -exit "$root/flow/common/ci_checks.tcl" > "$log" 2>&1

  grep -q '^checks done' "$log" || fail "$mode: checks did not finish"
  [ -f "$checks/$mode/check_setup.rpt" ] || fail "$mode: no check_setup report"
  [ -s "$checks/$mode/check_setup.rpt" ] && { cat "$checks/$mode/check_setup.rpt"; fail "$mode: check_setup"; }
  sed -n '/^sdc begin/,/^sdc end/p' "$log" | grep -E '\[(WARNING|ERROR) STA' && fail "$mode: SDC names something that does not exist"
  grep -q '^placement legal' "$log" || fail "$mode: placement"
  grep -q '^grid VDD connected' "$log" || fail "$mode: VDD grid"
  grep -q '^grid VSS connected' "$log" || fail "$mode: VSS grid"
  grep -q '^supply pins: 0 unconnected' "$log" || fail "$mode: supply pins"
  echo "$mode: constraints, placement and supplies checked"
done

# floorplan and scan targets, and the check's own negative case
python3 "$root/scripts/checks/floorplan_check.py" --config "$config" --results "$results" > "$checks/floorplan.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$checks/floorplan.log"
[ "$status" -eq 0 ] || fail "floorplan check"
"$root/scripts/checks/floorplan_check_negative.sh" "$results" > "$checks/negative.log" 2>&1 || { cat "$checks/negative.log"; fail "floorplan check negative case"; }

# placed timing at the slow corner, for the record
REPORT_LIBS="$slow_libs" REPORT_ODB=$results/3_place.odb REPORT_SDC=$root/constraints/rpe_slice.sdc \
  REPORT_DIR=$checks/timing PLATFORM_DIR=$platform \
  openroad -no_init -threads "$threads" -exit "$root/flow/common/report_placed.tcl" > "$checks/timing.log" 2>&1
cat "$checks/timing/summary.txt" 2>/dev/null || fail "no placed timing"

echo "ci_place: $(( $(date +%s) - start )) s"
exit $failed
