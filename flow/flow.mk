COLESBERG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(COLESBERG_ROOT)/build/flow
FLOW_CONFIG ?= $(COLESBERG_ROOT)/flow/config.mk
NUM_CORES ?= 4
VERILOG_FILES ?= $(sort $(wildcard $(COLESBERG_ROOT)/rtl/*.sv))
export COLESBERG_ROOT VERILOG_FILES

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)
RESULTS = $(BUILD)/results/ihp-sg13g2/colesberg/base
LOGS = $(BUILD)/logs/ihp-sg13g2/colesberg/base
REPORTS = $(BUILD)/reports/ihp-sg13g2/colesberg/base
STAMPS = $(BUILD)/stamps
TCL = $(COLESBERG_ROOT)/flow/colesberg

.PHONY: sram-lef synth floorplan place cts route eco finish check-place check-floorplan timing-place timing-final timing-ports cell-count layout-picture clean FORCE
.DELETE_ON_ERROR:

# SRAM LEF COPIES
SRAM_MACROS := $(shell sed -n '/^SRAM_MACROS/,/[^\\]$$/p' $(FLOW_CONFIG) | sed 's/SRAM_MACROS *=//; s/\\//')
SRAM_LEFS = $(foreach m,$(SRAM_MACROS),$(BUILD)/sram_lef/$(m).lef)
KIT_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

$(BUILD)/sram_lef/%.lef: $(KIT_SRAM_LEF)/%.lef $(TCL)/sram_lef.py
	@mkdir -p $(@D)
	python3 $(TCL)/sram_lef.py $< $@

sram-lef: $(SRAM_LEFS)

# STAGE INPUTS
# A stage reruns when the content of its inputs changes: its own scripts,
# the common settings and its section of the settings, and what the stage
# before it wrote. Each input list is hashed into a stamp, which is only
# rewritten when the hash differs.
SETTINGS_COMMON = DESIGN MACROS CORNERS
SYNTH_FILES = $(VERILOG_FILES) $(TCL)/synth.tcl $(TCL)/flow.sdc \
  $(COLESBERG_ROOT)/constraints/colesberg_func.sdc
FLOORPLAN_FILES = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(SRAM_LEFS) \
  $(TCL)/setup.tcl $(TCL)/pads.tcl $(TCL)/tracks.tcl $(TCL)/layers.tcl \
  $(TCL)/scan.tcl $(TCL)/macros.tcl $(TCL)/rows.tcl $(TCL)/pdn.tcl
PLACE_FILES = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(TCL)/global_place.tcl \
  $(TCL)/chains.tcl $(TCL)/spares.tcl $(TCL)/test_nets.tcl $(TCL)/connect.tcl
CTS_FILES = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(TCL)/trunk.tcl $(TCL)/clock.tcl \
  $(TCL)/clock_report.tcl $(TCL)/repair.sdc $(TCL)/port_timing.tcl \
  $(TCL)/flow.sdc $(COLESBERG_ROOT)/constraints/colesberg_func.sdc
ROUTE_FILES = $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(TCL)/route.tcl $(TCL)/layers.tcl \
  $(TCL)/grt_repair.tcl $(TCL)/decap.tcl $(TCL)/setup.tcl $(TCL)/sram_diodes.tcl
ECO_FILES = $(RESULTS)/5_3_route.odb $(RESULTS)/5_route.sdc $(TCL)/eco.tcl $(TCL)/setup.tcl $(TCL)/views/extract.tcl \
  $(TCL)/sram_diodes.tcl \
  $(TCL)/repair.sdc \
  $(TCL)/flow.sdc $(COLESBERG_ROOT)/constraints/colesberg_func.sdc
FINISH_FILES = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc

# $(1) stage, $(2) sections of the settings, $(3) a result of the stage, $(4) files
stamp = sh $(COLESBERG_ROOT)/flow/stamp.sh $(STAMPS) $(1) $(FLOW_CONFIG) "$(SETTINGS_COMMON) $(2)" $(3) $(4)

$(STAMPS)/synth.inputs: $(SRAM_LEFS) FORCE
	@$(call stamp,synth,SYNTHESIS,$(RESULTS)/1_synth.odb,$(SYNTH_FILES))
$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	@$(call stamp,floorplan,FLOORPLAN,$(RESULTS)/2_floorplan.odb,$(FLOORPLAN_FILES))
$(STAMPS)/place.inputs: $(STAMPS)/floorplan.done FORCE
	@$(call stamp,place,PLACEMENT,$(RESULTS)/3_place.odb,$(PLACE_FILES))
$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	@$(call stamp,cts,CTS,$(RESULTS)/4_cts.odb,$(CTS_FILES))
$(STAMPS)/route.inputs: $(STAMPS)/cts.done FORCE
	@$(call stamp,route,ROUTING,$(RESULTS)/5_route.odb,$(ROUTE_FILES))
$(STAMPS)/eco.inputs: $(STAMPS)/route.done FORCE
	@$(call stamp,eco,ECO,$(RESULTS)/5_4_eco.odb,$(ECO_FILES))
$(STAMPS)/finish.inputs: $(STAMPS)/eco.done FORCE
	@$(call stamp,finish,FINISH,$(RESULTS)/6_final.odb,$(FINISH_FILES))

# STAGES
$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	$(ORFS) do-floorplan
	cp $< $@

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	$(ORFS) do-place
	cp $< $@

# The tree stage's report of the spare flops as sinks fails the stage if
# one hangs on no tree.
$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	$(ORFS) do-cts
	rm -f $(REPORTS)/4_spare_sinks.txt
	$(ORFS) run RUN_SCRIPT=$(TCL)/spare_sinks.tcl RUN_LOG_NAME_STEM=4_spare_sinks
	@grep -q '^SPARE SINKS PASS$$' $(REPORTS)/4_spare_sinks.txt
	cp $< $@

# The detailed routes are kept as 5_3_route.odb, where the ECO stage starts.
$(STAMPS)/route.done: $(STAMPS)/route.inputs
	$(ORFS) do-route
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_route.odb
	cp $< $@

# ECO
# Hold, slew and capacitance are repaired on the extracted routes, and the
# changed nets are routed again. The result takes the place of 5_route.odb
# for the finish stage. ORFS's run target hides the tool's exit status, so
# the stage is judged by its database.
$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	rm -f $(RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(TCL)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	cp $< $@

# 6_final.gds, streamed beside 6_final.def so that the layer map finds its
# LEFs, is where the seal ring and fill step (flow/colesberg/finish) takes
# over, once finish.done is written.
$(STAMPS)/finish.done: $(STAMPS)/finish.inputs
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $< $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
finish: $(STAMPS)/finish.done

# CHECKS OF THE PLACED DESIGN
# Unconstrained endpoints, SDC warnings, illegal macros and unconnected
# supplies each fail the placement target.
place: $(STAMPS)/place.done check-place

check-place: $(STAMPS)/place.done
	rm -f $(REPORTS)/3_check_place.txt
	$(ORFS) run RUN_SCRIPT=$(TCL)/check_place.tcl RUN_LOG_NAME_STEM=3_check_place
	@grep -q '^CHECK PLACE PASS$$' $(REPORTS)/3_check_place.txt

# FLOORPLAN AND SCAN TARGETS OF THE PLACED DESIGN
check-floorplan: $(STAMPS)/place.done
	cd $(COLESBERG_ROOT) && FLOORPLAN_ODB=$(RESULTS)/3_place.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# TIMING BY PATH CLASS
timing-place: $(STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(TCL)/report_timing.tcl RUN_LOG_NAME_STEM=3_timing_classes TIMING_STAGE=3_place

timing-final: $(STAMPS)/finish.done
	$(ORFS) run RUN_SCRIPT=$(TCL)/report_timing.tcl RUN_LOG_NAME_STEM=6_timing_classes TIMING_STAGE=6_final

# PORTS, ONE CORNER AT A TIME
TIMING_STAGE ?= 4_cts
timing-ports:
	$(ORFS) run RUN_SCRIPT=$(TCL)/port_timing.tcl RUN_LOG_NAME_STEM=$(TIMING_STAGE)_ports_slow \
	  TIMING_STAGE=$(TIMING_STAGE) TIMING_CORNER=slow
	$(ORFS) run RUN_SCRIPT=$(TCL)/port_timing.tcl RUN_LOG_NAME_STEM=$(TIMING_STAGE)_ports_fast \
	  TIMING_STAGE=$(TIMING_STAGE) TIMING_CORNER=fast

# CELL COUNT PER UNIT
cell-count:
	@mkdir -p $(BUILD)/cell_count
	cd $(COLESBERG_ROOT) && CELL_COUNT_FILE=$(COLESBERG_ROOT)/runs/cell_count.rst \
	  yosys -q -c $(TCL)/cell_count.tcl -l $(BUILD)/cell_count/yosys.log

# LAYOUT PICTURE
# runs/layout.png is the flow's final picture of the routed chip, scaled
# down with ImageMagick.
layout-picture: $(STAMPS)/finish.done
	convert $(REPORTS)/final_all.webp.png -resize 480x -strip -colors 128 $(COLESBERG_ROOT)/runs/layout.png

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

# SEAL RING AND FILL
include $(TCL)/finish/finish.mk
include $(COLESBERG_ROOT)/flow/metal_eco.mk
