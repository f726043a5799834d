#!/usr/bin/env bash
# Usage: scripts/reference_1_2.sh LABEL FOLDER [COMMIT] [PATCH]
#   LABEL   name used in the caller's messages (diff_sim, idle_case)
#   FOLDER  emptied, then given git/, rtl/ (ref12_*.sv) and models/ (ref12_RM_IHPSG13_*.v)
#   COMMIT  release 1.2 commit (default acd48fe)
#   PATCH   RTL patch of that commit (default eco/cm_ce_irq/rtl.patch)
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

label=${1:?label missing}
reference=$(realpath -m "${2:?folder missing}")
ref_commit=${3:-acd48fe}
ref_patch=${4:-eco/cm_ce_irq/rtl.patch}

fail() {
  echo "FAIL $label: $*"
  exit 1
}

command -v patch > /dev/null || fail "patch not found"

# REFERENCE SOURCES
# Read from git only: the clone must hold the release commit, and nothing in the work tree is used.
git -C "$root" rev-parse --quiet --verify "$ref_commit^{commit}" > /dev/null \
  || fail "commit $ref_commit is not in this clone"

rm -rf "$reference"
mkdir -p "$reference/git" "$reference/rtl" "$reference/models"
git -C "$root" archive --format=tar "$ref_commit" rtl | tar -x -C "$reference/git" \
  || fail "rtl/ of $ref_commit not extracted"
git -C "$root" show "$ref_commit:$ref_patch" > "$reference/rtl.patch" \
  || fail "$ref_patch is not in $ref_commit"

# A hunk that needs an offset or fuzz fails, since the patch must land exactly where the release put it.
log=$(patch -p1 --no-backup-if-mismatch --batch --fuzz=0 -d "$reference/git" < "$reference/rtl.patch" 2>&1)
status=$?
echo "$log" | sed "s/^/$label: patch: /"
if [ $status -ne 0 ] || echo "$log" | grep -q -i -E 'offset|fuzz|reversed|rej'; then
  fail "$ref_patch does not apply cleanly to rtl/ of $ref_commit"
fi

# RENAMED REFERENCE
# Every module of the reference gets the prefix ref12_, and so do the SRAM models that it instantiates,
# so that the reference has its own memories.
modules=$(sed -n 's/^[[:space:]]*\(module\|package\|interface\)[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\2/p' \
  "$reference"/git/rtl/*.sv | sort -u)
[ -n "$modules" ] || fail "no module found in the reference RTL"
rename=(-e 's/\bRM_IHPSG13_/ref12_RM_IHPSG13_/g')
for module in $modules; do
  rename+=(-e "s/\\b$module\\b/ref12_$module/g")
done
for file in "$reference"/git/rtl/*.sv; do
  sed "${rename[@]}" "$file" > "$reference/rtl/ref12_$(basename "$file")"
done

# A name left without the prefix would take the module under test into the reference.
leftover=$(grep -n -E '(^|[^A-Za-z0-9_])(colesberg_|RM_IHPSG13_)' "$reference"/rtl/*.sv)
[ -z "$leftover" ] || fail "reference names left without the prefix: $(echo "$leftover" | head -n 3)"

# The reference models drop the access records, which belong to the chip under test, and the random
# power-up contents, which the bench copies from the chip's models.
for model in tb/models/RM_IHPSG13_*.v; do
  copy=$reference/models/ref12_$(basename "$model")
  sed -e 's/\bmodule RM_IHPSG13_/module ref12_RM_IHPSG13_/' \
      -e '/record_cm_read(\|record_bank_write(/d' \
      -e 's/\$urandom/32'"'"'d0/g' "$model" > "$copy"
  grep -q '^module ref12_RM_IHPSG13_' "$copy" || fail "$model: module not renamed"
  ! grep -q -E 'record_|\$urandom' "$copy" || fail "$model: access record or random contents left in the copy"
done
