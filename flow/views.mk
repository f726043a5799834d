COLESBERG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(COLESBERG_ROOT)/build/flow
FLOW_CONFIG ?= $(COLESBERG_ROOT)/flow/config.mk
NUM_CORES ?= 4
RESULTS ?= $(BUILD)/results/ihp-sg13g2/colesberg/base
SIGNOFF_OUT ?= $(COLESBERG_ROOT)/build/signoff/colesberg
VIEWS ?= $(abspath $(BUILD)/..)/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_TCL = $(COLESBERG_ROOT)/flow/colesberg/views

FINAL_ODB = $(RESULTS)/6_final.odb
VIEW_TOP = colesberg_chip
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SPEF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-check views-check-bad
.DELETE_ON_ERROR:

# TARGETS
views: views-gds views-lef views-lib views-netlist views-spef views-sdc

views-gds: $(VIEWS)/$(VIEW_TOP).gds
views-lef: $(VIEWS)/$(VIEW_TOP).lef
views-lib: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_TOP)_$(corner).lib)
views-netlist: $(VIEWS)/$(VIEW_TOP).v $(VIEWS)/$(VIEW_TOP).pg.v
views-spef: $(foreach corner,$(SPEF_CORNERS),$(VIEWS)/$(VIEW_TOP)_$(corner).spef)
views-sdc: $(VIEWS)/$(VIEW_TOP)_func.sdc $(VIEWS)/$(VIEW_TOP)_shift.sdc $(VIEWS)/$(VIEW_TOP)_capture.sdc

views-check:
	cd $(COLESBERG_ROOT) && python3 scripts/check_views.py $(VIEWS)

views-check-bad:
	$(COLESBERG_ROOT)/tests/views/run_bad_inputs.sh $(VIEWS)

# FLOW SETTINGS
# The Liberty and tech LEF lists are asked of the flow itself, so that they
# are the ones that flow/config.mk and the platform's config.mk give.
ORFS_QUERY = MAKEFLAGS= $(MAKE) --no-print-directory -s -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(BUILD)
flow_setting = $$($(ORFS_QUERY) print-$(1) | sed -n 's/^$(1): //p')
LIB_LIST_slow_1p08V_125C = SLOW_LIB_FILES
LIB_LIST_typ_1p20V_25C = TYP_LIB_FILES
LIB_LIST_fast_1p32V_m40C = FAST_LIB_FILES

# $(1) step name, $(2) command, logged in the work folder
logged = @mkdir -p $(VIEWS) $(VIEWS_WORK); echo "$(1): log in $(VIEWS_WORK)/$(1).log"; \
  $(2) > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }

# GDS
# The sign-off GDS, with seal ring and fill, as finish.mk streams it.
$(VIEWS)/$(VIEW_TOP).gds: $(RESULTS)/colesberg_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@.part
	mv $@.part $@

# LEF ABSTRACT
$(VIEWS)/$(VIEW_TOP).lef: $(FINAL_ODB) $(VIEWS_TCL)/abstract_lef.tcl
	$(call logged,abstract_lef,VIEWS_ODB=$(FINAL_ODB) VIEWS_LEF=$@ \
	  $(VIEWS_OPENROAD) $(VIEWS_TCL)/abstract_lef.tcl)

# NETLISTS
$(VIEWS)/$(VIEW_TOP).v $(VIEWS)/$(VIEW_TOP).pg.v &: $(FINAL_ODB) $(VIEWS_TCL)/netlist.tcl
	$(call logged,netlist,VIEWS_ODB=$(FINAL_ODB) VIEWS_NETLIST=$(VIEWS)/$(VIEW_TOP).v \
	  VIEWS_PG_NETLIST=$(VIEWS)/$(VIEW_TOP).pg.v $(VIEWS_OPENROAD) $(VIEWS_TCL)/netlist.tcl)

