#!/usr/bin/env bash
# one openroad session per corner, since with several loaded every view gets the slow clock-to-output
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
work=$2
views=${3:-$root/build/views}
results=$work/results/ihp-sg13g2/$level
platform=$FLOW_HOME/platforms/ihp-sg13g2

kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# macros of the level, one list per corner, and their LEFs. the inputs named unloaded reach no
# cell: test_mode in the slice, and the AHB-Lite inputs that the slave ignores in the top
case $level in
  rpe_slice)
    sram=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
    slow_macros=${sram}_slow_1p08V_125C.lib
    typ_macros=${sram}_typ_1p20V_25C.lib
    fast_macros=${sram}_fast_1p32V_m55C.lib
    macro_lefs=(--cell-lef "$kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef")
    unloaded=(--unloaded test_mode)
    ;;
  pacaya_rpe)
    slow_macros=$views/rpe_slice_slow.lib
    typ_macros=$views/rpe_slice_typ.lib
    fast_macros=$views/rpe_slice_fast.lib
    macro_lefs=(--cell-lef "$views/rpe_slice.lef")
    unloaded=(--unloaded hburst --unloaded hprot --unloaded "htrans[0]" --unloaded "hwdata[31:16]")
    ;;
esac

# the repaired or the plain routed level with its extracted parasitics, else the placed one with estimates
odb=$results/base/3_place.odb
spef=
for variant in ${VIEWS_VARIANT:-repair base}; do
  if [ -f "$results/$variant/6_final.odb" ] && [ -f "$results/$variant/6_final.spef" ]; then
    odb=$results/$variant/6_final.odb
    spef=$results/$variant/6_final.spef
    break
  fi
done
[ -n "$spef" ] || echo "views.sh: no routed $level in $results, views from placement"
mkdir -p "$views"

for corner in slow typ fast; do
  case $corner in
    slow)
      libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $slow_macros"
      scale=1.12
      ;;
    typ)
      libs="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $typ_macros"
      scale=1
      ;;
    fast)
      libs="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $fast_macros"
      scale=0.88
      ;;
  esac
  settings=(VIEW_LIBS="$libs" VIEW_ODB="$odb" VIEW_SDC="$work/${level}_flow.sdc" VIEW_DIR="$views"
    VIEW_CORNER=$corner PLATFORM_DIR="$platform")
  [ "$corner" = typ ] && settings+=(VIEW_LEF=1)

  # wire capacitance of the slow and fast corners is 12% above and below the typical extraction
  if [ -n "$spef" ]; then
    sed "s/^\*C_UNIT 1 PF/*C_UNIT $scale PF/" "$spef" > "$work/views_$corner.spef"
    settings+=(VIEW_SPEF="$work/views_$corner.spef")
  fi

  env "${settings[@]}" openroad -no_init -threads 8 -exit "$root/flow/common/write_views.tcl" \
    > "$work/views_$corner.log" 2>&1
done

# antenna areas of the abstract's pins. the netlist is written again from the database, because
# 6_final.v leaves out the antenna diodes with the other physical-only cells
netlist=$work/views_netlist.v
echo "read_db $odb
write_verilog $netlist" > "$work/views_netlist.tcl"
openroad -no_init -threads 4 -exit "$work/views_netlist.tcl" > "$work/views_netlist.log" 2>&1
python3 "$root/flow/common/lef_antenna.py" "$views/$level.lef" --netlist "$netlist" \
  --cell-lef "$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef" "${macro_lefs[@]}" "${unloaded[@]}" \
  || { rm -f "$views/$level.lef"; exit 1; }
ls "$views"/$level*
