#!/usr/bin/env bash
# timing and slew repair on the routed slice with extracted parasitics, as flow variant "repair"
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/flow/rpe_slice}
threads=${THREADS:-8}
base=$work/results/ihp-sg13g2/rpe_slice/base
repair=$work/results/ihp-sg13g2/rpe_slice/repair
platform=$FLOW_HOME/platforms/ihp-sg13g2
mkdir -p "$repair" "$work/logs/ihp-sg13g2/rpe_slice/repair"

sed 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' "$base/6_final.spef" > "$repair/base_slow.spef"
sed 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' "$base/6_final.spef" > "$repair/base_fast.spef"

env PLATFORM_DIR="$platform" SRAM_LIB="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist" \
  REPAIR_FROM="$base" REPAIR_TO="$repair" NUM_CORES="$threads" \
  REPAIR_SPEF_SLOW="$repair/base_slow.spef" REPAIR_SPEF_FAST="$repair/base_fast.spef" \
  SLICE_SDC="$work/rpe_slice_flow.sdc" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
  openroad -no_init -exit "$root/flow/rpe_slice/repair_routed.tcl" \
  2>&1 | tee "$work/logs/ihp-sg13g2/rpe_slice/repair/5_4_repair.log"

cp "$base/1_2_yosys.v" "$repair/"
make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/rpe_slice/config.mk" WORK_HOME="$work" \
  NUM_CORES="$threads" FLOW_VARIANT=repair do-6_report do-gds