# PARASITICS
# The SPEF is the signoff run's own extract, copied, when that run is newer
# than the routed database. Otherwise it is extracted here the way sign-off
# does it: once with the kit's rules and the tech LEF's cut resistances, then
# the capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast
# one, the factors in the C_UNIT of sign-off's SPEF. The typical extract is
# only read by the typical Liberty model, so it stays in the work folder.
CAP_SCALE_slow_1p08V_125C = 1.12
CAP_SCALE_typ_1p20V_25C = 1
CAP_SCALE_fast_1p32V_m40C = 0.88
define spef_recipe
@mkdir -p $(VIEWS) $(VIEWS_WORK)
@if [ -s $(SIGNOFF_OUT)/parasitics/$*.spef ] && [ $(SIGNOFF_OUT)/parasitics/$*.spef -nt $(FINAL_ODB) ]; then \
  echo "spef $*: copied from $(SIGNOFF_OUT)/parasitics"; \
  cp $(SIGNOFF_OUT)/parasitics/$*.spef $@.part; \
else \
  echo "spef $*: no signoff extract newer than $(FINAL_ODB), extracting; log in $(VIEWS_WORK)/extract_$*.log"; \
  VIEWS_ODB=$(FINAL_ODB) VIEWS_SPEF=$@.part VIEWS_CAP_SCALE=$(CAP_SCALE_$*) \
    VIEWS_TECH_LEF="$(call flow_setting,TECH_LEF)" \
    VIEWS_RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
    $(VIEWS_OPENROAD) $(VIEWS_TCL)/extract.tcl > $(VIEWS_WORK)/extract_$*.log 2>&1 \
    || { tail -20 $(VIEWS_WORK)/extract_$*.log; exit 1; }; \
fi
@mv $@.part $@
endef

$(VIEWS)/$(VIEW_TOP)_%.spef: $(FINAL_ODB) $(VIEWS_TCL)/extract.tcl
	$(spef_recipe)

$(VIEWS_WORK)/$(VIEW_TOP)_%.spef: $(FINAL_ODB) $(VIEWS_TCL)/extract.tcl
	$(spef_recipe)

# CONSTRAINTS
$(VIEWS)/$(VIEW_TOP)_%.sdc: $(COLESBERG_ROOT)/constraints/colesberg_%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

# write_timing_model counts the board's driving cell into every arc, so the
# model is made with the functional constraints less set_driving_cell.
$(VIEWS_WORK)/colesberg_func_model.sdc: $(COLESBERG_ROOT)/constraints/colesberg_func.sdc
	@mkdir -p $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "set_driving_cell left in $@"; rm -f $@; exit 1; fi

# TIMING MODELS
# One openroad session per corner, with only that corner's Liberty and SPEF
# loaded, so that no corner's delays leak into another's model.
$(VIEWS)/$(VIEW_TOP)_slow_1p08V_125C.lib: $(VIEWS)/$(VIEW_TOP)_slow_1p08V_125C.spef
$(VIEWS)/$(VIEW_TOP)_typ_1p20V_25C.lib: $(VIEWS_WORK)/$(VIEW_TOP)_typ_1p20V_25C.spef
$(VIEWS)/$(VIEW_TOP)_fast_1p32V_m40C.lib: $(VIEWS)/$(VIEW_TOP)_fast_1p32V_m40C.spef

$(VIEWS)/$(VIEW_TOP)_%.lib: $(FINAL_ODB) $(VIEWS_WORK)/colesberg_func_model.sdc $(VIEWS_TCL)/timing_model.tcl
	$(call logged,timing_model_$*,VIEWS_ODB=$(FINAL_ODB) VIEWS_CORNER=$* \
	  VIEWS_LIBS="$(call flow_setting,$(LIB_LIST_$*))" \
	  VIEWS_SPEF=$(filter %.spef,$^) VIEWS_SDC=$(VIEWS_WORK)/colesberg_func_model.sdc \
	  VIEWS_MODEL=$@ $(VIEWS_OPENROAD) $(VIEWS_TCL)/timing_model.tcl)
