SHELL := /bin/bash
JOBS ?= 8
SIGNOFF_CONFIG := signoff/colesberg.toml
SIGNOFF_OUT := build/signoff

.PHONY: help ci test cases model-check unit sram-models sim depths reset-4state access diff-sim idle-case bench eco \
        synth place check-floorplan early signoff views pinmap spare-table base-digest base-compare \
        check-selftest clean reset-sync-proof clear-arcs

help:
	@echo "make ci            what CI runs: bench, coverage and mutants by signoff, own checks (access counts among"
	@echo "                   them), flow to placement,"
	@echo "                   early sign-off"
	@echo "make sim           every bench run with Verilator, with a summary"
	@echo "make access        SRAM accesses per macro and row on the workload run, against the model's prediction"
	@echo "make diff-sim      every bench run on this RTL and on release 1.2 side by side, every output pin compared"
	@echo "make idle-case     this RTL and release 1.2 side by side through IDLE writes swept across the switch's slots"
	@echo "make place         synthesis, floorplan, power grid and placement (build/flow)"
	@echo "make signoff       the whole flow to GDS, a full signoff run and the own checks on the layout"
	@echo "                   (SIGNOFF_RECORD=--record renews runs/signoff.csv)"
	@echo "make views         hand-off views of the final layout in build/views, and their check"
	@echo "make pinmap        doc/pinmap.rst from the final layout, which must equal the committed map (RUN=name of the run)"
	@echo "make spare-table   the spare-cell table of doc/integration.rst from the final layout (RUN=name of the run)"
	@echo "make base-digest   tool and kit versions and digests of the base layers and instances of the final"
	@echo "                   layout, printed and written to build/base_digest.txt"
	@echo "make base-compare  the same, compared with an earlier record (RECORD=path), failing on any difference"
	@echo "make reset-sync-proof  the formal proof behind the false path through the reset synchronizers' outputs"
	@echo "make clear-arcs    paths through asynchronous clears with OpenSTA's clear arcs timed, on the final layout"
	@echo "make eco           a metal-only change on a finished layout (ECO_NAME=folder under eco/; build/flow/results/.../eco)"

# REFERENCE MODEL AND CASES
cases:
	$(MAKE) -f model/model.mk cases

model-check:
	$(MAKE) -f model/model.mk model-check

# OWN CHECKS
unit:
	tests/unit/run_secded_encode.sh
	tests/unit/run_secded_decode.sh

sram-models:
	scripts/check_sram_models.sh

sim:
	$(MAKE) -f tb/tb.mk sim

depths:
	scripts/run_depths.sh

reset-4state:
	scripts/reset_4state.sh

# SRAM accesses of the workload run against the model's prediction from the map
access:
	JOBS=$(JOBS) scripts/access_counts.sh
	python3 scripts/access_model.py --release 1.3 --counts build/access

# Every bench run on this RTL and on release 1.2 side by side, output pins compared in every cycle
diff-sim:
	scripts/diff_sim.sh

# The one difference from release 1.2 that may be seen at the pins, shown and bounded
idle-case:
	scripts/idle_case.sh

# The property behind the false path through the reset synchronizers' falling outputs
reset-sync-proof:
	scripts/reset_sync_proof.sh

# SIGNOFF, FUNCTION
# Each partial run gets its own folder, since a run empties the folder it writes.
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# FLOW
synth:
	$(MAKE) -f flow/flow.mk synth NUM_CORES=$(JOBS)

place:
	$(MAKE) -f flow/flow.mk place NUM_CORES=$(JOBS)

check-floorplan: place
	$(MAKE) -f flow/flow.mk check-floorplan NUM_CORES=$(JOBS)

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early build/flow/results/ihp-sg13g2/colesberg/base/3_place.odb \
	  --out $(SIGNOFF_OUT)/early

# CONTINUOUS INTEGRATION
ci test: bench unit model-check sram-models reset-4state reset-sync-proof access idle-case place check-floorplan early

signoff:
	$(MAKE) -f flow/flow.mk finish final-gds NUM_CORES=$(JOBS)
	JOBS=$(JOBS) SIGNOFF_RECORD='$(SIGNOFF_RECORD)' scripts/signoff_all.sh

# A metal-only change on a finished base.
eco: eco-src
	$(MAKE) -f flow/flow.mk metal-eco NUM_CORES=$(JOBS)

# Paths through asynchronous clears and presets with OpenSTA's clear arcs timed, on the sign-off
# run's layout (sign-off times none of them). A report of the layout, not part of make signoff.
clear-arcs:
	scripts/clear_arcs.sh build/signoff/colesberg

# HAND-OFF
FINAL = build/flow/results/ihp-sg13g2/colesberg/base

views:
	$(MAKE) -f flow/views.mk views views-check NUM_CORES=$(JOBS) RESULTS=$(abspath $(FINAL)) \
	  SIGNOFF_OUT=$(abspath build/signoff/colesberg) VIEWS=$(abspath build/views)

pinmap:
	scripts/pinmap.py $(FINAL)/6_final.odb --output doc/pinmap.rst --compare doc/pinmap.rst $(if $(RUN),--run $(RUN))

PYTHON_EXE ?= python3
BASE_DIGEST = $(PYTHON_EXE) scripts/base_digest.py $(FINAL)/colesberg_final.gds $(FINAL)/6_final.odb

base-digest:
	$(BASE_DIGEST) --output build/base_digest.txt

base-compare:
	@test -n "$(RECORD)" || { echo "FAIL base_digest: name the earlier record as RECORD=path"; exit 1; }
	$(BASE_DIGEST) --compare $(RECORD)

spare-table:
	SPARE_TABLE_ODB=$(FINAL)/6_final.odb SPARE_TABLE_OUTPUT=doc/integration.rst SPARE_TABLE_RUN=$(RUN) \
	  SPARE_TABLE_USED=none openroad -no_init -no_splash -exit scripts/spare_table.tcl

# BAD INPUTS OF THE OWN CHECKS
# Needs a finished flow and sign-off build.
check-selftest:
	tests/checks/run_bad_inputs.sh build

clean:
	rm -rf build/*

include eco/src.mk
