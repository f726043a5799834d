#!/usr/bin/env bash
# Usage: scripts/access_counts.sh [LOG]   (ACCESS_BUILD sets the build folder, ACCESS_RTL the RTL folder, JOBS the threads)
set -uo pipefail
cd "$(dirname "$0")/.."

build=$(realpath -m "${ACCESS_BUILD:-build/access}")
rtl=$(realpath -m "${ACCESS_RTL:-rtl}")
jobs=${JOBS:-4}
monitor=tests/monitor/colesberg_access_monitor.sv
log=$build/run.workload.log

fail() {
  echo "FAIL $1"
  echo "ACCESS COUNTS FAIL"
  exit 1
}

mkdir -p "$build"

# A log given as argument is checked and tabulated without a build or a run.
if [ $# -ge 1 ]; then
  log=$1
  [ -f "$log" ] || fail "no log $log"
else
  command -v verilator > /dev/null || fail "verilator is not installed"
  [ -d "$rtl" ] || fail "no RTL folder $rtl"
  [ -f "$monitor" ] || fail "no monitor $monitor"

  # BENCH FLAGS AND FILES
  # The flags and the bench and model lists come from the bench makefile itself, so the two builds cannot drift.
  flags=$(make -s -f tb/tb.mk --eval='access-flags: ; @echo $(VERILATOR_FLAGS)' access-flags JOBS="$jobs") \
    || fail "could not read the Verilator flags from tb/tb.mk"
  models=$(make -s -f tb/tb.mk --eval='access-models: ; @echo $(MODELS)' access-models) \
    || fail "could not read the model list from tb/tb.mk"
  bench=$(make -s -f tb/tb.mk --eval='access-bench: ; @echo $(BENCH)' access-bench) \
    || fail "could not read the bench list from tb/tb.mk"
  [ -n "$flags" ] && [ -n "$models" ] && [ -n "$bench" ] || fail "tb/tb.mk gave an empty flag or file list"

  # RTL in the bench makefile's order: packages, the other modules sorted, the chip last.
  packages=$(grep -l '^package' "$rtl"/*.sv | sort)
  modules=$(ls "$rtl"/*.sv | sort | grep -v -x -F -e "$rtl/colesberg_chip.sv" ${packages:+$(printf -- '-e %s ' $packages)})
  sources="$packages $modules $rtl/colesberg_chip.sv"

  # BUILD
  # shellcheck disable=SC2086
  verilator $flags --Mdir "$build/obj" $models $sources $bench "$monitor" > "$build/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$build/build.log"; fail "the bench with the monitor did not build (see $build/build.log)"; }

  # WORKLOAD RUN
  # Started as tb/tb.mk starts it, with +period_ns last.
  start=$SECONDS
  "$build/obj/bench" +verilator+seed+1 +test=workload +period_ns=9.645 > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "the workload run stopped with exit $status (see $log)"
  echo "workload run ended in $((SECONDS - start)) s"
fi

# VERDICT
# As in tb/tb.mk: the last line before the simulation report is BENCH PASS, and no error was printed.
verdict=$(grep -v -E '^(- |FIGURE |ACCESS|ROW |PIN )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
if [ "$verdict" != "BENCH PASS" ] || grep -q -E '%Error|BENCH FAIL' "$log"; then
  grep -m 3 -E '%Error|BENCH FAIL' "$log"
  fail "the workload run did not pass (see $log)"
fi

# TABLES
# rows.tsv has the row state, row_counts.tsv the count of each macro port in each row, pins.tsv the enable
# pins' duty over the run and counts.tsv the summary. A row is map-off or full-load only when it is steady.
awk -v build="$build" '
function field(name,    i, pair) {
  for (i = 2; i <= NF; i++) {
    split($i, pair, "=")
    if (pair[1] == name) return substr($i, length(name) + 2)
  }
  print "unparsed line, no " name ": " $0
  bad = 1
  return ""
}
function macro_name(path,    parts, n) {
  n = split(path, parts, ".")
  return parts[n]
}
function kind_of(macro) {
  sub(/[0-9]+$/, "", macro)
  return macro
}
BEGIN {
  rows = build "/rows.tsv"
  row_counts = build "/row_counts.tsv"
  pins = build "/pins.tsv"
  counts = build "/counts.tsv"
  made = "# made by scripts/access_counts.sh"
  print made > rows
  print made > row_counts
  print made > pins
  print made > counts
  print "row\tframe_row\tcycles\tstart\tend\tlocked\ticm_active\tecm_active\ticm_page\tecm_page\tmap_on\tsteady" > rows
  print "row\tmacro\tport\tcount\treads\twrites" > row_counts
  print "macro\tpin\tduty\tdensity\thigh_edges\tedges\twindow_ns" > pins
}
$1 == "ROW" {
  print field("row") "\t" field("frame_row") "\t" field("cycles") "\t" field("start") "\t" field("end") "\t" \
        field("locked") "\t" field("icm_active") "\t" field("ecm_active") "\t" field("icm_page") "\t" \
        field("ecm_page") "\t" field("map_on") "\t" field("steady") > rows
  row_lines++
}
$1 == "ACCESS" {
  macro = macro_name(field("inst"))
  key = macro SUBSEP field("port")
  print field("row") "\t" macro "\t" field("port") "\t" field("count") "\t" field("reads") "\t" field("writes") > row_counts
  if (!(key in seen)) {
    seen[key] = 1
    order[++keys] = key
  }
  rows_seen[key]++
  summed[key] += field("count")
  if (field("steady") == 1 && field("map_on") == 0) {
    off_rows[key]++
    off_sum[key] += field("count")
  } else if (field("steady") == 1 && field("map_on") == 1) {
    on_rows[key]++
    on_sum[key] += field("count")
  }
}
$1 == "ACCESS_TOTAL" {
  key = macro_name(field("inst")) SUBSEP field("port")
  total[key] = field("count")
  reads[key] = field("reads")
  writes[key] = field("writes")
  edges = field("edges")
}
$1 == "PIN" {
  print macro_name(field("inst")) "\t" field("pin") "\t" field("duty") "\t" field("density") "\t" \
        field("high_edges") "\t" field("edges") "\t" field("window_ns") > pins
}
END {
  if (bad) exit 1
  if (keys == 0 || row_lines == 0) {
    print "the log has no ACCESS or ROW lines"
    exit 1
  }
  print "macro\tkind\tport\ttotal\treads\twrites\tedges\trows\toff_rows\toff_sum\toff_mean\ton_rows\ton_sum\ton_mean" > counts
  for (i = 1; i <= keys; i++) {
    key = order[i]
    split(key, part, SUBSEP)
    if (!(key in total) || total[key] != summed[key]) {
      print part[1] " " part[2] ": total " total[key] " differs from the sum of its rows " summed[key]
      exit 1
    }
    printf "%s\t%s\t%s\t%d\t%d\t%d\t%d\t%d\t%d\t%d\t%.3f\t%d\t%d\t%.3f\n", part[1], kind_of(part[1]), part[2],
           total[key], reads[key], writes[key], edges, rows_seen[key], off_rows[key], off_sum[key],
           off_rows[key] ? off_sum[key] / off_rows[key] : 0, on_rows[key], on_sum[key],
           on_rows[key] ? on_sum[key] / on_rows[key] : 0 > counts
  }
}
' "$log" || fail "the monitor lines in $log could not be tabulated"

grep -v '^#' "$build/counts.tsv" | column -t -s $'\t'
echo "ACCESS COUNTS PASS ($build/counts.tsv)"
