#!/usr/bin/env bash
# Usage: scripts/check_sram_models.sh [MODEL_DIR] [SEED]   (SRAM_CHECK_DIR sets the work folder)
set -euo pipefail

cd "$(dirname "$0")/.."

model_dir=${1:-tb/models}
seed=${2:-1}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=${SRAM_CHECK_DIR:-build/sram_models}
bench=tests/sram_models/sram_model_check_tb.sv
status=0

fail() {
  echo "FAIL $1"
  echo "SRAM MODELS FAIL"
  exit 1
}

[ -d "$model_dir" ] || fail "model folder $model_dir is missing"
[ -d "$kit" ] || fail "no kit SRAM models in $kit"
rm -rf "$work/obj"
mkdir -p "$work"

# KIT MODELS, ICARUS
iverilog -g2012 -DFUNCTIONAL -o "$work/kit.vvp" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$bench" || fail "Icarus could not build the kit models from $kit"
vvp -n "$work/kit.vvp" "+seed=$seed" > "$work/kit.log" || fail "the kit models' run stopped (see $work/kit.log)"

# PROJECT MODELS, ICARUS
project_files=(
  tb/colesberg_sram_preload.sv
  "$model_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$model_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$model_dir/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
)
iverilog -g2012 -o "$work/project.vvp" "${project_files[@]}" "$bench" \
  || fail "Icarus could not build the models in $model_dir"
vvp -n "$work/project.vvp" "+seed=$seed" > "$work/project_icarus.log" \
  || fail "the Icarus run stopped (see $work/project_icarus.log)"

# PROJECT MODELS, VERILATOR
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module sram_model_check_tb -Mdir "$work/obj" -o sram_model_check \
  "${project_files[@]}" "$bench" > "$work/verilator_build.log" 2>&1 \
  || fail "Verilator could not build the models in $model_dir (see $work/verilator_build.log)"
"$work/obj/sram_model_check" "+seed=$seed" > "$work/project_verilator.log" \
  || fail "the Verilator run stopped (see $work/project_verilator.log)"

# COMPARE
for run in kit project_icarus project_verilator; do
  grep '^TRACE ' "$work/$run.log" > "$work/$run.trace" || true
  lines=$(wc -l < "$work/$run.trace")
  if ! grep -q '^CHECK PASS' "$work/$run.log" || [ "$lines" -eq 0 ]; then
    echo "FAIL $run: self-check failed or no trace ($lines lines)"
    grep -m 5 -E '^MISMATCH|^CHECK' "$work/$run.log" || true
    status=1
  else
    echo "pass $run: self-check, $lines traced cycles"
  fi
done

for run in project_icarus project_verilator; do
  if cmp -s "$work/kit.trace" "$work/$run.trace"; then
    echo "pass $run: read data equal to the kit model in every cycle"
  else
    echo "FAIL $run: read data differ from the kit model"
    diff "$work/kit.trace" "$work/$run.trace" | head -6 || true
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "SRAM MODELS PASS"
else
  echo "SRAM MODELS FAIL"
fi
exit "$status"
