#!/usr/bin/env bash
# Usage: tests/checks/run_bad_inputs.sh [BUILD]   (CHECKS_WORK sets the work folder)
set -uo pipefail
cd "$(dirname "$0")/../.."

build=$(realpath -m "${1:-build}")
work=$(realpath -m "${CHECKS_WORK:-build/checks_selftest}")
results=$build/flow/results/ihp-sg13g2/colesberg/base
chain_map=$build/flow/reports/ihp-sg13g2/colesberg/base/3_scan_chains.txt
signoff_out=$build/signoff/colesberg
workload_log=$signoff_out/bench/run.test=workload.log
cases=tests/cases/checks

total=0
missed=0
not_run=

# A case is met when the check exits nonzero, prints its own FAIL verdict
# and a line that matches the expected reason; that line is shown.
expect() {
  local check=$1 name=$2 verdict=$3 reason=$4
  shift 4
  local log=$work/$check/$name.check.log
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local seen
  seen=$(grep -m 1 -E -- "$reason" "$log")
  total=$((total + 1))
  if [ "$status" -ne 0 ] && grep -q -E -- "$verdict" "$log" && [ -n "$seen" ]; then
    echo "ok    $check $name: $seen ($((SECONDS - start)) s)"
  else
    echo "MISS  $check $name: exit $status, expected '$reason' not seen (see $log)"
    missed=$((missed + 1))
  fi
}

derive() {
  local check=$1
  shift
  "$@" > "$work/$check/derive.log" 2>&1 || {
    echo "MISS  $check: bad inputs not derived (see $work/$check/derive.log)"
    missed=$((missed + 1))
  }
}

# An edit that matches nothing would leave a good input behind.
unchanged() {
  if cmp -s "$2" "$3"; then
    echo "MISS  $1: the edit left $3 as $2"
    missed=$((missed + 1))
  fi
}

# Bad inputs that come from the design are derived from BUILD, which is only
# read, into the work folder.
for check in scan_shift reset_4state lclk_tree check_targets check_floorplan sram_models pinmap spare_table spare_sinks \
  base_digest access_counts power_groups diff_sim idle_case eco_check reset_sync_proof clear_arcs \
  antenna_strict sram_diodes; do
  rm -rf "${work:?}/$check"
  mkdir -p "$work/$check"
done

# SCAN SHIFT
dir=$work/scan_shift
derive scan_shift $cases/scan_shift/perturb_netlist.py "$results/6_final.v" "$chain_map" "$dir"
: > "$dir/empty.v"
grep -v '^15 ' "$chain_map" > "$dir/chain_map_short.txt"
unchanged scan_shift "$chain_map" "$dir/chain_map_short.txt"
verdict='^FAIL scan_shift: '
expect scan_shift netlist_missing "$verdict" 'netlist .* is missing' \
  env SCAN_BUILD="$dir/netlist_missing" scripts/scan_shift.sh "$dir/none.v" "$chain_map"
expect scan_shift netlist_empty "$verdict" 'Verilator could not build the netlist' \
  env SCAN_BUILD="$dir/netlist_empty" scripts/scan_shift.sh "$dir/empty.v" "$chain_map"
expect scan_shift chain_map_missing "$verdict" 'no chain map at' \
  env SCAN_BUILD="$dir/chain_map_missing" scripts/scan_shift.sh "$results/6_final.v" "$dir/none.txt"
expect scan_shift chain_map_short "$verdict" 'lists 15 chains' \
  env SCAN_BUILD="$dir/chain_map_short" scripts/scan_shift.sh "$results/6_final.v" "$dir/chain_map_short.txt"
expect scan_shift scd_swapped "$verdict" '^chain 0 clock cclk length [0-9]+: MISMATCH' \
  env SCAN_BUILD="$dir/scd_swapped" scripts/scan_shift.sh "$dir/scd_swapped.v" "$chain_map"
