#!/usr/bin/env bash
# Usage: scripts/idle_case.sh
#   IDLE_BUILD       build folder (default build/idle_case)
#   IDLE_RTL         RTL under test (default rtl)
#   IDLE_JOBS        Verilator build jobs (default 3)
#   IDLE_TIMEOUT     seconds the run may take (default 300)
#   IDLE_REF_COMMIT  release 1.2 commit (default acd48fe)
set -uo pipefail
cd "$(dirname "$0")/.."

build=$(realpath -m "${IDLE_BUILD:-build/idle_case}")
rtl=$(realpath -m "${IDLE_RTL:-rtl}")
jobs=${IDLE_JOBS:-3}
timeout_s=${IDLE_TIMEOUT:-300}
ref_commit=${IDLE_REF_COMMIT:-acd48fe}
bench=tests/idle/colesberg_idle_tb.sv
start=$SECONDS

fail() {
  echo "FAIL idle_case: $*"
  echo "IDLE_CASE FAIL"
  exit 1
}

[ -d "$rtl" ] && [ -f "$rtl/colesberg_chip.sv" ] || fail "$rtl holds no colesberg_chip.sv"
[ -f "$bench" ] || fail "$bench is missing"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v verilator > /dev/null || fail "verilator not found"
period_ns=$(python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "cclk"))') \
  || fail "no cclk period in design.json"
mkdir -p "$build"
echo "idle_case: RTL under test $rtl, reference $ref_commit, build $build, period $period_ns ns"

# REFERENCE
reference=$build/reference
scripts/reference_1_2.sh idle_case "$reference" "$ref_commit" || {
  echo "IDLE_CASE FAIL"
  exit 1
}

# VERILATOR FLAGS
# Taken from the bench makefile, so that both chips are built as the bench and the differential run build them.
flags=$(make -s -f tb/tb.mk --eval 'idle-case-flags: ; @echo $(VERILATOR_FLAGS)' idle-case-flags JOBS="$jobs") \
  || fail "no Verilator flags from tb/tb.mk"
echo "$flags" | grep -q -- '--top-module colesberg_tb -o bench' || fail "tb/tb.mk flags not understood: $flags"
flags=${flags/--top-module colesberg_tb -o bench/--top-module colesberg_idle_tb -o idle_case}

# BUILD
packages=$(grep -l '^package' "$rtl"/*.sv | tr '\n' ' ')
units=$(ls "$rtl"/*.sv | grep -v -x -F "$(printf '%s\n' $packages "$rtl/colesberg_chip.sv")" | tr '\n' ' ')
reference_rtl=$(ls "$reference"/rtl/*.sv | tr '\n' ' ')
models="$(sed "s|\${PDK_ROOT}|$PDK_ROOT|" tb/models.f | tr '\n' ' ') $(ls "$reference"/models/*.v | tr '\n' ' ')"
sources="$models $packages $units $rtl/colesberg_chip.sv $reference_rtl tb/colesberg_tb_pkg.sv tb/colesberg_tb_spi.sv \
  tb/colesberg_tb_ingress.sv $bench"

# The bench is built again only when one of its inputs or the tools changed.
digest=$( { verilator --version; echo "$flags $sources"; sha256sum $sources; } | sha256sum | cut -d ' ' -f 1)
binary=$build/obj/idle_case
if [ -x "$binary" ] && [ "$digest" = "$(cat "$build/digest" 2> /dev/null)" ]; then
  echo "idle_case: bench up to date in $build"
else
  rm -rf "$build/obj" "$build/digest"
  build_start=$SECONDS
  # shellcheck disable=SC2086
  verilator $flags --Mdir "$build/obj" $sources > "$build/build.log" 2>&1 || {
    grep -m 5 '%Error' "$build/build.log"
    fail "bench not built (see $build/build.log)"
  }
  [ -x "$binary" ] || fail "no bench binary in $build/obj"
  echo "$digest" > "$build/digest"
  echo "idle_case: bench built in $((SECONDS - build_start)) s"
fi

# RUN
# Started in the repository folder, as the bench runs are.
log=$build/run.log
run_start=$SECONDS
timeout "$timeout_s" "$binary" +verilator+seed+1 "+period_ns=$period_ns" > "$log" 2>&1
status=$?
echo "idle_case: run took $((SECONDS - run_start)) s, exit status $status"

# VERDICT
grep -E '^IDLE_CASE (MAP|SETUP|IDLE|OTHER|MISSED|WRITES|LANDED AT|PREDICTED|SUMMARY|RESULT)' "$log" | sed 's/^IDLE_CASE /  /'
grep -m 5 '%Error' "$log"
problems=()
[ "$status" = 0 ] || problems+=("exit status $status")
! grep -q '%Error' "$log" || problems+=("simulator error")
grep -q '^IDLE_CASE SUMMARY ' "$log" || problems+=("no summary")
grep -q '^IDLE_CASE RESULT PASS$' "$log" || problems+=("$(grep -m 1 '^IDLE_CASE RESULT' "$log" || echo 'no result line')")

echo "idle_case: $((SECONDS - start)) s in all, log $log"
if [ ${#problems[@]} -eq 0 ]; then
  echo "IDLE_CASE PASS"
else
  echo "FAIL idle_case: $(printf '%s; ' "${problems[@]}" | sed 's/; $//')"
  echo "IDLE_CASE FAIL"
  exit 1
fi
