#!/usr/bin/env bash
# the late change on the signed-off slice. the patched RTL is synthesized for the equivalence check,
# and the detector goes into the repaired, routed database as a repair round of its own
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath "$1")
patched=$(realpath "$2")
threads=${THREADS:-8}
synth_work=$root/build/flow/rpe_slice_eco

make -j1 --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/rpe_slice/config.mk" \
  WORK_HOME="$synth_work" SLICE_RTL_DIR="$patched/rtl" NUM_CORES="$threads" synth

# only the new cells move. the second round resizes the change's own cells where the first one's
# extraction shows them short, and gives a net over its slew limit, or over 1.0 ns on a path that
# misses setup, a buffer beside its driver. the margins stay small, so that repair touches little
# beyond the change. on the depth-8 slice the incremental global route ends a few gcells over
# capacity (GRT-0232 without leave), which the detailed router then settles
REPAIR_ALLOW_CONGESTION=1 REPAIR_START=repair REPAIR_ROUNDS="eco_1 eco" REPAIR_STUB_SLEW= REPAIR_SIZE_STUB_SLEW=1.0 \
  REPAIR_SETUP_MARGIN=0.05 REPAIR_HOLD_MARGIN=0 \
  REPAIR_PATCH_TCL="$root/flow/rpe_slice/eco.tcl" \
  REPAIR_NETLIST="$synth_work/results/ihp-sg13g2/rpe_slice/base/1_2_yosys.v" \
  THREADS="$threads" "$root/flow/common/repair_routed.sh" rpe_slice "$work"
