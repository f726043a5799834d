#!/usr/bin/env bash
# Usage: scripts/reset_sync_proof.sh [RTL_DIR]   (PROOF_WORK sets the work folder)
# Proves with SymbiYosys that a reset synchronizer's second flop never falls at a clock edge
# while rst_n is high, the property behind the false path through its falling output in
# constraints/colesberg_func.sdc. A proof that does not end in PASS fails.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=$(realpath -m "${1:-rtl}")
work=$(realpath -m "${PROOF_WORK:-build/proof/reset_sync}")
for tool in sby yosys yosys-smtbmc; do
  command -v "$tool" > /dev/null || { echo "RESET_SYNC_PROOF FAIL: missing tool $tool"; exit 1; }
done
for file in "$rtl/colesberg_reset_sync.sv" tests/formal/reset_sync_fall.sv tests/formal/reset_sync_fall.sby; do
  [ -f "$file" ] || { echo "RESET_SYNC_PROOF FAIL: missing input $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
cp "$rtl/colesberg_reset_sync.sv" tests/formal/reset_sync_fall.sv tests/formal/reset_sync_fall.sby "$work/"
(cd "$work" && timeout 600 sby -f reset_sync_fall.sby > sby.log 2>&1)
status=$?
result=$(grep -m 1 -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR)' "$work/sby.log")
echo "proof log: $work/sby.log"
if [ "$status" -eq 0 ] && [[ "$result" == *"DONE (PASS"* ]]; then
  echo "RESET_SYNC_PROOF PASS: held never falls at a clock edge while rst_n is high (k-induction, depth 8)"
  exit 0
fi
echo "RESET_SYNC_PROOF FAIL: sby exit $status, ${result:-no verdict in the log}"
grep -E 'Assert failed|failed assertion|ERROR' "$work/sby.log" | head -5
exit 1
