#!/usr/bin/env bash
# Usage: scripts/diff_sim.sh
#   DIFFSIM_BUILD    build folder (default build/diffsim)
#   DIFFSIM_RTL      RTL under test (default rtl)
#   DIFFSIM_RUNS     bench runs to take (default every +test= run of design.json)
#   DIFFSIM_JOBS     runs at a time (default 3)
#   DIFFSIM_TIMEOUT  seconds one run may take (default 600)
#   DIFFSIM_ALLOWED  list of allowed differences (default tests/diffsim/allowed.txt)
#   DIFFSIM_REF_COMMIT  release 1.2 commit (default acd48fe)
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

build=$(realpath -m "${DIFFSIM_BUILD:-build/diffsim}")
rtl=$(realpath -m "${DIFFSIM_RTL:-rtl}")
jobs=${DIFFSIM_JOBS:-3}
timeout_s=${DIFFSIM_TIMEOUT:-600}
ref_commit=${DIFFSIM_REF_COMMIT:-acd48fe}
ref_patch=eco/cm_ce_irq/rtl.patch
allowed=${DIFFSIM_ALLOWED:-tests/diffsim/allowed.txt}
start=$SECONDS

fail() {
  echo "FAIL diff_sim: $*"
  echo "DIFFSIM FAIL"
  exit 1
}

# RUN LIST AND PERIOD
if [ -n "${DIFFSIM_RUNS:-}" ]; then
  runs=$DIFFSIM_RUNS
else
  runs=$(python3 - <<'EOF'
import json, sys
bench = json.load(open("design.json"))["bench"]
names = []
for argument in bench["plusargs"]:
    if not argument.startswith("+test="):
        sys.exit(f"design.json: bench plusarg {argument} is not +test=NAME")
    names.append(argument[len("+test="):])
print(" ".join(names))
EOF
  ) || fail "no run list from design.json"
fi
[ -n "$runs" ] || fail "design.json lists no bench run"
period_ns=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "cclk"))') \
  || fail "no cclk period in design.json"

[ -d "$rtl" ] && [ -f "$rtl/colesberg_chip.sv" ] || fail "$rtl holds no colesberg_chip.sv"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v verilator > /dev/null || fail "verilator not found"
command -v patch > /dev/null || fail "patch not found"

echo "diff_sim: RTL under test $rtl, reference $ref_commit with $ref_patch, build $build"
echo "diff_sim: runs $runs, period $period_ns ns, $jobs at a time"

# REFERENCE
# Prepared by the script that the IDLE case test shares, which prints its own FAIL line.
reference=$build/reference
scripts/reference_1_2.sh diff_sim "$reference" "$ref_commit" "$ref_patch" || {
  echo "DIFFSIM FAIL"
  exit 1
}

