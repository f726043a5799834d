export COLESBERG_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
COLESBERG_TCL = $(COLESBERG_ROOT)/flow/colesberg
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN
export DESIGN_NAME = colesberg_chip
export DESIGN_NICKNAME = colesberg
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard $(COLESBERG_ROOT)/rtl/*.sv))
export SDC_FILE = $(COLESBERG_TCL)/flow.sdc
export SKIP_REPORT_METRICS = 1

# MACROS
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_1024x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist

# The flow reads run-time copies of the SRAM LEFs, made by
# flow/colesberg/sram_lef.py, with a gate area on every input pin.
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(WORK_HOME)/sram_lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
# The kit has no SRAM view at -40 C. The -55 C view is taken for the fast
# corner: its faster clock-to-output makes hold on the read data slightly
# pessimistic, and setup does not bind at that corner.
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# CORNERS
export CORNERS = slow fast
export CORNER = slow
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(COLESBERG_TCL)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9645
# ABC would otherwise take input pads as buffers.
export DONT_USE_CELLS = sg13g2_IOPad*
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The die height follows the east column: 40 pads of 80 um at an 81 um pitch,
# two 180 um corners, and 140 um of bond pad and seal ring at each end, which
# gives 3,879 um, rounded up to 3,900. The core starts about 70 um inside the
# pad ring, on the 0.48 um track grid in x and the 3.78 um row grid in y,
# and is 825 rows (3,118.5 um) tall.
#
# The core width is set from the routed area at 52% utilization over the
# 3,118.5 um height, and is frozen with the RTL. The third routed run had
# 0.6668 mm2 of placed standard cells (no fill or decap) and 2.2597 mm2 of
# macros, 2.9265 mm2 in all, so the core needs 2.9265 / (0.52 x 3.1185 mm)
# = 1,804.7 um, which is 1,804.8 um on the 0.48 um track grid. The die keeps
# the same 389.76 um west and 390.24 um east margins for the pad ring.
export DIE_AREA = 0 0 2584.8 3900
export CORE_AREA = 389.76 389.34 2194.56 3507.84
export FOOTPRINT_TCL = $(COLESBERG_TCL)/pads.tcl
export MAKE_TRACKS = $(COLESBERG_TCL)/tracks.tcl
export FASTROUTE_TCL = $(COLESBERG_TCL)/layers.tcl
export POST_FLOORPLAN_TCL = $(COLESBERG_TCL)/scan.tcl
export MACRO_PLACEMENT_TCL = $(COLESBERG_TCL)/macros.tcl
export TAPCELL_TCL = $(COLESBERG_TCL)/rows.tcl
export PDN_TCL = $(COLESBERG_TCL)/pdn.tcl
export DONT_BUFFER_PORTS = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COLESBERG_TCL)/global_place.tcl
export PRE_RESIZE_TCL = $(COLESBERG_TCL)/test_nets.tcl
export POST_DETAIL_PLACE_TCL = $(COLESBERG_TCL)/connect.tcl

# CTS
# Routing moves hold by up to 0.2 ns against the tree stage's estimate (the
# scan hops of the third routed run), so the tree stage repairs with margin.
export HOLD_SLACK_MARGIN = 0.1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COLESBERG_TCL)/trunk.tcl
export POST_CTS_TCL = $(COLESBERG_TCL)/clock.tcl
export COLESBERG_FLOW_SDC = $(COLESBERG_TCL)/flow.sdc
export COLESBERG_REPAIR_SDC = $(COLESBERG_TCL)/repair.sdc

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(COLESBERG_TCL)/route.tcl
# Timing repair at global routing costs about 10 s a buffer here, so timing
# is repaired after the tree and judged again on the extracted layout, and
# the hook after global routing repairs only slew and capacitance.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COLESBERG_TCL)/grt_repair.tcl
# Decap goes in ahead of detailed routing. Plain filler cells go in after
# it, once the antenna diodes have their places.
export PRE_DETAIL_ROUTE_TCL = $(COLESBERG_TCL)/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
