# design
export DESIGN_NAME = washboard_tts
export PLATFORM = sky130hd

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
BUILD ?= $(ROOT)/build/flow

export VERILOG_FILES ?= $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))
export SDC_FILE = $(ROOT)/constraints/func.sdc
export DESIGN_SDC = $(SDC_FILE)

# macros, the liberty and abstract copies are made by the top makefile
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_LIB = $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(BUILD)/views/$(SRAM)_abstract.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_LIB)

# corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
# hold is repaired at the typical corner too, where the skew between the
# tree's branches differs from both the slow and the fast corner
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIB:.lib=_typ.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB:.lib=_fast.lib)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 1
# the generic abc pass stays in: without it the netlist had 6% more cells and
# less slack after placement (runs/r04)
export SYNTH_ARGS =
export ABC_AREA = 1
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_1
export CLOCK_GATE_MIN_FLOPS = 4
# an enable flop's scan twin is slow, a plain flop with a mux is used instead
export DONT_USE_CELLS = sky130_fd_sc_hd__edfx* sky130_fd_sc_hd__sedfx*

# floorplan; the outline is fixed, and the floorplan script reports the
# utilization it gives the netlist
export DIE_AREA = 0 0 5115.20 1719.04
export CORE_AREA = 10.12 10.88 5105.08 1708.16
export SRAM_ROW_GAP = 30
export SRAM_NAME = $(SRAM)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
# the pins are fixed at the floorplan, and the io placer, which crashes when
# it finds none to place, is skipped only while the footprint script is known
export KEEP_VARS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers, met5 carries only the supply
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# placement; the density is the standard-cell area at the floorplan over the
# core less the srams, plus 0.10
export PLACE_DENSITY = 0.31
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/read_registers.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/row_band.tcl
# improve_placement takes each turned sram's outline unturned from its origin,
# so it finds the legal cells in the data channels misplaced and then stops
# with "bad optional access"; it is left out
export ENABLE_DPO = 0
export HOLD_SLACK_MARGIN = 0.05
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect.tcl

# settings of the later stages, one file a stage, so that a change there
# redoes only that stage and the ones after it
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/grt.mk
include $(FLOW_DIR)/drt.mk
