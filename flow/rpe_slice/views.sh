#!/usr/bin/env bash
# one openroad session per corner, since with several loaded every view gets the slow clock-to-output
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/flow/rpe_slice}
views=${2:-$root/build/views}
results=$work/results/ihp-sg13g2/rpe_slice/base
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

for corner in slow typ fast; do
  case $corner in
    slow) libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib" ;;
    typ) libs="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib" ;;
    fast) libs="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib" ;;
  esac
  lef=()
  [ "$corner" = typ ] && lef=(VIEW_LEF=1)
  env VIEW_LIBS="$libs" VIEW_ODB="$results/3_place.odb" VIEW_SDC="$work/rpe_slice_flow.sdc" \
    VIEW_DIR="$views" VIEW_CORNER=$corner PLATFORM_DIR="$platform" "${lef[@]}" \
    openroad -no_init -threads 8 -exit "$root/flow/common/write_views.tcl" > "$work/views_$corner.log" 2>&1
done
ls "$views"
