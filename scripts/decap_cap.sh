#!/usr/bin/env bash
set -uo pipefail

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
kit=$PDK_ROOT/ihp-sg13g2
netlist=$(realpath -m "${DECAP_CAP_NETLIST:-$kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice}")
models=$kit/libs.tech/ngspice/models/cornerMOSlv.lib
work=${DECAP_CAP_WORK:-build/decap_cap}
cells="sg13g2_decap_4 sg13g2_decap_8"

fail() {
  echo "FAIL decap_cap: $*"
  exit 1
}

# CORNERS
# name, model section, supply in volts, temperature in C
corners=(
  "typ_1p20V_25C mos_tt 1.20 25"
  "slow_1p08V_125C mos_ss 1.08 125"
  "fast_1p32V_m40C mos_ff 1.32 -40"
)

for file in "$netlist" "$models" "$kit/libs.tech/ngspice/.spiceinit"; do
  [ -f "$file" ] || fail "missing input $file"
done
command -v ngspice > /dev/null || fail "ngspice is not on the PATH"

# The kit's .spiceinit loads the PSP models and must sit beside the deck.
mkdir -p "$work" || fail "cannot make $work"
cp "$kit/libs.tech/ngspice/.spiceinit" "$work/" || fail "cannot copy the kit's .spiceinit to $work"
cd "$work" || fail "cannot enter $work"
export PDK=ihp-sg13g2

# SMALL-SIGNAL CAPACITANCE
# The supply carries the cell's bias and a 1 V AC source, so the capacitance
# is -Im(I)/(2 pi f) with the source current counted into its positive node.
printf '%-16s %-16s %12s %12s\n' cell corner "10 MHz (fF)" "100 MHz (fF)"
for corner in "${corners[@]}"; do
  read -r name section supply temperature <<< "$corner"
  for cell in $cells; do
    deck=${cell}_$name
    cat > "$deck.cir" <<EOF
* $cell between VDD and VSS, $name
.lib $models $section
.include $netlist
.temp $temperature
Vsupply vdd 0 dc $supply ac 1
Xcell vdd 0 $cell

.control
ac dec 1 10meg 100meg
let cap = -imag(i(vsupply)) / (2 * pi * real(frequency))
let low = cap[0]
let high = cap[length(cap) - 1]
echo "DECAP $&low $&high"
.endc
.end
EOF
    ngspice -b "$deck.cir" > "$deck.log" 2>&1
    status=$?
    [ "$status" -eq 0 ] || fail "ngspice exited with $status on $cell at $name (see $work/$deck.log)"
    if grep -q -i -E '^\s*error' "$deck.log"; then
      fail "ngspice reported an error on $cell at $name: $(grep -m 1 -i -E '^\s*error' "$deck.log")"
    fi

    values=$(grep -E '^DECAP ' "$deck.log" | tail -n 1)
    read -r _ low high <<< "$values"
    number='^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$'
    [[ ${low:-} =~ $number && ${high:-} =~ $number ]] \
      || fail "no capacitance parsed for $cell at $name (line '$values', see $work/$deck.log)"
    low_ff=$(awk -v c="$low" 'BEGIN { printf "%.3f", c * 1e15 }')
    high_ff=$(awk -v c="$high" 'BEGIN { printf "%.3f", c * 1e15 }')
    awk -v c="$low_ff" 'BEGIN { exit !(c > 0) }' || fail "capacitance of $cell at $name is $low_ff fF, not positive"
    printf '%-16s %-16s %12s %12s\n' "$cell" "$name" "$low_ff" "$high_ff"
  done
done

echo "PASS decap_cap: $cells at ${#corners[@]} corners, decks in $work"
