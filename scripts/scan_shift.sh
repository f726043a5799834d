#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "FAIL scan_shift: $1"
  exit 1
}

netlist=${1:-}
chain_map=${2:-build/flow/reports/ihp-sg13g2/colesberg/base/3_scan_chains.txt}
build=${SCAN_BUILD:-build/scan}
[ -n "$netlist" ] || fail "usage: scripts/scan_shift.sh NETLIST [CHAIN_MAP]"
[ -f "$netlist" ] || fail "netlist $netlist is missing"
for tool in yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# CHAIN MAP
# The flow writes the map only once the chains are stitched. Every chain of
# the flow settings must be in it, on its own clock.
[ -f "$chain_map" ] || fail "no scan chains (no chain map at $chain_map)"
settings=flow/colesberg/setup.tcl
read -r -a chain_clocks <<< "$(sed -n '/variable chain_clocks {/,/}/p' "$settings" 2> /dev/null | tr -d '{}' | sed 's/variable chain_clocks//' | tr '\n' ' ')"
[ "${#chain_clocks[@]}" -gt 0 ] || fail "no chain_clocks in $settings"
plusargs=()
declare -A lengths
while read -r line; do
  [ -z "${line// /}" ] && continue
  if [ "$line" = "chain clock length first last" ]; then
    continue
  fi
  if [[ "$line" =~ ^left\ out\ ([^\ ]+)\ \((.+)\)$ ]]; then
    echo "NOTE ${BASH_REMATCH[1]} is in no chain (${BASH_REMATCH[2]})"
    continue
  fi
  if [[ "$line" =~ ^([0-9]+)\ (cclk|lclk|spi_sclk)\ ([0-9]+)\ [^\ ]+\ [^\ ]+$ ]]; then
    chain=${BASH_REMATCH[1]}
    [ -z "${lengths[$chain]:-}" ] || fail "chain $chain is listed twice in $chain_map"
    [ "$chain" -lt 32 ] || fail "chain $chain has no ing_data or egr_data bit"
    [ "${BASH_REMATCH[2]}" = "${chain_clocks[$chain]:-}" ] \
      || fail "chain $chain is on ${BASH_REMATCH[2]} in $chain_map, on ${chain_clocks[$chain]:-no clock} in $settings"
    lengths[$chain]=${BASH_REMATCH[3]}
    plusargs+=("+clock$chain=${BASH_REMATCH[2]}" "+length$chain=${BASH_REMATCH[3]}")
  else
    fail "unparsed line in $chain_map: $line"
  fi
done < "$chain_map"
[ "${#lengths[@]}" -gt 0 ] || fail "no scan chains (the map $chain_map lists none)"
[ "${#lengths[@]}" -eq "${#chain_clocks[@]}" ] \
  || fail "$chain_map lists ${#lengths[@]} chains, $settings ${#chain_clocks[@]}"

# CELL MODELS
# Flops and gates come from the kit's Liberty functions. The kit's own
# Verilog flops clock through the delayed nets of their timing checks,
# which Verilator leaves undriven. Liberty gives the clock gate no
# function, so the project's model stands in for it.
mkdir -p "$build"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || fail "Liberty $liberty is missing"
yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
  > /dev/null 2>&1 || fail "Yosys could not write cell models from $liberty (see $build/cells.log)"

models=(
  "$build/cells.v"
  tb/models/sg13g2_slgcp_1.v
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
  tests/scan/bondpad_70x70.v
  tb/colesberg_sram_preload.sv
  tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "model $model is missing"
done

# BUILD AND SHIFT
# The kit's pad models declare the outside pin inout, which Verilator takes
# for a write to the chip's input ports, so that error is turned off.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -j 4 --Mdir "$build/obj" \
  --top-module colesberg_scan_tb -o scan_sim \
  "${models[@]}" "$netlist" tests/scan/colesberg_scan_tb.sv > "$build/build.log" 2>&1 \
  || fail "Verilator could not build the netlist (see $build/build.log)"
timeout 600 "$build/obj/scan_sim" "${plusargs[@]}" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log" | grep -E '^(chain|SCAN)'
[ "$status" -eq 0 ] || fail "the simulation stopped with status $status (see $build/run.log)"

for chain in $(printf '%s\n' "${!lengths[@]}" | sort -n); do
  echo "FIGURE scan_chain${chain}_length ${lengths[$chain]}"
  grep -q "^chain $chain clock .* length ${lengths[$chain]}: pattern out after ${lengths[$chain]} shifts$" "$build/run.log" \
    || mismatched="${mismatched:-} $chain"
done
echo "FIGURE scan_chains ${#lengths[@]}"
[ -z "${mismatched:-}" ] || fail "these chains do not shift through exactly their length:$mismatched (see $build/run.log)"
grep -q '^SCAN PASS' "$build/run.log" || fail "the bench gave no verdict (see $build/run.log)"
echo "PASS scan_shift"
