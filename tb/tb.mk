BUILD     ?= build/tb
PERIOD_NS ?= 9.645
PLUSARGS  ?=
CHIP      ?= rtl/colesberg_chip.sv
JOBS      ?= 4

RUNS := workload powerup resets reset_cdc line_reset skew page_sel secded spi core_reset_swap cm_ce_irq

MODELS := $(shell sed 's|$${PDK_ROOT}|$(PDK_ROOT)|' tb/models.f)
PACKAGES := $(shell grep -l '^package' rtl/*.sv)
RTL    := $(PACKAGES) $(filter-out $(PACKAGES) rtl/colesberg_chip.sv,$(sort $(wildcard rtl/*.sv))) $(CHIP)
BENCH  := tb/colesberg_tb_pkg.sv tb/colesberg_tb_spi.sv tb/colesberg_tb_ingress.sv tb/colesberg_tb_egress.sv \
          tb/colesberg_tb.sv

# The kit's pad models declare pad as inout, which Verilator takes as an assignment to the chip's inputs.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -Wno-ASSIGNIN -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
                   --x-initial unique --x-assign unique --top-module colesberg_tb -o bench \
                   -j $(JOBS) -MAKEFLAGS OPT_FAST=-O1

.PHONY: sim bench $(addprefix sim-,$(RUNS))

bench: $(BUILD)/obj/bench

$(BUILD)/obj/bench: $(MODELS) $(RTL) $(BENCH) tb/tb.mk
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj $(MODELS) $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BUILD)/build.log; exit 1; }

# A run passes when its last line before the simulation report is BENCH PASS and it printed no error.
# Each run starts as the sign-off bench check starts it, with +period_ns last.
$(addprefix sim-,$(RUNS)): sim-%: $(BUILD)/obj/bench
	@start=$$(date +%s%N); \
	$(BUILD)/obj/bench +verilator+seed+1 +test=$* $(PLUSARGS) +period_ns=$(PERIOD_NS) > $(BUILD)/run.$*.log 2>&1; \
	seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	verdict=$$(grep -v -E '^(- |FIGURE )' $(BUILD)/run.$*.log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -E '%Error|BENCH FAIL' $(BUILD)/run.$*.log; then \
	  printf 'PASS  test=%-16s %4d.%03d s\n' $* $$((seconds / 1000)) $$((seconds % 1000)) | tee $(BUILD)/result.$*; \
	else \
	  reason=$$(grep -m 1 -E '%Error|BENCH FAIL' $(BUILD)/run.$*.log | cut -c 1-160); \
	  printf 'FAIL  test=%-16s %4d.%03d s  %s\n' $* $$((seconds / 1000)) $$((seconds % 1000)) "$$reason" \
	    | tee $(BUILD)/result.$*; \
	fi

sim: $(BUILD)/obj/bench
	@rm -f $(BUILD)/result.*
	@$(MAKE) -s -f tb/tb.mk -j $(JOBS) BUILD=$(BUILD) CHIP=$(CHIP) PLUSARGS='$(PLUSARGS)' PERIOD_NS=$(PERIOD_NS) \
	  $(addprefix sim-,$(RUNS)) > /dev/null
	@cat $(addprefix $(BUILD)/result.,$(RUNS))
	@echo "$$(cat $(BUILD)/result.* | grep -c '^PASS') passed, $$(cat $(BUILD)/result.* | grep -c '^FAIL') failed"
