#!/usr/bin/env bash
# Probe outside sign-off: the kit's antenna deck, edited so that a driver's
# or a diode's diffusion protects a gate only from the metal layer that joins
# it to the gate upwards, where the kit's deck credits it whatever metal
# joins it. The SRAMs' own metal and gates count, since the final GDS holds
# them. The deck is edited at run time and never committed.
# scripts/antenna_strict.py fails on any gate above a ratio of 220 (the
# deck's limit is 200) and lists every marked gate.
set -uo pipefail

gds=${1:?usage: scripts/antenna_strict.sh GDS [WORK]}
work=$(realpath -m "${2:-build/antenna_strict}")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "FAIL antenna_strict: $*"
  exit 1
}

[ -f "$gds" ] || fail "missing input $gds"
[ -f "$decks/antenna.drc" ] || fail "missing kit deck $decks/antenna.drc"
mkdir -p "$work" || fail "cannot make $work"

# DECK
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
for edit in "put('has_diode', 0)" '"d" => diode, var =>' "area(d) > 0.16 ? 0 : area"; do
  grep -qF "$edit" "$work/strict.drc" || fail "the kit deck changed: edit '$edit' did not apply"
done

# RUN
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell=colesberg_chip \
  -rd report="$work/antenna.lyrdb" > "$work/strict.log" 2>&1 || fail "klayout stopped, see $work/strict.log"
python3 "$(dirname "$0")/antenna_strict.py" "$work/antenna.lyrdb"
