#!/usr/bin/env bash
# timing and slew repair on a routed level with extracted parasitics, ending in flow variant "repair"
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
level=$1
work=$(realpath "$2")
views=${3:-$root/build/views}
threads=${THREADS:-8}
results=$work/results/ihp-sg13g2/$level
platform=$FLOW_HOME/platforms/ihp-sg13g2

# macros and settings of the level
settings=(PLATFORM_DIR="$platform" NUM_CORES="$threads"
  REPAIR_SDC="$work/${level}_flow.sdc" DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2")
case $level in
  rpe_slice)
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
    settings+=(REPAIR_SLOW_LIBS="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib"
      REPAIR_FAST_LIBS="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib"
      REPAIR_ROUTE_TCL="$root/flow/rpe_slice/global_route.tcl" REPAIR_STUB_SLEW="${REPAIR_STUB_SLEW-0.8}"
      FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2")
    # one round times its own new nets without wires. on the clean rebuild (runs R08) that left
    # -0.354 ns of setup and an SRAM address pin at 0.640 ns of slew, so a second round resizes
    # from the first one's extraction
    rounds=(repair_1 repair)
    resize_from=2
    ;;
  pacaya_rpe)
    # the clock slew limit is 150 ps at the typical corner, and the slow corner's slew is the larger
    settings+=(REPAIR_SLOW_LIBS="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $views/rpe_slice_slow.lib"
      REPAIR_FAST_LIBS="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $views/rpe_slice_fast.lib"
      REPAIR_ROUTE_TCL="$root/flow/pacaya_rpe/fastroute.tcl" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1
      REPAIR_CLOCK_SLEW=0.15 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"
      BUDGET_VIEWS="$views" BUDGET_SDCS="$root/constraints/rpe_slice.sdc $root/constraints/rpe_slice_shift.sdc")
    # a round's new nets are timed without wires, so each later round repairs from the extraction
    # of the one before. on the clean rebuild (runs R08) the second round left -0.279 ns at the
    # sign-off corner, through CRC XNOR2 gates driving up to 165 fF with 2.1 ns of slew, and a full
    # third round stopped in hold repair (RSZ-0074). the third round only resizes, and gives such
    # drivers on failing paths a strong buffer beside them where their slew passes 0.7 ns. with
    # 1.5 ns on every path it buffered 302 nets and broke hold by 0.2 ns. on R18's top the third
    # round's stub buffers came in series on one select net, and its reroute left -0.154 ns at
    # sign-off where the round's own timing had +0.201 ns, so a fourth round resizes from the
    # third one's extraction
    rounds=(repair_1 repair_2 repair_3 repair)
    resize_from=3
    # resize-only rounds also give early port registers a clock buffer of their own (0.1 ns inside
    # sign-off's 0.5 ns), and stub nets with a pin over 2.25 ns of slew (90% of the slow corner's
    # Liberty limit of 2.507 ns), since the reroute can lengthen them
    settings+=(REPAIR_SIZE_STUB_SLEW=0.7 REPAIR_PORT_SKEW=0.4 REPAIR_SIZE_GUARD_SLEW=2.25)
    # rst_n is the top's one asynchronous reset (hresetn is released in step with hclk)
    settings+=(REPAIR_ASYNC_RESETS=rst_n)
    ;;
esac

# an ECO starts from the repaired level and takes its own netlist and rounds
if [ -n "${REPAIR_ROUNDS:-}" ]; then
  read -r -a rounds <<< "$REPAIR_ROUNDS"
fi
patch=${REPAIR_PATCH_TCL:-}
number=0
from=${REPAIR_START:-base}
first=$from
netlist=${REPAIR_NETLIST:-$results/base/1_2_yosys.v}
for variant in "${rounds[@]}"; do
  mkdir -p "$results/$variant" "$work/logs/ihp-sg13g2/$level/$variant"

  # the sign-off corners take 12% of wire capacitance either way
  sed 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' "$results/$from/6_final.spef" > "$results/$variant/base_slow.spef"
  sed 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' "$results/$from/6_final.spef" > "$results/$variant/base_fast.spef"

  # an ECO's patch goes into its first round. the later rounds of an ECO, and the last round of
  # each level, only resize
  number=$((number + 1))
  round=()
  if [ "$number" = 1 ]; then
    [ -z "$patch" ] || round=(REPAIR_PATCH_TCL="$patch")
  elif [ -n "$patch" ] || [ "$number" -ge "$resize_from" ]; then
    round=(REPAIR_SIZE_ONLY=1)
  fi
  env -u REPAIR_PATCH_TCL "${settings[@]}" "${round[@]}" REPAIR_FROM="$results/$from" REPAIR_TO="$results/$variant" \
    REPAIR_SPEF_SLOW="$results/$variant/base_slow.spef" REPAIR_SPEF_FAST="$results/$variant/base_fast.spef" \
    openroad -no_init -exit "$root/flow/common/repair_routed.tcl" \
    2>&1 | tee "$work/logs/ihp-sg13g2/$level/$variant/5_4_repair.log"

  cp "$netlist" "$results/$variant/1_2_yosys.v"
  make -j1 --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$work" \
    NUM_CORES="$threads" FLOW_VARIANT=$variant do-6_report
  from=$variant
done
make -j1 --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$work" \
  NUM_CORES="$threads" FLOW_VARIANT=$from do-gds

# nets that the reroute lengthened more than twice, against the first route's extraction
python3 "$root/flow/common/detours.py" "$results/$first/6_final.spef" "$results/$from/6_final.spef" "$results/$from/detours.txt"
