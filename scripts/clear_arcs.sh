#!/usr/bin/env bash
# Usage: scripts/clear_arcs.sh [SIGNOFF_OUT] [SDC_DIR]
# Times every path through an asynchronous clear or preset with OpenSTA's clear and preset arcs
# enabled (sign-off times none), in each mode: setup at the slow corner and hold at the fast
# one, one corner to a session, on a sign-off run's layout and extraction. Every endpoint within
# 0.5 ns is listed. Fails on any miss and on any input, tool or session that does not answer.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/signoff/colesberg}
sdc_dir=${2:-constraints}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# Standard cells come from the flow's platform, the views that the flow and sign-off time with.
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib
macros="RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist"

command -v openroad > /dev/null || { echo "CLEAR_ARCS FAIL: missing tool openroad"; exit 1; }
status=0
for mode in func shift capture; do
  for corner in slow_1p08V_125C:slow_1p08V_125C:slow_1p08V_3p0V_125C:max \
    fast_1p32V_m40C:fast_1p32V_m55C:fast_1p32V_3p6V_m40C:min; do
    IFS=: read -r name sram_corner pad_corner delay <<< "$corner"
    libs="$cells/sg13g2_stdcell_$name.lib $pads/sg13g2_io_$pad_corner.lib"
    for macro in $macros; do
      libs="$libs $sram/${macro}_$sram_corner.lib"
    done
    sdc=$sdc_dir/colesberg_$mode.sdc
    for file in $libs "$out/layout/final.odb" "$out/parasitics/$name.spef" "$sdc"; do
      [ -f "$file" ] || { echo "CLEAR_ARCS FAIL: missing input $file"; exit 1; }
    done
    log=$(mktemp)
    CLEAR_ARCS_OUT=$out CLEAR_ARCS_CORNER=$name CLEAR_ARCS_LIBS=$libs CLEAR_ARCS_SDC=$sdc \
      CLEAR_ARCS_DELAY=$delay CLEAR_ARCS_MODE=$mode \
      timeout 3600 openroad -no_init -no_splash -exit scripts/clear_arcs.tcl > "$log" 2>&1
    session=$?
    grep -E '^(MISS|NEAR|CLEAR_ARCS|WORST|FAIL)' "$log"
    summary=$(grep -E "^CLEAR_ARCS $mode $name $delay [0-9]+ clear or preset pins, [0-9]+ endpoints missed$" "$log")
    if [ "$session" -ne 0 ] || [ -z "$summary" ] || grep -q -E '^\[ERROR|^Error' "$log"; then
      echo "CLEAR_ARCS FAIL: $mode $name session did not answer (exit $session)"
      grep -m 3 -E '^\[ERROR|^Error' "$log"
      status=1
    elif ! [[ "$summary" == *", 0 endpoints missed" ]]; then
      status=1
    fi
    rm -f "$log"
  done
done
if [ "$status" -eq 0 ]; then
  echo "CLEAR_ARCS PASS: no path through a clear or preset misses in any mode"
else
  echo "CLEAR_ARCS FAIL"
fi
exit $status