expect scan_shift chain_broken "$verdict" '^chain 3 clock cclk length [0-9]+: MISMATCH' \
  env SCAN_BUILD="$dir/chain_broken" scripts/scan_shift.sh "$dir/chain_broken.v" "$chain_map"

# FOUR-STATE RESET
dir=$work/reset_4state
mkdir -p "$dir/rtl_truncated" "$dir/irq_n_not_reset"
cp rtl/*.sv "$dir/rtl_truncated/"
head -n "$(($(wc -l < rtl/colesberg_core.sv) / 2))" rtl/colesberg_core.sv > "$dir/rtl_truncated/colesberg_core.sv"
cp rtl/*.sv "$dir/irq_n_not_reset/"
derive reset_4state sed -i -f $cases/reset_4state/irq_n_not_reset.sed "$dir/irq_n_not_reset/colesberg_regfile.sv"
unchanged reset_4state rtl/colesberg_regfile.sv "$dir/irq_n_not_reset/colesberg_regfile.sv"
verdict='^RESET 4-STATE FAIL'
expect reset_4state rtl_missing "$verdict" 'no chip RTL in' \
  env BUILD="$dir/work" RESET_4STATE_RTL="$dir/none" scripts/reset_4state.sh
expect reset_4state rtl_truncated "$verdict" 'the RTL does not build in Icarus' \
  env BUILD="$dir/work" RESET_4STATE_RTL="$dir/rtl_truncated" scripts/reset_4state.sh
expect reset_4state irq_n_not_reset "$verdict" 'unknown output in LCLK cycle [0-9]+: .*irq_n x' \
  env BUILD="$dir/work" RESET_4STATE_RTL="$dir/irq_n_not_reset" scripts/reset_4state.sh
expect reset_4state bench_missing "$verdict" 'no reset bench at .*none/colesberg_reset_tb\.sv' \
  env BUILD="$dir/work" RESET_4STATE_TB="$dir/none" scripts/reset_4state.sh

# LCLK TREE
dir=$work/lclk_tree
derive lclk_tree $cases/lclk_tree/perturb_spef.py "$signoff_out/parasitics" "$dir"
mkdir -p "$dir/spef_empty"
: > "$dir/spef_empty/slow_1p08V_125C.spef"
: > "$dir/spef_empty/fast_1p32V_m40C.spef"
verdict='^FAIL lclk_tree: '
run_lclk_tree() {
  env LCLK_TREE_ODB="$1" LCLK_TREE_SPEF="$2" openroad -no_init -no_splash -exit scripts/lclk_tree.tcl
}
expect lclk_tree odb_missing "$verdict" 'missing input .*none\.odb' \
  run_lclk_tree "$dir/none.odb" "$signoff_out/parasitics/CORNER.spef"
expect lclk_tree spef_missing "$verdict" 'missing input .*slow_1p08V_125C\.spef' \
  run_lclk_tree "$results/6_final.odb" "$dir/none/CORNER.spef"
expect lclk_tree spef_empty "$verdict" 'slow func: the session stopped early .*syntax error' \
  run_lclk_tree "$results/6_final.odb" "$dir/spef_empty/CORNER.spef"
expect lclk_tree leaf_missing "$verdict" 'slow func: [0-9]+ lclk nets have no parasitics' \
  run_lclk_tree "$results/6_final.odb" "$dir/leaf_missing/CORNER.spef"
expect lclk_tree leaf_loaded "$verdict" 'slow func: skew [0-9.]+ ns .* is over 0\.6 ns' \
  run_lclk_tree "$results/6_final.odb" "$dir/leaf_loaded/CORNER.spef"

# TARGETS
dir=$work/check_targets
derive check_targets $cases/check_targets/perturb_reports.py "$signoff_out/report.json" "$workload_log" "$dir"
: > "$dir/empty.json"
verdict='^FAIL check_targets: '
expect check_targets report_missing "$verdict" 'No such file .*none\.json' \
  scripts/check_targets.py "$dir/none.json" "$workload_log"
expect check_targets report_empty "$verdict" 'empty\.json is not JSON' \
  scripts/check_targets.py "$dir/empty.json" "$workload_log"
expect check_targets macro_area_missing "$verdict" 'figure macro_area_um2 missing' \
  scripts/check_targets.py "$dir/macro_area_missing.json" "$workload_log"
expect check_targets utilization_over "$verdict" 'routed utilization [0-9.]+% is outside 52' \
  scripts/check_targets.py "$dir/utilization_over.json" "$workload_log"
expect check_targets die_wider "$verdict" 'die [0-9.]+ x [0-9.]+ um differs from' \
  scripts/check_targets.py "$dir/die_wider.json" "$workload_log"
expect check_targets workload_log_missing "$verdict" 'No such file .*none\.log' \
  scripts/check_targets.py "$signoff_out/report.json" "$dir/none.log"
expect check_targets fp_to_fp_missing "$verdict" 'figure missing: fp_to_fp_lclk' \
  scripts/check_targets.py "$signoff_out/report.json" "$dir/fp_to_fp_missing.log"
expect check_targets fp_to_fp_varies "$verdict" 'fp_to_fp_lclk is not fixed' \
  scripts/check_targets.py "$signoff_out/report.json" "$dir/fp_to_fp_varies.log"
expect check_targets bank_latency_8 "$verdict" 'cm_to_eb_cycles_bank2 is 8, not 7' \
  scripts/check_targets.py "$signoff_out/report.json" "$dir/bank_latency_8.log"

# FLOORPLAN
dir=$work/check_floorplan
derive check_floorplan env PLACED_ODB="$results/3_place.odb" CHAIN_MAP="$chain_map" CASES_DIR="$dir" \
  openroad -no_init -no_splash -exit $cases/check_floorplan/perturb_floorplan.tcl
echo "not a database" > "$dir/unreadable.odb"
grep -v 'MAX_ROUTING_LAYER' flow/config.mk > "$dir/config_no_layer.mk"
unchanged check_floorplan flow/config.mk "$dir/config_no_layer.mk"
verdict='^CHECK FLOORPLAN FAIL'
run_check_floorplan() {
  env FLOORPLAN_ODB="$1" FLOORPLAN_CONFIG="${2:-}" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}
expect check_floorplan odb_missing "$verdict" '^FAIL missing input .*none\.odb' \
  run_check_floorplan "$dir/none.odb"
expect check_floorplan odb_unreadable "$verdict" '^FAIL cannot read .*unreadable\.odb' \
  run_check_floorplan "$dir/unreadable.odb"
expect check_floorplan config_no_layer "$verdict" '^FAIL MAX_ROUTING_LAYER is not set' \
  run_check_floorplan "$results/3_place.odb" "$dir/config_no_layer.mk"
expect check_floorplan macro_moved "$verdict" '^FAIL pin channel icm0/icm1 is [0-9.]+ um' \
  run_check_floorplan "$dir/macro_moved.odb"
expect check_floorplan chains_crossed "$verdict" '^FAIL chain 0: [0-9]+ flops, [1-9][0-9]* off cclk' \
  run_check_floorplan "$dir/chains_crossed.odb"

# SRAM MODELS
dir=$work/sram_models
mkdir -p "$dir/model_empty" "$dir/write_through_old_word"
cp tb/models/RM_IHPSG13_*.v "$dir/model_empty/"
: > "$dir/model_empty/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
cp tb/models/RM_IHPSG13_*.v "$dir/write_through_old_word/"
derive sram_models sed -i -f $cases/sram_models/write_through_old_word.sed \
  "$dir/write_through_old_word/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
unchanged sram_models tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  "$dir/write_through_old_word/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
verdict='^SRAM MODELS FAIL'
expect sram_models models_missing "$verdict" '^FAIL model folder .* is missing' \
  env SRAM_CHECK_DIR="$dir/work" scripts/check_sram_models.sh "$dir/none"
expect sram_models model_empty "$verdict" '^FAIL Icarus could not build the models' \
  env SRAM_CHECK_DIR="$dir/work" scripts/check_sram_models.sh "$dir/model_empty"
expect sram_models write_through_old_word "$verdict" '^FAIL project_icarus: read data differ from the kit model' \
  env SRAM_CHECK_DIR="$dir/work" scripts/check_sram_models.sh "$dir/write_through_old_word"

# PIN MAP
# The committed map is the reference that a layout with the same pad ring
# must equal, apart from the database and run that it names.
dir=$work/pinmap
sed -E 's/^(2 +west .*)3437\.0$/\13438.0/' doc/pinmap.rst > "$dir/row_moved.rst"
unchanged pinmap doc/pinmap.rst "$dir/row_moved.rst"
verdict='^FAIL pinmap: '
expect pinmap reference_missing "$verdict" 'no pin map at .*none\.rst' \
  scripts/pinmap.py "$results/6_final.odb" --compare "$dir/none.rst"
expect pinmap row_moved "$verdict" 'row_moved\.rst has: 2 +west .*3438\.0$' \
  scripts/pinmap.py "$results/6_final.odb" --compare "$dir/row_moved.rst"

# SPARE TABLE
# The floorplan database is written before the spares are made. The table
# goes into a copy of the document, which a failed run must leave alone.
dir=$work/spare_table
cp doc/integration.rst "$dir/integration.rst"
derive spare_table env FINAL_ODB="$results/6_final.odb" CASES_DIR="$dir" \
  openroad -no_init -no_splash -exit $cases/spare_table/perturb_spares.tcl
verdict='^FAIL spare_table: '
run_spare_table() {
  env SPARE_TABLE_ODB="$1" SPARE_TABLE_OUTPUT="$dir/integration.rst" SPARE_TABLE_USED="${2:-none}" \
    openroad -no_init -no_splash -exit scripts/spare_table.tcl
}
expect spare_table odb_missing "$verdict" 'missing input .*none\.odb' \
  run_spare_table "$dir/none.odb"
expect spare_table no_spares "$verdict" 'no spare cell in .*2_floorplan\.odb' \
  run_spare_table "$results/2_floorplan.odb"
expect spare_table used_in_base "$verdict" 'spare_[0-9]+_[0-9]+_inv_0 is used \(A on net .*, Y drives ' \
  run_spare_table "$dir/toggle.odb"
expect spare_table lifted_open "$verdict" 'spare_[0-9]+_[0-9]+_nand2_0 has A on net .*, off its tie, but no output load' \
  run_spare_table "$dir/lifted_open.odb" allowed
expect spare_table loaded_tied "$verdict" 'spare_[0-9]+_[0-9]+_nor2_0 has a load .* with every input still on its tie' \
  run_spare_table "$dir/loaded_tied.odb" allowed
expect spare_table input_open "$verdict" 'spare_[0-9]+_[0-9]+_inv_1 input A is on no net' \
  run_spare_table "$dir/input_open.odb" allowed
if ! cmp -s doc/integration.rst "$dir/integration.rst"; then
  echo "MISS  spare_table: a failed run wrote $dir/integration.rst"
  missed=$((missed + 1))
fi

# SPARE SINKS
# The tree stage's report runs as the flow runs it, on a derived 4_cts.odb,
# and is judged as the flow judges it: by its PASS line.
dir=$work/spare_sinks
derive spare_sinks env CTS_ODB="$results/4_cts.odb" CASES_DIR="$dir" \
  openroad -no_init -no_splash -exit $cases/spare_sinks/perturb_cts.tcl
verdict='^SPARE SINKS FAIL'
run_spare_sinks() {
  local case_dir=$1
  make --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$case_dir/work" NUM_CORES=2 \
    RESULTS_DIR="$case_dir" REPORTS_DIR="$case_dir" LOG_DIR="$case_dir" \
    run RUN_SCRIPT="$PWD/flow/colesberg/spare_sinks.tcl" RUN_LOG_NAME_STEM=4_spare_sinks
  grep -q '^SPARE SINKS PASS$' "$case_dir/4_spare_sinks.txt"
}
expect spare_sinks no_spares "$verdict" '^SPARE SINKS FAIL \(0 findings, 0 clocks\)' \
  run_spare_sinks "$dir/no_spares"
expect spare_sinks flop_d_high "$verdict" '^FAIL spare_[0-9_]+dfrbp_[0-9]: D is not on a tie-low' \
  run_spare_sinks "$dir/flop_d_high"
expect spare_sinks gate_touchable "$verdict" '^FAIL spare_[0-9a-z_]+ \(sg13g2_[a-z0-9_]+\) is not dont_touch' \
  run_spare_sinks "$dir/gate_touchable"

# BASE DIGEST
dir=$work/base_digest
run_base_digest() {
  "${PYTHON_EXE:-python3}" scripts/base_digest.py "$results/colesberg_final.gds" "$results/6_final.odb" "$@"
}
derive base_digest run_base_digest --output "$dir/record.txt"
: > "$dir/empty.txt"
sed -E 's/^(layer +1\/0 .* sha256 )[0-9a-f]{8}/\1deadbeef/' "$dir/record.txt" > "$dir/activ_changed.txt"
unchanged base_digest "$dir/record.txt" "$dir/activ_changed.txt"
sed -E 's/^(version +verilator +Verilator )[0-9.]+/\14.228/' "$dir/record.txt" > "$dir/verilator_changed.txt"
unchanged base_digest "$dir/record.txt" "$dir/verilator_changed.txt"
verdict='^FAIL base_digest: '
expect base_digest record_missing "$verdict" 'no record at .*none\.txt' \
  run_base_digest --compare "$dir/none.txt"
expect base_digest record_empty "$verdict" 'empty\.txt holds no base digest record' \
  run_base_digest --compare "$dir/empty.txt"
expect base_digest activ_changed "$verdict" '^FAIL base_digest: layer 1/0 differs' \
  run_base_digest --compare "$dir/activ_changed.txt"
expect base_digest verilator_changed "$verdict" '^FAIL base_digest: version verilator differs' \
  run_base_digest --compare "$dir/verilator_changed.txt"

# Layers that a metal-only change keeps, GDS against GDS. A moved TopMetal2
# shape is outside the base layers, so only this comparison sees it.
derive base_digest "${PYTHON_EXE:-python3}" $cases/base_digest/move_shape.py "$results/colesberg_final.gds" \
  "$dir/topmetal2_moved.gds" 134/0 1
run_kept_layers() {
  "${PYTHON_EXE:-python3}" scripts/base_digest.py --layers kept "$1" --against "$results/colesberg_final.gds"
}
expect base_digest kept_gds_missing "$verdict" 'GDS .*none\.gds not found' \
  run_kept_layers "$dir/none.gds"
expect base_digest topmetal2_moved "$verdict" '^layer 134/0 +TopMetal2\.drawing .* DIFFERS in [0-9]+ of [0-9]+ tiles' \
  run_kept_layers "$dir/topmetal2_moved.gds"

# SRAM ACCESS COUNTS
# Committed cases: a monitor log whose total disagrees with its rows, and tables with one
# row count of the 1.2 workload run raised by one. The 1.3 model on the 1.2 counts fails too.
expect access_counts total_changed '^ACCESS COUNTS FAIL' 'ib0 wr: total 38777 differs from the sum of its rows' \
  env ACCESS_BUILD="$work/access_counts/total_changed" scripts/access_counts.sh tests/cases/access/total_changed.log
expect access_counts count_changed '^ACCESS MODEL FAIL' '^FAIL ib2 rd row 20: measured 1441, model 1440' \
  python3 scripts/access_model.py --release 1.2 --counts tests/cases/access/count_changed
expect access_counts other_release '^ACCESS MODEL FAIL' '^FAIL ib0 wr row [0-9]+: measured 1008, model 252' \
  python3 scripts/access_model.py --release 1.3 --counts tests/cases/access/count_changed

# DIFFERENTIAL SIMULATION
# The egress scan muxes passing functional data in test mode: the bench still passes its
# powerup run, and the comparison with release 1.2 must not.
dir=$work/diff_sim
rm -rf "$dir/rtl"
cp -r rtl "$dir/rtl"
derive diff_sim patch -p1 --fuzz=0 -d "$dir/rtl" -i "$PWD/tests/cases/diffsim/scan_mux_functional.patch"
expect diff_sim scan_mux_functional '^DIFFSIM FAIL' '^FAIL +test=powerup .*pin differences not allowed: [1-9]' \
  env DIFFSIM_RTL="$dir/rtl" DIFFSIM_BUILD="$dir/build" DIFFSIM_RUNS=powerup scripts/diff_sim.sh

# IDLE CASE
# A reset synchronizer whose first flop takes the inverse of the second, so the second falls at a
# clock edge.
mkdir -p "$work/reset_sync_proof/rtl"
cp rtl/colesberg_reset_sync.sv "$work/reset_sync_proof/rtl/"
derive reset_sync_proof patch -p1 --fuzz=0 -d "$work/reset_sync_proof/rtl" -i "$PWD/tests/cases/formal/meta_toggles.patch"
expect reset_sync_proof meta_toggles '^RESET_SYNC_PROOF FAIL' 'Assert failed' \
  env PROOF_WORK="$work/reset_sync_proof/work" scripts/reset_sync_proof.sh "$work/reset_sync_proof/rtl"

# The constraints without their exceptions for paths through clears: the spi_cs_n clear of the
# SPI transfer flag then misses the crossing bound into its CCLK synchronizer.
mkdir -p "$work/clear_arcs/constraints"
for mode in func shift capture; do
  derive clear_arcs sh -c "sed '/^# ASYNCHRONOUS CLEARS/,\$d' constraints/colesberg_$mode.sdc > '$work/clear_arcs/constraints/colesberg_$mode.sdc'"
  unchanged clear_arcs "constraints/colesberg_$mode.sdc" "$work/clear_arcs/constraints/colesberg_$mode.sdc"
done
expect clear_arcs no_clear_exceptions '^CLEAR_ARCS FAIL' '^MISS func slow_1p08V_125C max .*via .*spi_clocked' \
  scripts/clear_arcs.sh "$signoff_out" "$work/clear_arcs/constraints"

# Release 1.3 taking the new idle byte a cycle late, leaving lane 2 unwritten, and writing unassigned
# slots byte by byte as 1.2 does, which hides the case the test must show.
for case in idle_late lane_2_unwritten byte_by_byte; do
  rm -rf "$work/idle_case/$case"
  mkdir -p "$work/idle_case/$case"
  cp -r rtl "$work/idle_case/$case/rtl"
  derive idle_case patch -p1 --fuzz=0 -d "$work/idle_case/$case/rtl" -i "$PWD/tests/cases/idle/$case.patch"
done
expect idle_case idle_late '^IDLE_CASE FAIL' 'RESULT FAIL: [0-9]+ cycles with other differences' \
  env IDLE_RTL="$work/idle_case/idle_late/rtl" IDLE_BUILD="$work/idle_case/idle_late/build" scripts/idle_case.sh
expect idle_case lane_2_unwritten '^IDLE_CASE FAIL' 'RESULT FAIL: [0-9]+ cycles with other differences' \
  env IDLE_RTL="$work/idle_case/lane_2_unwritten/rtl" IDLE_BUILD="$work/idle_case/lane_2_unwritten/build" scripts/idle_case.sh
expect idle_case byte_by_byte '^IDLE_CASE FAIL' 'RESULT FAIL: no IDLE-case difference seen' \
  env IDLE_RTL="$work/idle_case/byte_by_byte/rtl" IDLE_BUILD="$work/idle_case/byte_by_byte/build" scripts/idle_case.sh

# POWER GROUPS
expect power_groups unparsed '^POWER GROUPS FAIL' 'unparsed line' \
  python3 scripts/power_groups.py tests/cases/power_groups/unparsed/instances.tsv
expect power_groups parts_differ '^POWER GROUPS FAIL' 'u_core.ib0.u_macro parts add up to' \
  python3 scripts/power_groups.py tests/cases/power_groups/parts_differ/instances.tsv

# ANTENNA STRICT
# The probe's judge on a report with a gate above the ratio that may stand,
# and on a missing report and a missing GDS.
dir=$work/antenna_strict
verdict='^FAIL antenna_strict'
expect antenna_strict over_220 "$verdict" 'gates above a ratio of 220' \
  python3 scripts/antenna_strict.py $cases/antenna_strict/over_220.lyrdb
expect antenna_strict report_missing "$verdict" 'cannot read' \
  python3 scripts/antenna_strict.py "$dir/none.lyrdb"
expect antenna_strict gds_missing "$verdict" 'missing input' \
  scripts/antenna_strict.sh "$dir/none.gds" "$dir/gds_missing"

# SRAM DIODES
# The route and ECO stages' check that every SRAM input driven by logic and
# every gate an SRAM drives has a diode beside it, on the finished database
# with one input's diodes taken away.
dir=$work/sram_diodes
expect sram_diodes no_diode '^FAIL sram_diodes' 'SRAM pins without a diode beside them' \
  env DIODES_ODB="$results/6_final.odb" DIODES_REPORT="$dir/no_diode.rpt" COLESBERG_ROOT="$PWD" \
  openroad -no_init -no_splash -exit $cases/sram_diodes/no_diode.tcl

# ECO CHECK
# The metal-only change's check of its spliced database runs as the flow runs
# it, on derived databases, and is judged by its PASS line. It needs a build of
# a metal-only change; without one its two cases are listed as not run.
dir=$work/eco_check
if [ ! -f "$build/flow/results/ihp-sg13g2/colesberg/eco/5_eco_spliced.odb" ]; then
  echo "NOT RUN eco_check short, no_wire: no metal-only change in $build"
  not_run=2
else
derive eco_check env ECO_RESULTS="$build/flow/results/ihp-sg13g2/colesberg/eco" CASES_DIR="$dir" \
  openroad -no_init -no_splash -exit $cases/eco_check/perturb_spliced.tcl
verdict='^ECO CHECK FAIL'
run_eco_check() {
  local case_dir=$1
  make --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$case_dir/work" NUM_CORES=2 FLOW_VARIANT=eco \
    RESULTS_DIR="$case_dir" REPORTS_DIR="$case_dir" LOG_DIR="$case_dir" \
    run RUN_SCRIPT="$PWD/flow/colesberg/metal_eco/check_session.tcl" RUN_LOG_NAME_STEM=5_eco_check
  grep -q '^ECO CHECK PASS$' "$case_dir/5_eco_check.txt"
}
expect eco_check short "$verdict" '^rule violations in .* um: [1-9]' run_eco_check "$dir/short"
expect eco_check no_wire "$verdict" '^touched nets without a wire: 1$' run_eco_check "$dir/no_wire"
fi

if [ "$missed" -eq 0 ]; then
  echo "BAD INPUTS PASS: all $total cases fail as expected${not_run:+ ($not_run not run, listed above)}"
  exit 0
fi
echo "BAD INPUTS FAIL: $missed of $total cases or derivations not as expected"
exit 1
