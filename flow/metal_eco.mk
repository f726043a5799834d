# METAL-ONLY ECO ON THE RELEASED BASE
# Included by flow/flow.mk. The ECO is a flow variant beside the base: it
# starts from the base's 6_final.odb, edits only the patch's nets on the
# spare cells, routes those nets alone and finishes as the base does.
ECO_NAME ?=
ECO_PATCH = $(COLESBERG_ROOT)/eco/$(ECO_NAME)/edit.tcl
ECO_SOURCES ?= $(COLESBERG_ROOT)/build/eco/src/rtl
ECO_VERILOG = $(sort $(wildcard $(ECO_SOURCES)/*.sv))
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/colesberg/eco
ECO_LOGS = $(BUILD)/logs/ihp-sg13g2/colesberg/eco
ECO_REPORTS = $(BUILD)/reports/ihp-sg13g2/colesberg/eco
ECO_STAMPS = $(BUILD)/stamps_eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO_TCL = $(TCL)/metal_eco
BASE_RESULTS = $(BUILD)/results/ihp-sg13g2/colesberg/base
BASE_GDS = $(BASE_RESULTS)/colesberg_final.gds
BASE_STAMPS = $(BUILD)/stamps
BASE_RECORD ?= $(COLESBERG_ROOT)/runs/2026-12-27_base_digest_release_1_3_1.txt

.PHONY: eco-synth eco-base-check eco-edit eco-route eco-finish eco-final-gds metal-eco eco-pictures

# $(1) stage, $(2) a result of the stage, $(3) files
eco_stamp = sh $(COLESBERG_ROOT)/flow/stamp.sh $(ECO_STAMPS) $(1) $(FLOW_CONFIG) "$(SETTINGS_COMMON)" $(2) $(3)

# PATCHED RTL, SYNTHESIZED ALONE
# The reference netlist of the change, with the base's synthesis settings.
ECO_SYNTH_FILES = $(ECO_VERILOG) $(TCL)/synth.tcl $(TCL)/flow.sdc $(COLESBERG_ROOT)/constraints/colesberg_func.sdc

$(ECO_STAMPS)/synth.inputs: FORCE
	@test -n "$(ECO_NAME)" || { echo "name the change: ECO_NAME=<folder under eco/>"; exit 1; }
	@test -n "$(ECO_VERILOG)" || { echo "no patched RTL in $(ECO_SOURCES): run make eco-src ECO_NAME=$(ECO_NAME)"; exit 1; }
	@$(call eco_stamp,synth,$(ECO_RESULTS)/1_2_yosys.v,$(ECO_SYNTH_FILES))

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.inputs $(SRAM_LEFS)
	$(ECO_ORFS) VERILOG_FILES="$(ECO_VERILOG)" do-yosys-canonicalize do-yosys
	test -s $(ECO_RESULTS)/1_2_yosys.v
	cp $< $@

# BASE CHECK
# The rebuilt base must equal the released base in tool versions, base layers
# and instances before anything is edited.
$(ECO_STAMPS)/base.inputs: $(BASE_STAMPS)/final_gds.done FORCE
	@$(call eco_stamp,base,$(ECO_STAMPS)/base.done,$(BASE_RESULTS)/6_final.odb $(BASE_GDS) $(BASE_RECORD) \
	  $(COLESBERG_ROOT)/scripts/base_digest.py)

$(ECO_STAMPS)/base.done: $(ECO_STAMPS)/base.inputs
	cd $(COLESBERG_ROOT) && $(PYTHON_EXE) scripts/base_digest.py $(BASE_GDS) $(BASE_RESULTS)/6_final.odb \
	  --compare $(BASE_RECORD)
	cp $< $@

# EDIT
# Inside the incremental routing bracket, on the base's 6_final.odb. The
# stage is judged by its results, since ORFS's run target hides the tool's
# exit status.
ECO_EDIT_FILES = $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.sdc $(ECO_PATCH) $(ECO_TCL)/edit.tcl \
  $(ECO_TCL)/edit_session.tcl $(TCL)/layers.tcl $(TCL)/route.tcl

$(ECO_STAMPS)/edit.inputs: $(ECO_STAMPS)/base.done FORCE
	@$(call eco_stamp,edit,$(ECO_RESULTS)/5_eco_edit.odb,$(ECO_EDIT_FILES))

$(ECO_STAMPS)/edit.done: $(ECO_STAMPS)/edit.inputs
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/5_eco_edit.odb $(ECO_RESULTS)/5_eco_edit.def
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_TCL)/edit_session.tcl RUN_LOG_NAME_STEM=5_eco_edit \
	  ECO_BASE_ODB=$(BASE_RESULTS)/6_final.odb ECO_BASE_SDC=$(BASE_RESULTS)/6_final.sdc ECO_PATCH=$(ECO_PATCH)
	test -s $(ECO_RESULTS)/5_eco_edit.odb -a -s $(ECO_RESULTS)/5_eco_edit.def
	cp $< $@

# ROUTE AND SPLICE
$(ECO_STAMPS)/route.inputs: $(ECO_STAMPS)/edit.done FORCE
	@$(call eco_stamp,route,$(ECO_RESULTS)/5_eco_spliced.odb,$(ECO_RESULTS)/5_eco_edit.odb \
	  $(ECO_TCL)/route_session.tcl $(ECO_TCL)/splice.py $(TCL)/route.tcl)

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.inputs
	rm -f $(ECO_RESULTS)/5_eco_scratch.odb $(ECO_RESULTS)/5_eco_spliced.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_TCL)/route_session.tcl RUN_LOG_NAME_STEM=5_eco_route
	test -s $(ECO_RESULTS)/5_eco_scratch.odb
	RESULTS_DIR=$(ECO_RESULTS) openroad -python -no_init -no_splash -exit $(ECO_TCL)/splice.py \
	  2>&1 | tee $(ECO_LOGS)/5_eco_splice.log
	test -s $(ECO_RESULTS)/5_eco_spliced.odb
	cp $< $@

# ANTENNAS AND FINISH
# The base's finish steps on the spliced database: the final report, the
# GDS, then the seal ring and fill of flow/colesberg/finish.
$(ECO_STAMPS)/finish.inputs: $(ECO_STAMPS)/route.done FORCE
	@$(call eco_stamp,finish,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/5_eco_spliced.odb $(ECO_TCL)/check_session.tcl)

$(ECO_STAMPS)/finish.done: $(ECO_STAMPS)/finish.inputs
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_REPORTS)/5_eco_check.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(ECO_TCL)/check_session.tcl RUN_LOG_NAME_STEM=5_eco_check \

	@grep -q '^ECO CHECK PASS$$' $(ECO_REPORTS)/5_eco_check.txt
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	cp $< $@

eco-synth: $(ECO_STAMPS)/synth.done
eco-base-check: $(ECO_STAMPS)/base.done
eco-edit: $(ECO_STAMPS)/edit.done
eco-route: $(ECO_STAMPS)/route.done
eco-finish: $(ECO_STAMPS)/finish.done

eco-final-gds: $(ECO_STAMPS)/finish.done
	$(MAKE) -f $(COLESBERG_ROOT)/flow/flow.mk final-gds RESULTS=$(ECO_RESULTS) LOGS=$(ECO_LOGS) \
	  REPORTS=$(ECO_REPORTS) STAMPS=$(ECO_STAMPS) FINAL_AFTER= \
	  FINAL_WORK=$(BUILD)/objects/ihp-sg13g2/colesberg/eco/final

metal-eco: eco-synth eco-final-gds

# PICTURES
# The routed chip of the change, and a close-up of the patch with its
# routed nets highlighted, for the run record.
eco-pictures: $(ECO_STAMPS)/finish.done
	convert $(ECO_REPORTS)/final_all.webp.png -resize 480x -strip -colors 128 $(COLESBERG_ROOT)/runs/layout.png
	QT_QPA_PLATFORM=offscreen ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_TOUCHED=$(ECO_RESULTS)/5_eco_touched.txt \
	  ECO_CLOSEUP=$(ECO_REPORTS)/eco_closeup.png openroad -no_splash $(ECO_TCL)/closeup.tcl > $(ECO_LOGS)/eco_closeup.log 2>&1
	convert $(ECO_REPORTS)/eco_closeup.png -resize 800x -strip -colors 128 $(COLESBERG_ROOT)/runs/eco_closeup.png