# BENCH WITH BOTH CHIPS
packages=$(grep -l '^package' "$rtl"/*.sv | tr '\n' ' ')
units=$(ls "$rtl"/*.sv | grep -v -x -F "$(printf '%s\n' $packages "$rtl/colesberg_chip.sv")" | tr '\n' ' ')
reference_rtl=$(ls "$reference"/rtl/*.sv | tr '\n' ' ')
models="$(sed "s|\${PDK_ROOT}|$PDK_ROOT|" tb/models.f | tr '\n' ' ') $(ls "$reference"/models/*.v | tr '\n' ' ')"

# The bench is built again only when one of its inputs or the tools changed.
bench_build=$build/bench
rtl_list="$packages $units $rtl/colesberg_chip.sv $reference_rtl tests/diffsim/colesberg_diffsim.sv"
bench_list="tb/colesberg_tb_pkg.sv tb/colesberg_tb_spi.sv tb/colesberg_tb_ingress.sv tb/colesberg_tb_egress.sv tb/colesberg_tb.sv"
digest=$( { verilator --version; echo "$rtl_list $models"; sha256sum $models $rtl_list $bench_list tb/tb.mk; } \
  | sha256sum | cut -d ' ' -f 1)
if [ -x "$bench_build/obj/bench" ] && [ "$digest" = "$(cat "$bench_build/digest" 2> /dev/null)" ]; then
  echo "diff_sim: bench up to date in $bench_build"
else
  rm -rf "$bench_build"
  mkdir -p "$bench_build"
  build_start=$SECONDS
  make -s -f tb/tb.mk bench BUILD="$bench_build" JOBS="$jobs" MODELS="$models" RTL="$rtl_list" \
    || fail "bench not built (see $bench_build/build.log)"
  [ -x "$bench_build/obj/bench" ] || fail "no bench binary in $bench_build/obj"
  echo "$digest" > "$bench_build/digest"
  echo "diff_sim: bench built in $((SECONDS - build_start)) s"
fi

# ALLOWED DIFFERENCES
# One line each: run, pin, cycle, then the reason. Lines starting with # are skipped.
[ -f "$allowed" ] || fail "$allowed is missing"
allowed_list=$build/allowed.list
: > "$allowed_list"
line_number=0
while IFS= read -r line || [ -n "$line" ]; do
  line_number=$((line_number + 1))
  case "$line" in ''|'#'*) continue ;; esac
  read -r run pin cycle reason <<< "$line"
  if [ -z "$reason" ] || ! [[ "$cycle" =~ ^[0-9]+$ ]]; then
    fail "$allowed line $line_number: expected run, pin, cycle and a reason"
  fi
  echo "$run $pin $cycle" >> "$allowed_list"
done < "$allowed"

# RUNS
# Each run is started as tb/tb.mk starts it, in the repository folder, since the bench reads its
# case files by relative path.
run_one() {
  local run=$1
  local run_start=$SECONDS
  timeout "$timeout_s" "$bench_build/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period_ns" \
    > "$build/run.$run.log" 2>&1
  echo "$? $((SECONDS - run_start))" > "$build/status.$run"
}

rm -f "$build"/run.*.log "$build"/status.*
for run in $runs; do
  while [ "$(jobs -r -p | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$run" &
done
wait

# VERDICTS
passed=0
failed=0
for run in $runs; do
  log=$build/run.$run.log
  read -r status seconds < "$build/status.$run" 2> /dev/null || { status=none; seconds=0; }
  problems=()
  figures="no comparison"

  # The bench verdict is read as tb/tb.mk reads it, with the compare module's lines left out.
  verdict=$(grep -v -E '^(- |FIGURE |DIFFSIM )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E '%Error|BENCH FAIL' "$log"; then
    bench="bench PASS"
  else
    bench="bench FAIL"
    reason=$(grep -m 1 -E '%Error|BENCH FAIL' "$log" | cut -c 1-140)
    problems+=("${reason:-last line ${verdict:-none}}")
  fi
  [ "$status" = 0 ] || problems+=("exit status $status")

  summary=$(grep -m 1 '^DIFFSIM SUMMARY' "$log")
  if [ -z "$summary" ]; then
    problems+=("did not finish, no summary")
  elif ! [[ "$summary" =~ compared\ from ]]; then
    problems+=("${summary#DIFFSIM SUMMARY }")
  else
    cycles=$(echo "$summary" | sed -n 's/.* \([0-9]*\) cycles, .*/\1/p')
    differing=$(echo "$summary" | sed -n 's/.* \([0-9]*\) differing cycles, .*/\1/p')
    differences=$(echo "$summary" | sed -n 's/.* \([0-9]*\) pin differences, .*/\1/p')
    listed=$(echo "$summary" | sed -n 's/.* \([0-9]*\) listed$/\1/p')
    figures="$cycles cycles compared, $differing differing"
    [ "$differences" = "$listed" ] || problems+=("$differences pin differences, only $listed listed")

    # Every listed difference must be allowed, and every allowed one must still occur.
    seen=$build/seen.$run
    sed -n 's/^DIFFSIM DIFF .* cycle \([0-9]*\) pin \([^ ]*\) .*/'"$run"' \2 \1/p' "$log" > "$seen"
    unexpected=$(grep -v -x -F -f "$allowed_list" "$seen")
    [ -z "$unexpected" ] || problems+=("pin differences not allowed: $(echo "$unexpected" | wc -l)")
    while read -r allowed_run pin cycle; do
      [ "$allowed_run" = "$run" ] || continue
      grep -q -x -F "$run $pin $cycle" "$seen" || problems+=("allowed difference $pin cycle $cycle no longer occurs")
    done < "$allowed_list"
  fi

  if [ ${#problems[@]} -eq 0 ]; then
    passed=$((passed + 1))
    printf 'PASS  test=%-16s %s, %s, %d s\n' "$run" "$bench" "$figures" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  test=%-16s %s, %s, %s, %d s\n' "$run" "$bench" "$figures" \
      "$(printf '%s; ' "${problems[@]}" | sed 's/; $//')" "$seconds"
    grep -E '^DIFFSIM (DIFF|IDLE)' "$log" 2> /dev/null | head -n 20 | sed 's/^DIFFSIM /      /'
    more=$(grep -c -E '^DIFFSIM (DIFF|IDLE)' "$log" 2> /dev/null)
    [ "${more:-0}" -le 20 ] || echo "      ... $((more - 20)) more lines in $log"
  fi
done

echo "diff_sim: $((SECONDS - start)) s in all"
if [ $failed -eq 0 ]; then
  echo "DIFFSIM PASS"
else
  echo "DIFFSIM FAIL"
fi
echo "diffsim: $passed passed, $failed failed"
[ $failed -eq 0 ]
