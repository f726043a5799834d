#!/usr/bin/env bash
# The whole sign-off after the flow: the signoff run in every mode at every corner, the project's
# own checks on the same layout, the power by group, the hand-off views with their check, the pin map
# (compared with the committed map), the spare-cell table, the base-layer digest, the stricter antenna
# probe, the SRAM access counts against their model, the differential simulation against release 1.2
# and the IDLE case test.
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
declare -A verdicts=([colesberg]=PASS)
step() {
  local name=$1
  shift
  local config=colesberg
  echo "=== $name: $*"
  "$@" 2>&1 | tee "build/checks/$name.log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name" | tee -a "$summary"
  elif grep -q "^$name[[:space:]]" tb/pending; then
    echo "OPEN  $name (exit $status; listed in tb/pending)" | tee -a "$summary"
    [ "${verdicts[$config]}" = FAIL ] || verdicts[$config]=OPEN
  else
    echo "FAIL  $name (exit $status)" | tee -a "$summary"
    failed=1
    verdicts[$config]=FAIL
  fi
}

# A signoff run that ends OPEN exits 0, so its configuration is open too.
signoff_verdict() {
  local config=$1 line
  line=$(grep '^SIGNOFF ' "build/checks/$2.log" | tail -n 1)
  echo "      verdict: $line" | tee -a "$summary"
  if [[ $line != "SIGNOFF PASS"* && ${verdicts[$config]} == PASS ]]; then
    verdicts[$config]=OPEN
  fi
}

# The stricter antenna count is a probe outside sign-off. It reads only the
# final GDS, so it runs beside the signoff runs and is judged at the end.
mkdir -p build/antenna_strict
scripts/antenna_strict.sh "$results/colesberg_final.gds" build/antenna_strict \
  > build/antenna_strict/probe.log 2>&1 &
antenna_strict=$!

# The SRAM access counts and the differential simulation against release 1.2 read only the RTL and
# the bench, so they also run beside the signoff run and are judged at the end.
mkdir -p build/access build/diffsim
(scripts/access_counts.sh && python3 scripts/access_model.py --release 1.3 --counts build/access) \
  > build/access/check.log 2>&1 &
access_counts=$!
scripts/diff_sim.sh > build/diffsim/check.log 2>&1 &
diff_sim=$!
mkdir -p build/idle_case
scripts/idle_case.sh > build/idle_case/check.log 2>&1 &
idle_case=$!

# The signoff run exits 0 for PASS and OPEN (every miss listed) and 1 for FAIL; its verdict
# line goes into the summary.
step signoff signoff run signoff/colesberg.toml -j "$jobs" ${SIGNOFF_RECORD:-}
signoff_verdict colesberg signoff
step scan_shift scripts/scan_shift.sh "$results/6_final.v"
step reset_4state scripts/reset_4state.sh
step reset_sync_proof scripts/reset_sync_proof.sh
step lclk_tree env LCLK_TREE_ODB="$results/6_final.odb" \
  LCLK_TREE_SPEF="$signoff_out/parasitics/CORNER.spef" \
  openroad -no_init -no_splash -exit scripts/lclk_tree.tcl
step check_targets scripts/check_targets.py "$signoff_out/report.json" "$signoff_out/bench/run.test=workload.log"
step power_groups python3 scripts/power_groups.py "$signoff_out/power/instances.tsv" --report "$signoff_out/report.json" \
  --out build/checks/power_groups.tsv

# HAND-OFF
rm -rf build/views
mkdir -p build/views
step views make -f flow/views.mk views views-check NUM_CORES="$jobs" RESULTS="$PWD/$results" \
  SIGNOFF_OUT="$PWD/$signoff_out" VIEWS="$PWD/build/views"
step pinmap scripts/pinmap.py "$results/6_final.odb" --output build/views/pinmap.rst \
  --compare doc/pinmap.rst ${SIGNOFF_RUN:+--run "$SIGNOFF_RUN"}
cp doc/integration.rst build/views/integration.rst
step spare_table env SPARE_TABLE_ODB="$results/6_final.odb" SPARE_TABLE_OUTPUT=build/views/integration.rst \
  SPARE_TABLE_RUN="${SIGNOFF_RUN:-}" openroad -no_init -no_splash -exit scripts/spare_table.tcl
step base_digest make base-digest

# BESIDE THE SIGNOFF RUN
wait $antenna_strict
antenna_status=$?
step antenna_strict sh -c "cat build/antenna_strict/probe.log; exit $antenna_status"
wait $access_counts
access_status=$?
step access_counts sh -c "cat build/access/check.log; exit $access_status"
wait $diff_sim
diff_status=$?
step diff_sim sh -c "cat build/diffsim/check.log; exit $diff_status"
wait $idle_case
idle_status=$?
step idle_case sh -c "cat build/idle_case/check.log; exit $idle_status"

echo "${verdicts[colesberg]}  colesberg: every step" | tee -a "$summary"
echo "=== summary"
cat "$summary"
exit $failed
