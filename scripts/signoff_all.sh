#!/usr/bin/env bash
# The whole sign-off after the flow: the signoff run in both modes at every corner, then the
# project's own checks on the same layout, the hand-off views with their check and the pin map.
# Every step runs, whatever the one before gave.
# A step that fails is open only where tb/pending has a row for it (signoff's own rows for
# the signoff run, the step's name for the others); any other failure fails the whole.
# SIGNOFF_RECORD=--record renews runs/signoff.csv.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
results=build/flow/results/ihp-sg13g2/colesberg/base
signoff_out=build/signoff/colesberg
summary=build/signoff/summary.txt
mkdir -p build/signoff build/checks
: > "$summary"

failed=0
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  "$@" 2>&1 | tee "build/checks/$name.log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name" | tee -a "$summary"
  elif grep -q "^$name[[:space:]]" tb/pending; then
    echo "OPEN  $name (exit $status; listed in tb/pending)" | tee -a "$summary"
  else
    echo "FAIL  $name (exit $status)" | tee -a "$summary"
    failed=1
  fi
}

# The signoff run exits 0 for PASS and OPEN (every miss listed) and 1 for FAIL; its verdict
# line goes into the summary.
step signoff signoff run signoff/colesberg.toml -j "$jobs" ${SIGNOFF_RECORD:-}
echo "      verdict: $(grep '^SIGNOFF ' build/checks/signoff.log | tail -n 1)" | tee -a "$summary"
step scan_shift scripts/scan_shift.sh "$results/6_final.v"
step reset_4state scripts/reset_4state.sh
step lclk_tree env LCLK_TREE_ODB="$results/6_final.odb" \
  LCLK_TREE_SPEF="$signoff_out/parasitics/CORNER.spef" \
  openroad -no_init -no_splash -exit scripts/lclk_tree.tcl
step check_targets scripts/check_targets.py "$signoff_out/report.json" "$signoff_out/bench/run.test=workload.log"
step views make -f flow/views.mk views views-check NUM_CORES="$jobs" SIGNOFF_OUT="$PWD/$signoff_out"
step pinmap scripts/pinmap.py "$results/6_final.odb" --output build/views/pinmap.rst ${SIGNOFF_RUN:+--run "$SIGNOFF_RUN"}

echo "=== summary"
cat "$summary"
exit $failed
