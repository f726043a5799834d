#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
views=$(cd "${1:-$root/build/views}" 2>/dev/null && pwd) || { echo "FAIL run_bad_inputs: no views folder ${1:-$root/build/views}"; exit 1; }
scratch=${VIEWS_BAD_INPUTS:-$(dirname "$views")/views_bad_inputs}
cases=$root/tests/cases/views
check="python3 $root/scripts/check_views.py"
top=colesberg_chip

echo "=== good views in $views"
if ! $check "$views"; then
  echo "FAIL run_bad_inputs: the check does not pass on the good views"
  exit 1
fi

# A copy of the good views, as links, for one case.
fresh() {
  local folder=$scratch/$1
  rm -rf "$folder"
  mkdir -p "$folder"
  for file in "$views"/$top*; do
    ln -s "$file" "$folder/$(basename "$file")"
  done
  echo "$folder"
}

failed=0
expect() {
  local name=$1 view=$2 file=$3
  local output
  echo "=== $name"
  output=$($check "$scratch/$name")
  local status=$?
  grep '^FAIL' <<< "$output"
  if [ "$status" -eq 0 ]; then
    echo "FAIL run_bad_inputs: $name passed the check"
    failed=1
  elif ! grep -q "^FAIL $view $file:" <<< "$output"; then
    echo "FAIL run_bad_inputs: $name did not fail on $view $file"
    failed=1
  fi
}

# HANDWRITTEN INPUTS
for name in gds_text liberty_few_pins spef_no_nets; do
  folder=$(fresh "$name")
  # A case file ending in .txt stands for the view of the same name without it.
  for file in "$cases/$name"/*; do
    view=$(basename "$file" .txt)
    rm -f "$folder/$view"
    cp "$file" "$folder/$view"
  done
done
expect gds_text gds $top.gds
expect liberty_few_pins liberty ${top}_typ_1p20V_25C.lib
expect spef_no_nets spef ${top}_fast_1p32V_m40C.spef

# INPUTS DERIVED FROM THE GOOD VIEWS
folder=$(fresh lef_pin_removed)
rm "$folder/$top.lef"
awk '/^  PIN spi_miso$/ {skip = 1} !skip {print} /^  END spi_miso$/ {skip = 0}' "$views/$top.lef" > "$folder/$top.lef"
expect lef_pin_removed lef $top.lef

folder=$(fresh liberty_missing)
rm "$folder/${top}_fast_1p32V_m40C.lib"
expect liberty_missing liberty ${top}_fast_1p32V_m40C.lib

# An instance statement runs from its cell name to the first semicolon.
folder=$(fresh netlist_sram_removed)
rm "$folder/$top.v"
awk '/^ RM_IHPSG13_1P_512x64_c2_bm_bist .*icm1/ {skip = 1} !skip {print} skip && /;$/ {skip = 0}' "$views/$top.v" > "$folder/$top.v"
expect netlist_sram_removed netlist $top.v

folder=$(fresh netlist_supply_pad_removed)
rm "$folder/$top.pg.v"
awk '/^ sg13g2_IOPadVss u_pad_vss_s / {skip = 1} !skip {print} skip && /;$/ {skip = 0}' "$views/$top.pg.v" > "$folder/$top.pg.v"
expect netlist_supply_pad_removed netlist $top.pg.v

# A net's block runs from *D_NET to *END.
folder=$(fresh spef_net_removed)
rm "$folder/${top}_slow_1p08V_125C.spef"
awk '/^\*D_NET / && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
  "$views/${top}_slow_1p08V_125C.spef" > "$folder/${top}_slow_1p08V_125C.spef"
expect spef_net_removed spef ${top}_slow_1p08V_125C.spef

folder=$(fresh spef_empty)
rm "$folder/${top}_fast_1p32V_m40C.spef"
: > "$folder/${top}_fast_1p32V_m40C.spef"
expect spef_empty spef ${top}_fast_1p32V_m40C.spef

folder=$(fresh sdc_missing)
rm "$folder/${top}_shift.sdc"
expect sdc_missing sdc ${top}_shift.sdc

if [ "$failed" -ne 0 ]; then
  echo "FAIL run_bad_inputs"
  exit 1
fi
echo "PASS run_bad_inputs: the check failed on each of 10 bad inputs"
